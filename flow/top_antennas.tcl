# PARTITION EDGE DIODES
# The partition's abstract has no antenna values, so check_antennas cannot
# see the gates that hang on a net across its edge. An sg13g2_antennanp goes
# beside each of the partition's inputs, just outside its edge, and beside
# each gate that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc ::add_diode {master net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master edge_diode_[incr ::edge_diodes]]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set ::edge_diodes 0
set gap [ord::microns_to_dbu 4]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "prx_part"} {
    continue
  }
  set edge [$inst getBBox]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$term getMTerm] getIoType] eq "INPUT"} {
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[$box yMin] - [$edge yMin] < [$edge yMax] - [$box yMax] ? [$edge yMin] - $gap : [$edge yMax] + $gap}]
      ::add_diode $diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && ![[$cell getMaster] isBlock]} {
          set box [$cell getBBox]
          ::add_diode $diode $net [expr {[$box xMax] + $gap / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
}
puts "Partition edge diodes: $::edge_diodes"
global_connect
detailed_placement

# LAYER ADJUSTMENTS
# The floorplan stores the adjustments in the database, so the top's own
# (PRX_LAYER_ADJUSTMENTS) are set again here.
source $::env(FASTROUTE_TCL)
