# PORT SIDES
# The highway enters on the west edge and egress leaves on the east edge,
# both level with the spine. AHB comes down the north channel and the test
# ports up the south channel, so each group is centred on its channel. The
# core clock and reset enter at the southwest corner beside the clock
# generator.
set block [ord::get_db_block]
set die [$block getDieArea]
set margin $::env(PRX_MARGIN)
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set part_height [ord::dbu_to_microns [[[$block findInst u_part0] getMaster] getHeight]]
set spine_bottom [expr {$margin + $part_height}]
set spine_top [expr {$height - $margin - $part_height}]
set middle [expr {$width / 2}]
set spread 300

proc ::ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set_io_pin_constraint -region left:$spine_bottom-$spine_top -pin_names [::ports_matching $block {tdm_*}]
set_io_pin_constraint -region right:$spine_bottom-$spine_top -pin_names [::ports_matching $block {egr_*}]
set_io_pin_constraint -region top:[expr {$middle - $spread}]-[expr {$middle + $spread}] \
  -pin_names [::ports_matching $block {ahb_*}]
set_io_pin_constraint -region bottom:[expr {$middle - $spread}]-[expr {$middle + $spread}] \
  -pin_names [::ports_matching $block {jtag_* scan_* test_mode}]
set_io_pin_constraint -region bottom:$margin-[expr {$margin + 100}] -pin_names {core_clk core_rst_n}
