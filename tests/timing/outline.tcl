read_db $::env(PRX_OUTLINE_ODB)
set block [ord::get_db_block]
set facts [open $::env(PRX_OUTLINE_FACTS) w]

proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

puts $facts "die [microns [$block getDieArea]]"
puts $facts "core [microns [$block getCoreArea]]"

# AREAS
# Fill, tap and physical-only cells are left out, as in the specification's
# utilisation of cells and macros over the core. Buffers and ties are also
# summed apart, since the starting utilisation counts the logic without them.
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    puts $facts "block [$inst getName] [$master getName] [microns [$inst getBBox]]"
  } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_(buf_|tiehi|tielo)} [$master getName]]} {
      set buffer_area [expr {$buffer_area + $area}]
    }
  }
}
puts $facts "cell_area $cell_area"
puts $facts "buffer_area $buffer_area"
puts $facts "macro_area $macro_area"
puts $facts "done"
close $facts
