# CLOCK BALANCE
# The tree builder balances the clock gates' subtrees coarsely, and the
# register arrivals spread over half a nanosecond. Leaf nets that arrive early
# get buffers in front of their registers, one for each PRX_PAD_STEP that
# they are short, in rounds until every leaf lies within PRX_CLOCK_SPREAD of
# the latest register. An SRAM's clock pin is
# held within PRX_SRAM_LEAD of the registers that capture its read data: a
# macro that leads its latest reader by more gets a buffer, and otherwise the
# floor for its readers rises to the macro's arrival less that lead.
# Arrivals are the latest over the loaded corners.
source $::env(PRX_ROOT)/flow/clock_common.tcl

for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  if {[::balance_round] == 0} {
    break
  }
}
puts "clock balance: $::balance_count buffers"
detailed_placement
estimate_parasitics -placement
