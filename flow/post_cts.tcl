# TIMING REPAIR AFTER THE TREE
# Port budgets count from the built tree's mean arrival, so the constraints
# are read again with the tree in place, and timing is repaired only then.
# The flow's copy of the constraints is gone by this stage, so the path comes
# from PRX_SDC.
set ::clock_tree_built 1
read_sdc $::env(PRX_SDC)
estimate_parasitics -placement

# SRAM BIST CLOCKS
# A_CLK and A_BIST_CLK of each SRAM both carry core_clk (the SRAM wrappers
# tie them to one clock), but the tree builder clusters them as separate
# sinks. In run 015 coefficient bank 0's A_BIST_CLK stayed on another leaf
# net, 0.158 ns ahead of its readers in each partition, since the balance
# pads only the pins that share a net. A_BIST_CLK joins A_CLK's net before
# the balance, so that both are padded together.
set block [ord::get_db_block]
set bist_joined 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  set inst [$block findInst [get_full_name $macro]]
  set clock_net [[$inst findITerm A_CLK] getNet]
  set bist [$inst findITerm A_BIST_CLK]
  if {[$bist getNet] ne $clock_net} {
    set old_net [$bist getNet]
    $bist disconnect
    $bist connect $clock_net
    incr bist_joined
    puts "bist clock: [get_full_name $macro]/A_BIST_CLK moved from [$old_net getName] to [$clock_net getName]"
    # A tree buffer left without loads goes, with its net.
    set net $old_net
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      puts "bist clock: [$driver getName] removed, no loads left"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
  }
}
puts "bist clock: $bist_joined SRAM BIST clock pins joined to their A_CLK nets"
estimate_parasitics -placement

# CLOCK BALANCE
if {[info exists ::env(PRX_CLOCK_TAPS)]} {
  source $::env(PRX_ROOT)/flow/top_clock_pad.tcl
}
if {[info exists ::env(PRX_CLOCK_SPREAD)]} {
  source $::env(PRX_ROOT)/flow/clock_balance.tcl
  read_sdc $::env(PRX_SDC)
  estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
