# DIE SIZE FROM THE PARTITIONS AND THE SPINE
# Four partitions stand in a 2x2 array with a channel between the two of each
# row and the spine between the rows, and a margin runs round the array. The
# spine holds the ring SRAMs with their halos and, below their pin edges, a
# band as tall as two halos for the read registers and the egress registers,
# unless the top's own cells need more at the starting utilisation.
set block [ord::get_db_block]
set channel $::env(PRX_CHANNEL)
set margin $::env(PRX_MARGIN)
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set utilization $::env(PRX_UTILIZATION)

set cell_area 0.0
set scan_growth 0.0
set logic_cells 0
set buffers 0
set ties 0
set ring_area 0.0
set ring_height 0.0
set ring_row 0.0
set part_width 0.0
set part_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {$name eq "prx_part"} {
    set part_width $width
    set part_height $height
  } elseif {[$master isBlock]} {
    set ring_area [expr {$ring_area + $width * $height}]
    set ring_height [expr {max($ring_height, $height)}]
    set ring_row [expr {$ring_row + $width + 2 * $halo}]
  } elseif {[string match sg13g2_buf_* $name]} {
    incr buffers
  } else {
    if {[string match sg13g2_tie* $name]} {
      incr ties
    } else {
      incr logic_cells
    }
    set cell_area [expr {$cell_area + $width * $height}]
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} $name -> flop]} {
      set twin [[ord::get_db] findMaster sg13g2_s$flop]
      set scan_growth [expr {$scan_growth + [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]] - $width * $height}]
    }
  }
}
if {$part_width == 0.0} {
  utl::error FLW 920 "No prx_part instance in the top."
}

set array_width [expr {2 * $part_width + $channel}]
set spine_by_area [expr {($cell_area + $scan_growth + $ring_area) / $utilization / $array_width}]
set pin_band [expr {2 * $halo}]
set spine [expr {max($ring_height + 2 * $halo + $pin_band, $spine_by_area)}]

set site_width 0.48
set row_height 3.78
set spine [expr {ceil($spine / $row_height) * $row_height}]
set die_width [expr {ceil(($array_width + 2 * $margin) / $site_width) * $site_width}]
set die_height [expr {ceil((2 * $part_height + $spine + 2 * $margin) / $row_height) * $row_height}]

# The core keeps two rows and sixteen sites clear of the die edge for the pins.
set edge_x [expr {16 * $site_width}]
set edge_y [expr {2 * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $edge_x $edge_y [expr {$die_width - $edge_x}] [expr {$die_height - $edge_y}]]
set ::prx_spine_height $spine

set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
foreach {label value} [list \
  logic_cells $logic_cells buffers $buffers ties $ties cell_area_um2 $cell_area scan_growth_um2 $scan_growth \
  ring_area_um2 $ring_area partition_width_um $part_width partition_height_um $part_height \
  channel_um $channel margin_um $margin pin_band_um $pin_band spine_by_area_um $spine_by_area spine_um $spine \
  die_width_um $die_width die_height_um $die_height die_area $::env(DIE_AREA) core_area $::env(CORE_AREA)] {
  puts $report [format "%-22s %s" $label $value]
}
close $report
puts "Die sized to [format %.2f $die_width] x [format %.2f $die_height] um with a spine of [format %.2f $spine] um"
