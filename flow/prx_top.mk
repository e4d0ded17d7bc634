export DESIGN_NAME = prx_top
export DESIGN_NICKNAME = prx_top
include $(PRX_ROOT)/flow/common.mk

# PARTITION VIEWS
# The partition enters as a block: its abstract LEF and one timing view per
# corner, each written in a session of its own.
PART_VIEWS = $(PRX_ROOT)/build/flow/prx_part/results/ihp-sg13g2/prx_part/base
export ADDITIONAL_LEFS += $(PART_VIEWS)/prx_part.lef
export ADDITIONAL_TYP_LIBS += $(PART_VIEWS)/prx_part_typ.lib
export ADDITIONAL_SLOW_LIBS += $(PART_VIEWS)/prx_part_slow.lib
export ADDITIONAL_FAST_LIBS += $(PART_VIEWS)/prx_part_fast.lib

# SYNTHESIS
# The partition's RTL stays out, so slang takes prx_part from its Liberty view.
export VERILOG_FILES = $(sort $(wildcard $(PRX_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(PRX_TOP_RTL)/*.sv))
export SDC_FILE = $(PRX_ROOT)/constraints/prx_top.flow.sdc
export PRX_SDC = $(SDC_FILE)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(PRX_ROOT)/flow/top_size.tcl
export POST_FLOORPLAN_TCL = $(PRX_ROOT)/flow/top_floorplan.tcl
export PRX_CHANNEL = 40
export PRX_MARGIN = 30
export PRX_UTILIZATION = 0.53

# POWER GRID
export PDN_TCL = $(PRX_ROOT)/flow/top_pdn.tcl
export POST_PDN_TCL = $(PRX_ROOT)/flow/top_power_sources.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PRX_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PRX_ROOT)/flow/top_pins.tcl

# One chain for each of the top's clocks. The TAP's flops stay plain and off
# every chain.
export PRX_SCAN_CHAINS = core_clk {16} ahb_hclk {17} tdm_clk {18}
