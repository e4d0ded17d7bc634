source $::env(PRX_ROOT)/flow/scan_replace.tcl
source $::env(PRX_ROOT)/flow/macro_common.tcl

# MACROS
# The coefficient banks stand on the west and east edges, turned so that their
# pin edges face each other across the lanes with bit 0 at the same height.
# The delay-line store and the state store stand on the north edge with their
# pins facing south. Every macro is flush with the core edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set bank0 [::find_macro $block u_coef0/*]
set bank1 [::find_macro $block u_coef1/*]
set delay_line [::find_macro $block u_dline/*]
set state [::find_macro $block u_state/*]
set bank_width [[$bank0 getMaster] getHeight]
set north_y [expr {[$core yMax] - [[$delay_line getMaster] getHeight]}]

::place_macro_at $bank0 [$core xMin] [$core yMin] R90
::place_macro_at $bank1 [expr {[$core xMax] - $bank_width}] [$core yMin] MXR90
::place_macro_at $delay_line [$core xMin] $north_y R0
::place_macro_at $state [expr {[$core xMax] - [[$state getMaster] getWidth]}] $north_y R0

# KEEP-OUTS
# A hard halo round each macro keeps cells off its pins and edges. Where two
# macros face each other across a narrow channel, a soft blockage keeps the
# global placer from filling it, which would choke its mouths for the router;
# repair buffers may still go there.
set macros [list $bank0 $bank1 $delay_line $state]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
::add_halos $block $macros $halo
set channels [::add_channel_blockages $block $macros $halo [ord::microns_to_dbu 100]]
puts "Macro keep-outs: [llength $macros] halos, $channels channel blockages"
