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
export ADDITIONAL_GDS += $(PART_VIEWS)/6_final.gds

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
# The top's cells fill about half of the spine. At the kit's default density
# of 0.65 the placer packed the egress packer to 0.66 in the middle of the
# spine and left its west end at 0.3, and the detailed router stalled there
# (run 013). At 0.50 every part of the spine stands near its mean.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PRX_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PRX_ROOT)/flow/top_pins.tcl
export PRE_RESIZE_TCL = $(PRX_ROOT)/flow/top_port_buffers.tcl

# One chain for each of the top's clocks. The TAP's flops stay plain and off
# every chain.
export PRX_SCAN_CHAINS = core_clk {16} ahb_hclk {17} tdm_clk {18}

# CLOCK TREE
# Our own trunk carries core_clk from the southwest corner to taps along the
# spine, and the tree builder works only below the taps. Buffers stand every
# 500 um on the trunk, and the top's sinks hang on four taps by x.
export PRE_CTS_TCL = $(PRX_ROOT)/flow/top_clock_trunk.tcl
export PRX_TRUNK_STEP = 500
export PRX_TRUNK_BANDS = 4

# A clock gate drives up to six registers without a tree: its Liberty gives
# 105 ps of output slew at 23 fF at the typical corner, against 150 ps.
export PRX_GATE_SINKS = 6

# The taps are padded to the partitions' registers, whose latency comes from
# the slow view, and the leaves are then trimmed as in the partition. A
# partition pin counts at its mean inner latency, so the floor of 0.15 ns
# below the latest sink keeps the groups' centres inside the plan's 0.25 ns
# of balance with 0.1 ns left for routing. Run 014 used 0.3 ns and its
# centres lay 0.508 ns apart.
export PRX_CLOCK_TAPS = 1
export PRX_BLOCK_VIEW = $(PART_VIEWS)/prx_part_slow.lib
export PRX_CLOCK_SPREAD = 0.15
export PRX_SRAM_LEAD = 0.07
export PRX_PAD_STEP = 0.12

# The ring SRAMs' BIST clocks join their A_CLK nets after the leaf padding.
export POST_CTS_TCL = $(PRX_ROOT)/flow/top_post_cts.tcl

# ROUTING
# Diodes beside the partition's edge pins, which its abstract leaves unseen
export PRE_GLOBAL_ROUTE_TCL = $(PRX_ROOT)/flow/top_antennas.tcl

# Every horizontal wire to the east ports passes the ring SRAMs in the bands
# above and below them. With the partition's adjustments, and with 0.3 on
# Metal3 and 0.1 on Metal5, global routing overflowed there. The top has
# fewer cells than the partition, so it keeps less in reserve.
export PRX_LAYER_ADJUSTMENTS = Metal2 0.5 Metal3 0.15 Metal4 0.1 Metal5 0

# ROUTED REPAIR AND ECO
# The repair rounds insert repeaters on nets that have no parasitics yet, and
# at drive 1 those on the codeword bus to the east partitions came out at
# 3.1 ns of slew over 1,300 um once routed. The top's rounds leave drive 1
# out. Its ECO rounds also strengthen the drivers of pins still over their
# limits and split clock buffers over the fanout limit (flow.mk, top-eco).
export PRX_REPAIR_DONT_USE = sg13g2_buf_1
export PRX_ECO_EXTRA = $(PRX_ROOT)/flow/top_eco_extra.tcl
