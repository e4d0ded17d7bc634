# SUPPLY NETS
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails meet the TopMetal1 straps through via stacks. TopMetal1 runs
# north to south and is the partition's supply pin. Each net repeats every
# 30.24 um on both strap layers, which puts a strap of each net across the
# 38.8 um band of VDD stripes at an SRAM's pin edge however it is turned.
# Metal5 runs parallel to the rails, so its straps lie between two rails and
# stay under 1.4 um wide: a strap over a rail blocks that rail's via stack,
# and a wider one would need two cuts in every via.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 30.24 -offset 1.29 -spacing 2.58
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 30.24 -offset 7.56 -spacing 12.92
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# UPRIGHT SRAMS
# The delay-line store and the state store keep their Metal4 supply stripes
# north to south, so the Metal5 straps cross them.
set block [ord::get_db_block]
set upright {}
set turned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] in {R0 MX MY R180}} {
    lappend upright "^[string map {. \\.} [$inst getName]]\$"
  } else {
    lappend turned "^[string map {. \\.} [$inst getName]]\$"
  }
}
define_pdn_grid -name sram_upright -macro -instances $upright -grid_over_boundary
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}

# TURNED BANKS
# Turned, the banks' Metal4 stripes run east to west beside Metal5, so Metal5
# is kept off them and TopMetal1 reaches the stripes through via stacks.
define_pdn_grid -name sram_turned -macro -instances $turned -grid_over_boundary -obstructions Metal5
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
