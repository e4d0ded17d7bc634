# PORT BUFFERS AT THEIR PINS
# The margins beside the partitions are soft-blocked, so the global placer
# leaves the buffers of the AHB and test ports by the spine, and each then
# drives the whole wire to its pin on the north or south edge (0.40 pF on
# ahb_hrdata in run 014's first route). Each port buffer moves next to its
# pin, inside the core, and the resizer then buffers the wire to its
# register as an ordinary net. The detailed placer legalizes them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
}
puts "Port buffers moved to their pins: $moved"
