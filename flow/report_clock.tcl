# CLOCK ARRIVALS
# Clock arrivals at every register and SRAM clock pin of a stage, with
# propagated clocks and placement parasitics (or the routed SPEF if one is
# named). Run it with one corner loaded (CORNERS=slow): with several, each
# pin's arrival is the latest over the corners.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(PRX_STAGE)] ? $::env(PRX_STAGE) : "4_cts"}]
if {[info exists ::env(PRX_DB)]} {
  set stage [file rootname [file tail $::env(PRX_DB)]]
  read_db $::env(PRX_DB)
} else {
  read_db $::env(RESULTS_DIR)/$stage.odb
}
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(PRX_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
if {[info exists ::env(PRX_SPEF)]} {
  read_spef $::env(PRX_SPEF)
} else {
  estimate_parasitics -placement
}

# Behind a clock inverter the pin's fall comes from the clock's rise.
proc ::clock_arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# A hardened block's registers lie between its clock pin's arrival plus the
# least and the most of the clock tree arcs in its view for this corner.
set block_arcs {0 0}
if {[info exists ::env(PRX_BLOCK_VIEW)]} {
  set view [open [string map [list _slow.lib _$::env(CORNERS).lib] $::env(PRX_BLOCK_VIEW)]]
  set text [read $view]
  close $view
  set arcs [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
  set block_arcs [list [lindex $arcs 1] [lindex $arcs 3]]
}

set registers {}
set memories {}
set blocks {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set arrival [::clock_arrival $pin]
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[string match RM_IHPSG13* [$master getName]]} {
    lappend memories $pin
  } elseif {[$master isBlock]} {
    lappend blocks $pin
  } else {
    lappend registers $arrival
  }
}
set registers [lsort -real $registers]
set count [llength $registers]
set mean [expr {[tcl::mathop::+ {*}$registers] / $count}]
set summary $::env(REPORTS_DIR)/${stage}_clock_$::env(CORNERS).txt
set out [open $summary w]
puts $out [format "registers %d" $count]
puts $out [format "register_arrival_min_ns %.3f" [lindex $registers 0]]
puts $out [format "register_arrival_mean_ns %.3f" $mean]
puts $out [format "register_arrival_max_ns %.3f" [lindex $registers end]]
puts $out [format "register_spread_ns %.3f" [expr {[lindex $registers end] - [lindex $registers 0]}]]
foreach fraction {0.01 0.05 0.5 0.95 0.99} {
  puts $out [format "register_arrival_p%02d_ns %.3f" [expr {int($fraction * 100)}] \
    [lindex $registers [expr {int($fraction * ($count - 1))}]]]
}
set first [lindex $registers 0]
set last [lindex $registers end]
foreach pin $blocks {
  set arrival [::clock_arrival $pin]
  lassign $block_arcs least most
  set first [expr {min($first, $arrival + $least)}]
  set last [expr {max($last, $arrival + $most)}]
  puts $out [format "block %s arrival %.3f registers %.3f to %.3f" [get_full_name $pin] $arrival \
    [expr {$arrival + $least}] [expr {$arrival + $most}]]
}
foreach pin $memories {
  set first [expr {min($first, [::clock_arrival $pin])}]
  set last [expr {max($last, [::clock_arrival $pin])}]
}
puts $out [format "flat_arrival_min_ns %.3f" $first]
puts $out [format "flat_arrival_max_ns %.3f" $last]
puts $out [format "flat_spread_ns %.3f" [expr {$last - $first}]]

# SRAM lead over the registers that capture its read data
# The read data reach their registers through buffers only, so the walk
# follows single-input cells and stops at the first register.
proc ::reader_clock_pins {driver depth} {
  set found {}
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || $depth == 0} {
    return $found
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {$clock_pin ne ""} {
      lappend found [lindex $clock_pin 0]
    } elseif {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found {*}[::reader_clock_pins $output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

foreach pin $memories {
  set macro [get_cells -of_objects $pin]
  set readers {}
  foreach output [get_pins -of_objects $macro -filter "direction == output"] {
    foreach clock_pin [::reader_clock_pins $output 8] {
      lappend readers [::clock_arrival $clock_pin]
    }
  }
  set arrival [::clock_arrival $pin]
  if {$readers eq ""} {
    puts $out [format "sram %s arrival %.3f readers 0" [get_full_name $pin] $arrival]
    continue
  }
  set readers [lsort -real $readers]
  puts $out [format "sram %s arrival %.3f readers %d from %.3f to %.3f lead %.3f to %.3f" \
    [get_full_name $pin] $arrival [llength $readers] [lindex $readers 0] [lindex $readers end] \
    [expr {[lindex $readers 0] - $arrival}] [expr {[lindex $readers end] - $arrival}]]
}
close $out
puts [exec cat $summary]
