# SUPPLY FEED POINTS
# Supply enters from the core ring at five points per net on each of the north
# and south edges, spread evenly over the array's width. Each point sits on the
# outermost TopMetal2 strap of its net that lies wholly over a partition row,
# since only there does TopMetal2 drop onto the partitions' TopMetal1 pins.
# The points are written for the sign-off configuration's power sources.
set block [ord::get_db_block]
set margin [ord::microns_to_dbu $::env(PRX_MARGIN)]
set die [$block getDieArea]
set span [expr {[$die xMax] - [$die xMin] - 2 * $margin}]

set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "prx_part"} {
    lappend rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}

set out [open $::env(RESULTS_DIR)/power_sources.txt w]
puts $out "# Supply feed points written by flow/top_power_sources.tcl: net, edge, layer, x um, y um"
foreach name {VDD VSS} {
  set lowest {}
  set highest {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$box xMax] - [$box xMin] < $span} {
        continue
      }
      set over 0
      foreach row $rows {
        if {[$box yMin] >= [lindex $row 0] && [$box yMax] <= [lindex $row 1]} {
          set over 1
        }
      }
      if {!$over} {
        continue
      }
      if {$lowest eq "" || [$box yMin] < [$lowest yMin]} {
        set lowest $box
      }
      if {$highest eq "" || [$box yMax] > [$highest yMax]} {
        set highest $box
      }
    }
  }
  if {$lowest eq ""} {
    utl::error FLW 930 "No TopMetal2 strap of $name spans the array over the partitions."
  }
  foreach {edge box} [list north $highest south $lowest] {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set point 0} {$point < 5} {incr point} {
      set x [expr {[$die xMin] + $margin + (2 * $point + 1) * $span / 10}]
      puts $out [format "%s %s TopMetal2 %.2f %.2f" $name $edge [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
}
close $out
puts "Supply feed points written to $::env(RESULTS_DIR)/power_sources.txt"
