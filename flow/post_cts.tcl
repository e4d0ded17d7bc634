# TIMING REPAIR AFTER THE TREE
# Port budgets count from the built tree's mean arrival, so the constraints
# are read again with the tree in place, and timing is repaired only then.
# The flow's copy of the constraints is gone by this stage, so the path comes
# from PRX_SDC.
set ::clock_tree_built 1
read_sdc $::env(PRX_SDC)
estimate_parasitics -placement

# CLOCK BALANCE
if {[info exists ::env(PRX_CLOCK_TAPS)]} {
  source $::env(PRX_ROOT)/flow/top_clock_pad.tcl
}
if {[info exists ::env(PRX_CLOCK_SPREAD)]} {
  source $::env(PRX_ROOT)/flow/clock_balance.tcl
  read_sdc $::env(PRX_SDC)
  estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
