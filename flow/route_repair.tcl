# ROUTED REPAIR
# The tree step pads leaves with placement parasitics, and after routing the
# arrivals spread further, a few SRAM pins break their slew and capacitance
# limits, and fast-corner hold into the SRAMs moves. This round works on the
# routed database with the extracted parasitics of the last final stage: it
# pads the clock leaves again, repairs the design rules and then hold and
# setup, and routes only the nets that changed. The database before it is
# kept as 5_route_unrepaired.odb.
#
# With PRX_ECO_PARASITICS the same round is the top's last ECO, judged with
# sign-off's own extraction of the slow and fast corners, and the database
# before it is kept as 5_route_pre_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set round repair
set kept_as 5_route_unrepaired.odb
if {[info exists ::env(PRX_ECO_PARASITICS)]} {
  set round eco
  set kept_as 5_route_pre_eco.odb
}
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/$kept_as
set ::clock_tree_built 1
read_sdc $::env(PRX_SDC)
if {$round eq "eco"} {
  read_spef -corner slow $::env(PRX_ECO_PARASITICS)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(PRX_ECO_PARASITICS)/fast_1p32V_m40C.spef
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(PRX_REPAIR_DONT_USE)]} {
  set_dont_use $::env(PRX_REPAIR_DONT_USE)
}
source $::env(FASTROUTE_TCL)

# STATE BEFORE THE EDITS
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# EDITS
# One balance round only, since the new nets have no parasitics until they
# are routed.
global_route -start_incremental
set ::env(PRX_PAD_PREFIX) clkeco
source $::env(PRX_ROOT)/flow/clock_common.tcl
::balance_round
repair_design
if {$round eq "eco" && [info exists ::env(PRX_ECO_EXTRA)]} {
  source $::env(PRX_ECO_EXTRA)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin 0

# Cells that kept their master and place are locked, so that only new and
# resized ones move.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# CHANGED NETS
# Every net on a new, resized or moved cell, and every net whose pins
# changed, loses its wires and is routed again.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        dict set changed [[$term getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set changed $name 1
  }
}
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "routed $round: [dict size $changed] nets changed, $rerouted lose their wires"

global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_${round}_drc.rpt -verbose 1

# Up to three antenna rounds, since a single one left a net at 213 against
# 200 in the top's second ECO round.
for {set antenna_round 0} {$antenna_round < 3 && [repair_antennas]} {incr antenna_round} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_${round}_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/${round}_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
