set database $::env(PRX_VIEW_ODB)
set netlist $::env(PRX_VIEW_NETLIST)
set spef $::env(PRX_VIEW_SPEF)

# LIBRARIES
# The estimate needs one corner's views to size the pins' loads. The wire
# resistance and capacitance per micron are the same at every corner.
foreach lib $::env(PRX_VIEW_LIBS) {
  read_liberty $lib
}
read_db $database
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# VIEWS
# A routed database is extracted with the kit's rules. A placed one gets
# placement parasitics, so timing on it is an estimate.
write_verilog $netlist
if {$::env(PRX_VIEW_ROUTED)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef
} else {
  estimate_parasitics -placement -spef_file $spef
}
puts "views written from $database"
