export DESIGN_NAME = prx_part
export DESIGN_NICKNAME = prx_part
include $(PRX_ROOT)/flow/common.mk

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(PRX_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(PRX_PART_RTL)/*.sv))
export SDC_FILE = $(PRX_ROOT)/constraints/prx_part.flow.sdc
export PRX_SDC = $(SDC_FILE)

# FLOORPLAN
# The core is sized from the synthesised cell area at the floorplan's start.
export PRE_FLOORPLAN_TCL = $(PRX_ROOT)/flow/part_size.tcl
export POST_FLOORPLAN_TCL = $(PRX_ROOT)/flow/part_floorplan.tcl
export PRX_UTILIZATION = 0.53
export PRX_MAX_ASPECT = 1.6

# POWER GRID
export PDN_TCL = $(PRX_ROOT)/flow/part_pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PRX_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PRX_ROOT)/flow/part_pins.tcl
# Four chains, all on core_clk
export PRX_SCAN_CHAINS = core_clk {0 1 2 3}

# CLOCK TREE
# The tree builder balances the clock gates' subtrees to about 0.5 ns, so
# early leaves are padded after it (flow/clock_balance.tcl). 0.25 ns leaves
# room inside the partition's 0.35 ns for routing and the buffers' steps.
export PRX_CLOCK_SPREAD = 0.25
export PRX_SRAM_LEAD = 0.07
export PRX_PAD_STEP = 0.12

# ECO
# Setup margin of the partition's ECO rounds, judged with sign-off's
# extraction, with room for the nets that the round reroutes, whose new
# wires it does not see.
export PRX_ECO_SETUP_MARGIN = 0.04
