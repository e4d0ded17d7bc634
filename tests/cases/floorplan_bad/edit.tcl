# A placed partition broken in each way the floorplan check must catch.
set block [ord::get_db_block]

# Bank 1 stands upright, so its pins no longer face bank 0.
foreach inst [$block getInsts] {
  if {[string match u_coef1/* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# One codeword pin moves to the north edge.
set die [$block getDieArea]
set pin [$block findBTerm cw_valid]
foreach bpin [$pin getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $bpin
}
set moved [odb::dbBPin_create $pin]
odb::dbBox_create $moved $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
$moved setPlacementStatus PLACED

# The fifth flop of chain 0 takes its scan data from scan_en.
set chains [open $::env(PRX_FACTS_CHAINS)]
while {[gets $chains line] >= 0} {
  if {[regexp {^0 4 \S+ (.+)$} $line -> name]} {
    [[$block findInst $name] findITerm SCD] connect [[$block findBTerm scan_en] getNet]
  }
}
close $chains

# A buffer sits against bank 0's pin edge, inside its halo.
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set bank [[$block findInst u_coef0/g_wide.u_macro] getBBox]
    $inst setLocation [expr {[$bank xMax] + 960}] [expr {[$bank yMin] + 37800}]
    break
  }
}
