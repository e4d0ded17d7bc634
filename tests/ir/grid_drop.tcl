set level $::env(PRX_IR_LEVEL)
set out $::env(PRX_IR_OUT)

# DESIGN
foreach lib $::env(PRX_IR_LIBS) {
  read_liberty $lib
}
read_db $::env(PRX_IR_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc $::env(PRX_ROOT)/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# POWER
# Every net but the clocks switches at the given share of the cycles. This
# stands in for the power-virus workload's activity, so the drop is an
# estimate. Each partition instance draws the power of the partition's own
# session.
set activity $::env(PRX_IR_ACTIVITY)
set_power_activity -global -activity $activity -duty 0.5
set_power_activity -input -activity $activity -duty 0.5
set block [ord::get_db_block]
if {$level eq "prx_top"} {
  foreach instance {u_part0 u_part1 u_part2 u_part3} {
    set_pdnsim_inst_power -inst $instance -power $::env(PRX_IR_PART_WATTS)
  }
}
report_power > $out/power.rpt
set total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_part* [$inst getName]]} {
    set total [expr {$total + $::env(PRX_IR_PART_WATTS)}]
  }
}
set power [open $out/power.txt w]
puts $power "level_watts [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] + $total}]"
puts $power "partition_watts [expr {$total}]"
close $power

# SOURCES
# The top is fed at its feed points only, each a small pin on the TopMetal2
# strap that passes through it. The flow leaves a pin on every TopMetal2
# strap, which would feed the grid all along its edges, so those pins are
# removed first. A partition is fed over its own TopMetal1 pins.
proc add_sources {block net_name points} {
  set tech [[ord::get_db] getTech]
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_feed]
    $port setIoType INOUT
    $port setSigType [$net getSigType]
  }
  set half [ord::microns_to_dbu 2.0]
  foreach point $points {
    lassign $point layer x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $pin setPlacementStatus FIRM
  }
}

if {$level eq "prx_top"} {
  set points {}
  set file [open $::env(PRX_IR_SOURCES)]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [llength $line] != 5} {
      continue
    }
    lassign $line net_name edge layer x y
    dict lappend points $net_name [list $layer $x $y]
  }
  close $file
  foreach net_name {VDD VSS} {
    if {![dict exists $points $net_name]} {
      error "no feed point of $net_name in $::env(PRX_IR_SOURCES)"
    }
    add_sources $block $net_name [dict get $points $net_name]
  }
}

# DROP
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
}
puts "drop analysed for $level"
