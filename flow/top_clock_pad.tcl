# TAP PADDING
# Each trunk tap is padded as a whole with buffers right after it, until its
# sinks' arrivals reach up to the latest group's, so that the leaf padding of
# flow/clock_balance.tcl only trims. A partition's clock pin counts with its
# inner latency, as there.
source $::env(PRX_ROOT)/flow/clock_common.tcl

# Sinks below a net, through buffers and clock gates
proc ::tap_sinks {net depth} {
  set found {}
  if {$depth == 0} {
    return $found
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match *lgcp* [get_property $cell ref_name]]} {
      if {[get_property $load is_clock]} {
        lappend found {*}[::tap_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] [expr {$depth - 1}]]
      }
    } elseif {[get_property $load is_clock] || [::is_block $load]} {
      lappend found $load
    } else {
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend found {*}[::tap_sinks [get_nets -of_objects $output] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc ::tap_window {tap} {
  set sinks [::tap_sinks [get_nets -of_objects [get_pins $tap/X]] 40]
  set times [lmap pin $sinks {::sink_arrival $pin}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The latest group sets the goal once, so that padding does not chase it.
set taps [lmap cell [get_cells clktap_*] {get_full_name $cell}]
estimate_parasitics -placement
set latest 0.0
foreach tap $taps {
  set latest [expr {max($latest, [lindex [::tap_window $tap] 1])}]
}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set windows [dict create]
  foreach tap $taps {
    dict set windows $tap [::tap_window $tap]
  }
  set padded 0
  foreach tap $taps {
    lassign [dict get $windows $tap] first last
    set wanted [expr {min($latest - $::balance_spread - $first, $latest - $last)}]
    puts [format "tap padding: %s from %.3f to %.3f ns, short %.3f ns" $tap $first $last $wanted]
    if {$wanted < $::env(PRX_PAD_STEP)} {
      continue
    }

    # One buffer gives the step, and the rest follow at once.
    set net [get_nets -of_objects [get_pins $tap/X]]
    set before [lindex [::tap_window $tap] 1]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name clktappad_[incr ::balance_count]
    estimate_parasitics -placement
    set step [expr {max(0.03, [lindex [::tap_window $tap] 1] - $before)}]
    set buffers [expr {int(($wanted - $step) / $step)}]
    for {set i 0} {$i < $buffers} {incr i} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $tap/X]] -buffer_name clktappad_[incr ::balance_count]
    }
    puts [format "tap padding: %s gets %d buffers of %.3f ns" $tap [expr {$buffers + 1}] $step]
    incr padded
  }
  if {$padded == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement
