# HAND-OFF SDC CHECK
# Run in a folder that holds only the SDC and its level's views. Markers
# split the log for check.py.

# VIEWS
puts "BEGIN views"
foreach lib [glob *.lib] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)
read_spef $::env(CHECK_SPEF)
puts "END views"

# A driver without parasitics counts only if its net has loads. The clock
# tree's dummy loads and unread inputs drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts "BEGIN annotation"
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
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    puts "unannotated $name"
  }
}
puts "END annotation"

# CONSTRAINTS
# A command that fails stops the file, so the error is reported and the
# session ends.
puts "BEGIN sdc"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "Error: $message"
  puts "END sdc"
  exit 1
}
puts "END sdc"

# The loads that the SDC sets count only once the SPEF is read again.
read_spef $::env(CHECK_SPEF)

# CHECKS
puts "BEGIN check_setup"
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
puts "END check_setup"

# check_setup also counts an endpoint that only a set_max_delay from an
# unclocked port reaches (a reset port in shift mode) as unconstrained. Such
# an endpoint is timed, so it is listed apart.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set names {}
foreach line [split $listing "\n"] {
  if {[string match "  *" $line]} {
    lappend names [string trim $line]
  }
}
set timed {}
if {[llength $names]} {
  set ends [concat [get_pins -quiet $names] [get_ports -quiet $names]]
  foreach path [find_timing_paths -to $ends -path_delay max -group_path_count [llength $names] -endpoint_path_count 1] {
    dict set timed [get_full_name [$path pin]] 1
  }
}
puts "BEGIN endpoints"
foreach name $names {
  if {[dict exists $timed $name]} {
    puts "bounded $name"
  } else {
    puts "unconstrained $name"
  }
}
puts "END endpoints"

puts "BEGIN figures"
puts "clocks [llength [all_clocks]]"
puts [format "setup_slack_ns %.4f" [worst_slack -max]]
puts [format "hold_slack_ns %.4f" [worst_slack -min]]
puts "END figures"
puts "done"
