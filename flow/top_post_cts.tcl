source $::env(PRX_ROOT)/flow/post_cts.tcl

# RING SRAM BIST CLOCKS
# The leaf padding delays a ring SRAM's A_CLK against its read registers but
# not its A_BIST_CLK, which stayed on the tap's net 0.6 ns earlier and set the
# flat skew and the SRAM's lead. Both pins carry core_clk, so A_BIST_CLK moves
# onto the net that drives A_CLK. flow/post_cts.tcl now joins them before the
# balance; this pass stays as a guard and reports any pin it still moves.
set block [ord::get_db_block]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  set inst [$block findInst [get_full_name $macro]]
  set clock_net [[$inst findITerm A_CLK] getNet]
  set bist [$inst findITerm A_BIST_CLK]
  if {[$bist getNet] ne $clock_net} {
    $bist disconnect
    $bist connect $clock_net
    puts "bist clock: [get_full_name $macro]/A_BIST_CLK moved to [$clock_net getName]"
  }
}
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
