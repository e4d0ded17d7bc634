# PARTITION VIEWS
# One corner is loaded in each session (CORNERS=slow, typ or fast): with
# several, every view gets the slow corner's clock-to-output. The constraints
# are func without a driving cell on the ports.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(PRX_STAGE)] ? $::env(PRX_STAGE) : "6_final"}]
set view_corner $::env(CORNERS)
set views [expr {[info exists ::env(PRX_VIEWS_DIR)] ? $::env(PRX_VIEWS_DIR) : $::env(RESULTS_DIR)}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PRX_ROOT)/constraints/$::env(DESIGN_NAME).views.sdc
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The model counts any source latency into its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $views/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
