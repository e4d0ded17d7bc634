source $::env(PRX_ROOT)/flow/scan_replace.tcl
source $::env(PRX_ROOT)/flow/macro_common.tcl

# PARTITIONS
# The north row stands at R0 and MY and the south row at MX and R180, so that
# every partition's pin group faces the spine between the rows.
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [ord::microns_to_dbu $::env(PRX_MARGIN)]
set channel [ord::microns_to_dbu $::env(PRX_CHANNEL)]
set part [::find_macro $block u_part0]
set part_width [[$part getMaster] getWidth]
set part_height [[$part getMaster] getHeight]
set west [expr {[$die xMin] + $margin}]
set east [expr {$west + $part_width + $channel}]
set south [expr {[$die yMin] + $margin}]
set north [expr {[$die yMax] - $margin - $part_height}]

::place_macro_at [::find_macro $block u_part0] $west $north R0
::place_macro_at [::find_macro $block u_part1] $east $north MY
::place_macro_at [::find_macro $block u_part2] $west $south MX
::place_macro_at [::find_macro $block u_part3] $east $south R180

# RING SRAMS
# The two egress rings stand side by side at the spine's east end, upright so
# that Metal5 straps cross their supply stripes. They stand a halo below the
# north row with their pins facing south, over the band that the spine keeps
# for their read registers.
set ring0 [::find_macro $block u_egress_ring/u_ring0/*]
set ring1 [::find_macro $block u_egress_ring/u_ring1/*]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
set ring_width [[$ring1 getMaster] getWidth]
set ring_y [expr {$north - $halo - [[$ring1 getMaster] getHeight]}]
set ring1_x [expr {$east + $part_width - $ring_width}]
::place_macro_at $ring1 $ring1_x $ring_y R0
::place_macro_at $ring0 [expr {$ring1_x - 2 * $halo - [[$ring0 getMaster] getWidth]}] $ring_y R0

# KEEP-OUTS
# The rings get the usual hard halo. The channel between the two partitions
# of a row takes a soft blockage, so it keeps room for the wires that cross it.
::add_halos $block [list $ring0 $ring1] $halo
set partitions [lmap name {u_part0 u_part1 u_part2 u_part3} {::find_macro $block $name}]
set channels [::add_channel_blockages $block $partitions 0 [ord::microns_to_dbu 100]]
puts "Top keep-outs: 2 ring halos, $channels channel blockages"

# The margins beside the partitions take soft blockages too. In run 013 the
# global placer pulled the AHB slave's port registers into the north margin,
# 1,050 um from the spine, where their gated clock's buffer stayed behind in
# the spine (542 ps clock-pin slew) and hold buffers later found no legal site.
# Port registers now sit where each port group's channel meets the spine, and
# repair buffers may still use the margins.
set die_east [$die xMax]
set die_north [$die yMax]
set margins 0
foreach {x0 y0 x1 y1} [list \
  [$die xMin] [expr {$north + $part_height}] $die_east $die_north \
  [$die xMin] [$die yMin] $die_east $south \
  [$die xMin] $south $west [expr {$south + $part_height}] \
  [$die xMin] $north $west [expr {$north + $part_height}] \
  [expr {$east + $part_width}] $south $die_east [expr {$south + $part_height}] \
  [expr {$east + $part_width}] $north $die_east [expr {$north + $part_height}]] {
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
  incr margins
}
puts "Top keep-outs: $margins margin blockages"
