# TOP VIEWS
# The top's timing view of one corner, and its abstract, from sign-off's
# final layout and extraction. One corner is loaded in each session, as for
# the partition's views: with several, every view gets the slow corner's
# clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The hand-off SDC of the func mode at this corner, without its driving
# cells, since the model would count the clock port's driver into every arc
# and the chip drives the pins with its own cells.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set constraints [open $::env(VIEW_WORK)/views.sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" $line]} {
    puts $constraints $line
  }
}
close $constraints
read_sdc $::env(VIEW_WORK)/views.sdc

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEW_SPEF)] 1]
read_spef $::env(VIEW_SPEF)
sta::set_path_divider /
set_propagated_clock [all_clocks]

# The model counts any source latency into its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name prx_top -cell_name prx_top $::env(VIEW_LIB)

# CLOCK LATENCY
# The model's clock tree arcs take, for each clock and edge, the sink with the
# earliest or latest latency counted into a partition's own clock tree, but
# write only the network delay up to that sink's pin (the search code's
# MakeTimingModel::makeClkTreePaths against ClkLatency::findClkDelays). A
# partition's internal latency is thus left out of the maximum. The latency
# of each clock, with internal latency and under the model's own conditions
# (no derating), goes to a report from which build.py writes the arcs.
unset_timing_derate
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock [get_name $clock] has [llength $sources] sources"
  }
  set port [get_full_name [lindex $sources 0]]
  sta::redirect_file_begin $::env(VIEW_WORK)/latency.$port.rpt
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  sta::redirect_file_end
}
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
