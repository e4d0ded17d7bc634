# HAND-OFF CONSTRAINTS
# One mode at one corner: our constraints are read on sign-off's final
# layout and extraction, as sign-off reads them, and written back as the
# timer holds them. resolve_sdc.py then turns the reference pins into numbers.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The port budgets measure the tree, so the parasitics come first. The loads
# that the constraints set count only once the SPEF is read again after them.
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HANDOFF_SPEF)] 1]
  read_spef $::env(HANDOFF_SPEF)
  sta::set_path_divider /
}
read_parasitics

set ::clock_tree_built 1
source $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]
read_parasitics

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_RAW)

# CLOCK ARRIVALS
# For each clock its mean arrival at the registers, and for each register
# that a budget counts from the early and late arrival of its rising edge.
set facts [open $::env(HANDOFF_FACTS) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $facts [format "mean %s %.6f" $name [mean_clock_arrival $name]]
}
foreach key [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($key)
  lassign [split $key ,] clock
  puts $facts [format "reference %s %s %.6f %.6f" $clock [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $facts
