# SCAN CHAINS BY LOCATION
# The flops of each clock are split into as many vertical stripes as the clock
# has chains. Each chain runs up the west half of its stripe and back down the
# east half in rows of 30 um, so it starts and ends near the south edge where
# the scan pins are. No chain may end on a synchronizer's first stage, whose
# output would then reach a port.
source $::env(PRX_ROOT)/flow/scan_common.tcl

set block [ord::get_db_block]
set row_pitch [ord::microns_to_dbu 30]

proc ::flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::is_flop {inst} {
  return [regexp {^sg13g2_s?dfrbpq?_[12]$} [[$inst getMaster] getName]]
}

# A first stage takes its data from another clock's flop, or is the first
# register of a synchronizer wrapper.
proc ::is_first_stage {inst clock} {
  if {[regexp {(^|/)(stage\\?\[0\\?\]|first)[^/]*$} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [::scan_driver $net]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
    return 0
  }
  set source [$driver getInst]
  return [expr {[::is_flop $source] && [::scan_clock_port $source] ne $clock}]
}

# Serpentine order over rows of the given height, upward or downward.
proc ::serpentine {flops row_pitch upward} {
  set keyed {}
  foreach inst $flops {
    lassign [::flop_center $inst] x y
    set row [expr {$y / $row_pitch}]
    set sweep [expr {($row % 2 == 0) == $upward ? $x : -$x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $sweep $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set by_clock {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    dict lappend by_clock [::scan_clock_port $inst] $inst
  }
}

set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# Scan chain order written by flow/scan_stitch.tcl: chain, position from scan_in, clock, instance"

dict for {clock chain_numbers} [::scan_chains_by_clock] {
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 910 "No scan flops on clock $clock."
  }
  set flops [lsort -integer -index 1 [lmap inst [dict get $by_clock $clock] {
    list $inst [lindex [::flop_center $inst] 0]
  }]]
  set flops [lmap item $flops {lindex $item 0}]
  set chains [llength $chain_numbers]
  set total [llength $flops]

  for {set stripe 0} {$stripe < $chains} {incr stripe} {
    set first [expr {$stripe * $total / $chains}]
    set last [expr {($stripe + 1) * $total / $chains - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set chain [concat \
      [::serpentine [lrange $members 0 [expr {$half - 1}]] $row_pitch 1] \
      [::serpentine [lrange $members $half end] $row_pitch 0]]

    # Move a first stage off the end by swapping it with the nearest flop
    # before it that is not one.
    set end [expr {[llength $chain] - 1}]
    for {set at $end} {$at >= 0 && [::is_first_stage [lindex $chain $at] $clock]} {incr at -1} {}
    if {$at < 0} {
      utl::error FLW 911 "Chain on $clock has only synchronizer first stages."
    }
    if {$at != $end} {
      set held [lindex $chain $at]
      set chain [lreplace $chain $at $at [lindex $chain $end]]
      set chain [lreplace $chain $end $end $held]
    }

    set number [lindex $chain_numbers $stripe]
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 912 "Scan ports of chain $number are missing."
    }

    # Stitch from scan_in through every flop's Q to scan_out.
    set previous [$scan_in getNet]
    set position 0
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "scan_net_${number}_$position"]
      }
      set previous [$q getNet]
      puts $order_file "$number $position $clock [$inst getName]"
      incr position
    }

    # The scan output is tied low in the RTL. Its tie cell goes and the port
    # moves onto the last flop's output.
    set tied [$scan_out getNet]
    $scan_out connect $previous
    if {[llength [$tied getBTerms]] == 0} {
      set ties [lmap iterm [$tied getITerms] {$iterm getInst}]
      if {[llength $ties] == 1 && [string match sg13g2_tie* [[[lindex $ties 0] getMaster] getName]]} {
        odb::dbInst_destroy [lindex $ties 0]
        odb::dbNet_destroy $tied
      }
    }
    puts "Scan chain $number on $clock: [llength $chain] flops"
  }
}
close $order_file
