source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_eco.odb
set ::clock_tree_built 1
read_sdc $::env(PRX_SDC)

# SIGN-OFF PARASITICS
# The edits are judged with sign-off's own extraction of this database, which
# the flow's differs from by enough to hide the misses.
read_spef -corner slow $::env(PRX_ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(PRX_ECO_PARASITICS)/fast_1p32V_m40C.spef
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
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

# HELPERS
proc ::net_load {net} {
  return [tcl::mathfunc::max {*}[lmap scene [sta::scenes] {$net capacitance $scene max}]]
}

proc ::driver_of {pin} {
  return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

# Only plain buffers are resized, one step at a time, since a stronger
# driver also takes hold slack from the SRAM inputs.
proc ::strengthen {driver} {
  set cell [get_cells -of_objects $driver]
  set stronger [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4]
  set master [get_property $cell ref_name]
  if {[dict exists $stronger $master]} {
    replace_cell $cell [dict get $stronger $master]
    return 1
  }
  return 0
}

set resized 0
set inserted 0
global_route -start_incremental

# SRAM INPUT SLEW
# The kit's SRAM views allow 0.595 ns at the slow corner. Drivers are
# strengthened from 0.45 ns on, which leaves room for the rerouted wires and
# the antenna repair. From 0.55 ns, run 017's ECO left coefficient bank 1's
# A_BIST_ADDR[1] at 0.490 ns on a drive-1 buffer, and the ECO's reroute of
# that net (57 to 72 fF) took it to 0.614 ns in sign-off's extraction.
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin slew_max] > 0.45} {
    set driver [::driver_of $pin]
    if {$driver ne "" && [::strengthen $driver]} {
      incr resized
    }
  }
}

# SRAM READ DATA LOAD
# A read register placed away from its SRAM leaves the macro's output on a
# long wire, over its 0.064 pF limit. A buffer goes next to the pin from
# 0.045 pF on, since rerouted neighbours can add a few fF. Its delay comes
# out of the read path's slack.
foreach pin [get_pins -of_objects $srams -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || [::net_load $net] < 0.045e-12} {
    continue
  }
  set term [sta::sta_to_db_pin $pin]
  set pin_box [$term getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [[$term getInst] getBBox]
  set away [ord::microns_to_dbu 22]
  if {$x <= [$box xMin]} {
    set x [expr {$x - $away}]
  } elseif {$x >= [$box xMax]} {
    set x [expr {$x + $away}]
  } elseif {$y <= [$box yMin]} {
    set y [expr {$y - $away}]
  } else {
    set y [expr {$y + $away}]
  }
  set name [regsub -all {[^A-Za-z0-9_]} [get_full_name $pin] _]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins -of_objects $net -filter "direction == input"] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_$name -net_name eco_net_$name
  incr inserted
}

# WEAK BUFFERS ON LONG NETS
# Drive-1 buffers carry up to 0.3 pF at the slow corner.
foreach driver [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_buf_1"] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $driver]
  if {$net ni {"" NULL} && [::net_load $net] > 0.25e-12 && [::strengthen $driver]} {
    incr resized
  }
}

# CLOCK BUFFER FANOUT
# Sign-off allows a fanout of 8. Where the tree builder skips the buffers of
# a short H-tree level, one buffer drives up to 16 of the next (run 021,
# u_slicer/stage1_clk). Such a buffer is cloned on its own input net and the
# clone takes the farther half of its loads, so the depth and the latency of
# the branch stay as they were.
set cloned 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] <= 8} {
    continue
  }
  set keyed {}
  foreach term $loads {
    set box [[$term getInst] getBBox]
    lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $term]
  }
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index $axis $keyed]
  set half [expr {[llength $keyed] / 2}]
  set moved [lrange $keyed $half end]
  set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $moved {lindex $item 0}]]] / [llength $moved])}]
  set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $moved {lindex $item 1}]]] / [llength $moved])}]
  set name clkclone_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  set clone_net [odb::dbNet_create $block clkclone_net_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]]
  $clone_net setSigType CLOCK
  [$clone findITerm X] connect $clone_net
  foreach item $moved {
    set term [lindex $item 2]
    $term disconnect
    $term connect $clone_net
  }
  puts "eco: [$inst getName] drove [llength $loads], clone $name takes [llength $moved]"
  incr cloned
}
global_connect
puts "eco: $cloned clock buffers cloned"

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 0.15 ns at the typical corner, which
# reads about 1.65 times slower at the slow one. A padding buffer whose
# registers see more than 0.15 ns there is resized, a step further than the
# data buffers above since no SRAM input hangs on a clock net (run 021 left
# four registers at 0.160 ns on a drive-4 pad).
set stronger_clock [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 0.15} {
    set driver [::driver_of $pin]
    if {$driver eq ""} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[dict exists $stronger_clock $master]} {
      replace_cell $cell [dict get $stronger_clock $master]
      incr resized
    }
  }
}
puts "eco: $resized buffers resized, $inserted inserted"

# SETUP
# The routed repair rounds judge setup with the flow's own extraction. In
# run 022 sign-off's extraction left the setup multiplier's path into gain at
# -0.030 ns through three ECO rounds that repaired only slew, load, fanout
# and clock pins, so a miss that the loop was called for stayed untouched.
# Setup is repaired here with sign-off's extraction, to PRX_ECO_SETUP_MARGIN
# for the rerouted nets, before hold.
repair_timing -setup -setup_margin $::env(PRX_ECO_SETUP_MARGIN)

# HOLD MARGIN
# The strengthened drivers take hold slack from the SRAM inputs: in run 014
# the partition ended at +0.017 ns at coefficient bank 1's A_DIN[62] at the
# fast corner, and the same pin in u_part3 read -0.006 ns in flat timing.
# Hold is repaired again to HOLD_SLACK_MARGIN, so that the partition keeps
# the margin that the in-context difference needs.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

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

# TIMING AFTER THE EDITS
# Nets that changed keep their old extraction or have none, so this is a
# guide only. Sign-off judges the routed result.
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# CHANGED NETS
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
puts "eco: [dict size $changed] nets changed, $rerouted lose their wires"

global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

# ANTENNAS
# Up to three rounds, as in the routed repair rounds, since each reroute
# around new diodes can leave another net over the ratio.
for {set antenna_round 0} {$antenna_round < 3 && [repair_antennas]} {incr antenna_round} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
