# PLATFORM AND VIEWS
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = base

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS += $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS += $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_TYP_LIBS += $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS += $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)

# Slang blackboxes every cell of these libraries, so the SRAM models in the kit
# never reach synthesis.
export ADDITIONAL_LIBS += $(ADDITIONAL_TYP_LIBS)

# The stock flow repairs one corner only. Both corners carry the SRAM views,
# so setup is repaired at the slow corner and hold at both. The kit's fast
# SRAM view is the one it ships, at -55 C.
export CORNERS = slow fast

# SYNTHESIS
# Modules are kept, so cells carry their module's name and synthesis cannot
# merge equal registers across the lanes.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1

# The default ABC script maps slow logic on this kit. The area script maps for
# delay and closes about a nanosecond better for a few percent of area.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8470

# ABC leaves about one buffer per logic cell. They are removed at the
# floorplan and the placer's repair buffers what the wires need.
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The platform's tracks miss the cell grid. These pitches follow the sites.
export MAKE_TRACKS = $(PRX_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PRX_ROOT)/flow/fastroute.tcl

# Metal1 holds the rails and the cells' pins, so global routing starts on
# Metal2. Signals stop at Metal5 at both levels.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACE_HALO = 20 20

# PLACEMENT
# The stock flow joins new cells to the supply only at its final report, so
# a placed database would carry repair buffers on no supply net.
export POST_DETAIL_PLACE_TCL = $(PRX_ROOT)/flow/supply_connect.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, and the root needs buffers
# along its wire. 100 um lies inside the range that has served on this kit.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Port budgets follow the built tree, so the constraints are read again after
# it and timing is repaired there instead of in the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PRX_ROOT)/flow/post_cts.tcl

# Hold is repaired at both corners to 80 ps. A margin of 30 ps is known to
# leave nothing at sign-off on this kit, whose extraction differs from the
# flow's estimate.
export HOLD_SLACK_MARGIN = 0.08

# FILL
# Decap cells break Metal1 spacing on this kit, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
