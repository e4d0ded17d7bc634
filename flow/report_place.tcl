# PLACED TIMING
# A placed database is timed with one mode's constraints (func by default:
# scan off, clock gates in, 5% derates, 0.25 ns setup uncertainty) and
# placement parasitics, setup at the slow corner and hold at both. From the
# clock tree on, the clocks are propagated and the port budgets count from
# the tree's mean arrival.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(PRX_STAGE)] ? $::env(PRX_STAGE) : "3_place"}]
set mode [expr {[info exists ::env(PRX_MODE)] ? $::env(PRX_MODE) : "func"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(PRX_ROOT)/constraints/$::env(DESIGN_NAME).$mode.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/${stage}_timing_$mode.rpt
set summary $::env(REPORTS_DIR)/${stage}_timing_$mode.txt

# Logic levels: the cells that drive the path after its startpoint, which is
# the launching register's output or the input port. The timer lists the
# path's pins from the endpoint back to the clock source.
proc ::path_levels {end} {
  set start [get_full_name [get_property $end startpoint]]
  set levels 0
  set counting 0
  foreach pin [lreverse [[$end path] pins]] {
    if {[get_full_name $pin] eq $start} {
      set counting 1
    } elseif {$counting && [$pin is_driver]} {
      incr levels
    }
  }
  return $levels
}

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set out [open $summary w]
puts $out [format "wns_ns %.3f" [sta::worst_slack -max -corner slow]]
puts $out [format "tns_ns %.3f" [sta::total_negative_slack -max -corner slow]]
puts $out [format "hold_fast_ns %.3f" [sta::worst_slack -min -corner fast]]
puts $out [format "hold_slow_ns %.3f" [sta::worst_slack -min -corner slow]]
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  puts $out [format "path slack %.3f arrival %.3f levels %d from %s to %s" \
    [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_arrival_time]] [::path_levels $end] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $out
puts [exec cat $summary]
