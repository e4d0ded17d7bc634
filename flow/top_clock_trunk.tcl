# CORE CLOCK TRUNK
# core_clk runs from its port in the southwest corner north through the west
# margin to the middle of the spine, and east along the spine. Each group of
# sinks hangs on a tap of its own off the trunk: the two partitions of the
# west column, the two of the east column, and the top's registers, gates and
# ring SRAMs in bands along the spine. The tree builder then works only below
# the taps, and the taps are padded after it (flow/top_clock_pad.tcl).
source $::env(PRX_ROOT)/flow/macro_common.tcl
set block [ord::get_db_block]
set trunk_cell [[ord::get_db] findMaster sg13g2_buf_16]
set tap_cell [[ord::get_db] findMaster sg13g2_buf_8]
set step [ord::microns_to_dbu $::env(PRX_TRUNK_STEP)]
set clock_net [$block findNet core_clk]
set core [$block getCoreArea]
set spine_y [expr {([[[::find_macro $block u_part2] getBBox] yMax] + [[[::find_macro $block u_part0] getBBox] yMin]) / 2}]
set margin_x [expr {([$core xMin] + [[[::find_macro $block u_part2] getBBox] xMin]) / 2}]

proc ::iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point the given distance outside a block's pin, across the block edge
# that the pin lies on
proc ::outside_pin {iterm distance} {
  lassign [::iterm_center $iterm] x y
  set box [[$iterm getInst] getBBox]
  set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $distance}] $y] \
                  [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $distance}] $y] \
                  [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $distance}]] \
                  [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $distance}]]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

# A buffer at x y driven by the input net, with a new output net
proc ::clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# SINK GROUPS
set port [$clock_net getBTerms]
lassign [::iterm_center [lindex [$port getBPins] 0]] port_x port_y
set groups [dict create]
set band_count $::env(PRX_TRUNK_BANDS)
set left [[[::find_macro $block u_part0] getBBox] xMin]
set right [[[::find_macro $block u_part1] getBBox] xMax]
set band_width [expr {($right - $left) / $band_count}]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "prx_part"} {
    set column [expr {[string match *1 [$inst getName]] || [string match *3 [$inst getName]] ? "east" : "west"}]
    dict lappend groups part_$column $iterm
  } else {
    lassign [::iterm_center $iterm] x y
    set band [expr {max(0, min($band_count - 1, ($x - $left) / $band_width))}]
    dict lappend groups band_$band $iterm
  }
}

# Each tap stands on the spine's axis at its sinks' mean x.
set taps {}
dict for {group iterms} $groups {
  set sum 0
  foreach iterm $iterms {
    incr sum [lindex [::iterm_center $iterm] 0]
  }
  lappend taps [list [expr {$sum / [llength $iterms]}] $group]
}
set taps [lsort -integer -index 0 $taps]

# TRUNK
# Buffers every PRX_TRUNK_STEP along the path, and one at each tap's place.
set count 0
set net $clock_net
set x $port_x
set y [expr {$port_y + [ord::microns_to_dbu 10]}]
set net [::clock_buffer clktrunk_[incr count] $trunk_cell $x $y $net]
for {set x [expr {$x - $step}]} {$x > $margin_x} {set x [expr {$x - $step}]} {
  set net [::clock_buffer clktrunk_[incr count] $trunk_cell $x $y $net]
}
set x $margin_x
for {set y [expr {$y + $step}]} {$y < $spine_y} {set y [expr {$y + $step}]} {
  set net [::clock_buffer clktrunk_[incr count] $trunk_cell $x $y $net]
}
set y $spine_y
set net [::clock_buffer clktrunk_[incr count] $trunk_cell $x $y $net]
set tap_nets {}
foreach tap $taps {
  lassign $tap tap_x group
  for {} {$x + $step < $tap_x} {} {
    set x [expr {$x + $step}]
    set net [::clock_buffer clktrunk_[incr count] $trunk_cell $x $y $net]
  }
  set tap_net [::clock_buffer clktap_$group $tap_cell $tap_x $y $net]
  foreach iterm [dict get $groups $group] {
    $iterm disconnect
    if {[string match part_* $group]} {
      # A partition's clock pin carries its inner root net, two drive-16
      # buffers and 144 fF, and the partition was built and its views
      # written with a strong driver right at the pin (0.24 ns of slew). In
      # run 014 one pad drove both partitions of a column over the channel,
      # and the pins saw 0.34 to 0.53 ns, which slowed the partition's root
      # buffer against its SRAM branch. Each pin gets its own drive-16
      # buffer just outside it.
      lassign [::outside_pin $iterm [ord::microns_to_dbu 8]] pin_x pin_y
      set pin_net [::clock_buffer clkpin_[[$iterm getInst] getName] $trunk_cell $pin_x $pin_y $tap_net]
      $iterm connect $pin_net
    } else {
      $iterm connect $tap_net
    }
  }
  lappend tap_nets [$tap_net getName]
  puts [format "Trunk tap %s at x %.1f um, %d sinks" $group [ord::dbu_to_microns $tap_x] [llength [dict get $groups $group]]]
}
puts "Trunk: $count buffers"

# TREES BELOW THE TAPS
# With a list of nets the builder leaves the trunk alone, but it then builds
# only what is listed: the register taps, every other clock's root and every
# gated net with more than PRX_GATE_SINKS registers. The builder splits the
# names at spaces itself, so they go as one string, escapes and all.
set tree_nets [lmap name $tap_nets {if {[string match *part_* $name]} continue; set name}]
foreach port_name {ahb_hclk tdm_clk jtag_tck} {
  lappend tree_nets $port_name
}

# The builder gave each of the packer's 256 five-register gated nets a root
# and leaf buffers of its largest size, 768 in all in run 013, added after
# placement into the spine's densest part. A gate drives a few registers
# itself within the clock-pin slew limit, so those nets get no tree.
set gated_direct 0
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    if {[llength [$gated getITerms]] - 1 <= $::env(PRX_GATE_SINKS)} {
      incr gated_direct
    } else {
      lappend tree_nets [$gated getName]
    }
  }
}
puts "Gated nets driven by their gate alone: $gated_direct"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $tree_nets " "]]
global_connect
