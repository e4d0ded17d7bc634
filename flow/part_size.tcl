# CORE SIZE FROM THE SYNTHESISED AREA
# Utilisation counts standard cells and macros over the core. ABC's buffers
# are left out because the floorplan removes them, and every flop is counted
# at its scan twin's area because scan replacement follows in this stage.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
set logic_cells 0
set buffers 0
set ties 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} {
    incr buffers
    continue
  }
  if {[string match sg13g2_tie* $name]} {
    incr ties
  } else {
    incr logic_cells
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^sg13g2_(dfrbpq?_[12])$} $name -> flop]} {
    set twin [$db findMaster sg13g2_s$flop]
    set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flops
  }
}

set utilization $::env(PRX_UTILIZATION)
set max_aspect $::env(PRX_MAX_ASPECT)
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]

# Outline bounds from the macro arrangement: a turned bank on each side edge
# below the north row, whose macros stand side by side.
set bank_length 0.0
set bank_width 0.0
set north_height 0.0
set north_row 0.0
set north_count 0
foreach inst $macros {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[string match u_coef* [$inst getName]]} {
    set bank_length [expr {max($bank_length, $width)}]
    set bank_width [expr {max($bank_width, $height)}]
  } else {
    set north_height [expr {max($north_height, $height)}]
    set north_row [expr {$north_row + $width}]
    incr north_count
  }
}
set min_height [expr {$bank_length + $north_height + 2 * $halo}]
set min_width [expr {max($north_row + 2 * $halo * ($north_count - 1), 2 * ($bank_width + 2 * $halo))}]

set height [expr {max($min_height, sqrt($core_area / $max_aspect))}]
set width [expr {max($min_width, $core_area / $height)}]
if {$width > $max_aspect * $height} {
  set height [expr {$width / $max_aspect}]
}

# Snap to whole sites and rows.
set site_width 0.48
set row_height 3.78
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# The margin holds the pins and keeps the edge rows clear of the die edge.
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
foreach {label value} [list \
  logic_cells $logic_cells buffers $buffers ties $ties \
  cell_area_um2 $cell_area flops $flops scan_growth_um2 $scan_growth macro_area_um2 $macro_area \
  utilization $utilization target_core_area_um2 $core_area min_width_um $min_width min_height_um $min_height \
  core_width_um $width core_height_um $height aspect [expr {$width / $height}] \
  start_utilization [expr {($cell_area + $scan_growth + $macro_area) / ($width * $height)}] \
  die_area $::env(DIE_AREA) core_area $::env(CORE_AREA)] {
  puts $report [format "%-22s %s" $label $value]
}
close $report
puts "Core sized to [format %.2f $width] x [format %.2f $height] um for [format %.0f $cell_area] um2 of cells and [format %.0f $macro_area] um2 of macros"
