# SUPPLY NETS
# The SRAMs' array supply and the partitions' supply pins join the core nets.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 runs east to west across the whole die and drops onto the
# partitions' TopMetal1 pins. It is the only east-west supply layer, and
# north-south transport outside the partitions rides on the TopMetal1 straps
# of the margins, the channel and the spine, so both are wide. The 7 um offset
# puts a TopMetal2 strap of each net across the gap between the margins'
# TopMetal1 stubs and the partitions' pins at one edge of the die or the
# other: at 8.5 um the south VDD strap missed the stubs by 1 um and the south
# margin hung on its Metal1 rails (21 mV at 0.2 activity).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 8 -pitch 30.24 -offset 7.56 -spacing 7.12
add_pdn_stripe -grid core -layer TopMetal2 -width 17 -pitch 50.4 -offset 7.0 -spacing 8.2

# Four cuts a row keep the via stacks under the wide straps no wider than under
# 2.2 um straps, so they block no more routing in the spine.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
define_pdn_grid -name partitions -macro -cells prx_part
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# RING SRAMS
# Metal5 straps cross the rings' upright Metal4 supply stripes and rise to
# TopMetal1. At 30.24 um a pair puts a strap of each net across the 38.8 um
# band of VDD stripes at the pin edge.
set rings {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "prx_part"} {
    lappend rings "^[string map {. \\.} [$inst getName]]\$"
  }
}
define_pdn_grid -name rings -macro -instances $rings -grid_over_boundary
add_pdn_stripe -grid rings -layer Metal5 -width 1.2 -pitch 30.24 -offset 1.29 -spacing 2.58
add_pdn_connect -grid rings -layers {Metal4 Metal5}
add_pdn_connect -grid rings -layers {Metal5 TopMetal1}
