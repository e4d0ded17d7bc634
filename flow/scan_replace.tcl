# SCAN FLOPS
# Every flop of a clock that has chains becomes its scan twin, under the same
# name and with the same connections. The test enable goes to scan_en now and
# the scan data pins stay open until the chains are stitched by location
# after global placement. This runs before the power grid, since the tool's
# own scan_replace is reported to crash on this kit once the grid exists.
source $::env(PRX_ROOT)/flow/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chains [::scan_chains_by_clock]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set replaced 0
set kept {}
foreach inst $flops {
  if {![dict exists $chains [::scan_clock_port $inst]]} {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  regsub {^sg13g2_} [[$inst getMaster] getName] sg13g2_s twin_name
  set twin [$db findMaster $twin_name]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr replaced
}

puts "Scan replacement: $replaced flops swapped, [llength $kept] left plain on clocks without chains"
foreach name $kept {
  puts "  plain flop $name"
}
