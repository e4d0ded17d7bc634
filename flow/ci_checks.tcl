# PLACED PARTITION CHECKS FOR CI
# One session for each mode, since the constraints of one mode cannot be
# cleared for the next: PRX_MODE names it. ci_place.sh also fails on the
# read's warnings for a constraint that matches nothing. Macros and supplies
# do not depend on the mode and are checked in the func session.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set mode $::env(PRX_MODE)
read_sdc $::env(PRX_ROOT)/constraints/$::env(DESIGN_NAME).$mode.sdc
set failures {}

# TIMING COVERAGE
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
  lappend failures "unconstrained endpoints, unclocked registers or loops in mode $mode"
}

if {$mode eq "func"} {
  # MACROS
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    if {[string match *R90 [$inst getOrient]] && ![$master getSymmetryR90]} {
      lappend failures "macro $name is turned, which its LEF does not allow"
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      set boxa [$a getBBox]
      set boxb [$b getBBox]
      if {[$boxa xMax] > [$boxb xMin] && [$boxb xMax] > [$boxa xMin] && [$boxa yMax] > [$boxb yMin] && [$boxb yMax] > [$boxa yMin]} {
        lappend failures "macros [$a getName] and [$b getName] overlap"
      }
    }
  }
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }

  # SUPPLIES
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 5} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    lappend failures "$open supply pins on no supply net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }
}

foreach failure $failures {
  puts "CI FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 940 "[llength $failures] placed-design checks failed in mode $mode."
}
puts "CI PASS placed prx_part in mode $mode"
