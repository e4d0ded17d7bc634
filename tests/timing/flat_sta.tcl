set partitions {u_part0 u_part1 u_part2 u_part3}
set summary [open $::env(PRX_SUMMARY) w]

# LIBRARIES AND NETLISTS
# The partition enters as its netlist, never as its timing view, so its
# Liberty view must not be read here.
foreach lib $::env(PRX_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PRX_PART_NETLIST)
read_verilog $::env(PRX_TOP_NETLIST)
link_design prx_top

# A partition whose module came in empty, or not at all, has no cells.
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    puts $summary "missing_instance $instance"
  } else {
    puts $summary "partition_cells $instance [llength [get_cells -quiet $instance/*]]"
  }
}

# PARASITICS
# One SPEF of the flat design, joined by merge_spef.py, since a partition's
# SPEF read with -path would leave its wires off the nets that cross its pins.
proc read_parasitics {} {
  read_spef $::env(PRX_SPEF)
}
read_parasitics

# CONSTRAINTS
# The port budgets count from the tree's mean arrival, which needs the
# parasitics. The loads that the SDC sets on the ports only count once the
# parasitics are read again after it.
set ::clock_tree_built 1
read_sdc $::env(PRX_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# ANNOTATION
# A driver with no parasitics, or with only some of its loads in them, is
# counted unless its net has no loads. The tree's dummy loads drive nothing
# and are left out that way.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
    puts $summary "unannotated_driver $name"
  }
}
puts $summary "unannotated_loaded_drivers $unannotated"

# SLACK
puts $summary [format "setup_wns_ns %.4f" [worst_slack -max]]
puts $summary [format "setup_tns_ns %.4f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.4f" [worst_slack -min]]
puts $summary [format "hold_tns_ns %.4f" [total_negative_slack -min]]
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set ends [sta::redirect_string_end]
puts $summary "worst_ends"
puts $summary $ends
puts $summary "end_worst_ends"
report_checks -path_delay max -group_path_count 10 -digits 3 > $::env(PRX_REPORT)
report_checks -path_delay min -group_path_count 10 -digits 3 >> $::env(PRX_REPORT)

# CLOCK SINKS
# Each flop and SRAM clock pin on core_clk, with its early and late arrival
# of the edge that the cell takes, and each SRAM's read registers, which its
# A_DOUT reaches through buffers alone. The SRAM's BIST clock pin has setup
# checks and no output arc, so the edge is taken from either.
proc active_edge {pin} {
  set edge ""
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set timing_edge [$edges next]
      if {[$timing_edge role] in {"Reg Clk to Q" setup}} {
        set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
  }
  return $edge
}

proc clocked_by_core {pin} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq "core_clk"} {
      return 1
    }
  }
  return 0
}

proc sink_line {kind pin} {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    return "sink_without_edge [get_full_name $pin]"
  }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  return "sink $kind [get_full_name $pin] $early $late"
}

proc read_registers {sram} {
  set found {}
  set front [get_pins -quiet $sram/A_DOUT*]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [$load instance]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set master [get_property $cell ref_name]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend next {*}$outputs
        } elseif {$outputs eq "" && [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] eq ""} {
          # Antenna diodes load the read data and drive nothing.
          continue
        } else {
          set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
          if {$clock_pin ne ""} {
            lappend found [get_full_name $clock_pin]
          } else {
            lappend found "unclocked:$name"
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}

if {[info exists ::env(PRX_SINKS)] && $::env(PRX_SINKS) ne ""} {
  set sinks [open $::env(PRX_SINKS) w]
  foreach pin [all_registers -clock_pins] {
    if {![clocked_by_core $pin]} {
      continue
    }
    set master [get_property [$pin instance] ref_name]
    if {[string match RM_IHPSG13_* $master]} {
      continue
    }
    puts $sinks [sink_line flop $pin]
  }
  foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $sram]
    foreach pin [get_pins -quiet [list $name/A_CLK $name/A_BIST_CLK]] {
      puts $sinks [sink_line sram $pin]
    }
    puts $sinks "read $name [read_registers $name]"
  }
  close $sinks
}

puts $summary "done"
close $summary
