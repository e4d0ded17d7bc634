# PIN GROUP
# Every partition pin sits in the middle third of the south edge, which faces
# the spine at the top, so that the top's wires to the four partitions stay in
# the spine and the pins lie below the lanes and the control logic.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set start [ord::dbu_to_microns [expr {[$die xMin] + $width / 3}]]
set end [ord::dbu_to_microns [expr {[$die xMin] + 2 * $width / 3}]]
set pins [lmap bterm [$block getBTerms] {
  expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
set_io_pin_constraint -region bottom:$start-$end -pin_names $pins
