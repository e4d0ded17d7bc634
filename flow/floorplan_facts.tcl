# DESIGN
# PRX_FACTS_EDIT, when set, names a script that breaks the design first, for
# the check's own bad case.
source $::env(PRX_ROOT)/flow/scan_common.tcl
read_db $::env(PRX_FACTS_DB)
if {[info exists ::env(PRX_FACTS_EDIT)] && $::env(PRX_FACTS_EDIT) ne ""} {
  source $::env(PRX_FACTS_EDIT)
}
set block [ord::get_db_block]

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_list {items} {
  return "\[[join $items ,]\]"
}
proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "[json_string $key]:$value"
  }
  return "\{[join $fields ,]\}"
}
proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
proc box_json {box} {
  return [json_list [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
}
proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# The port or instance pin that drives the net through buffers and delay
# cells only.
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [::scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return "port:[$driver getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
      return "pin:[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# OUTLINE AND SETTINGS KEPT IN THE DATABASE
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set top_signal_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]

# MACROS AND THEIR SUPPLY PINS
# A pin shape counts as reached when a via of its net lands on it.
proc placed_box {inst geometry} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set corners {}
  foreach {x y} [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] {
    switch [$inst getOrient] {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr {$height - $y}] $x }
      R180 { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
      R270 { lappend corners $y [expr {$width - $x}] }
      MX { lappend corners $x [expr {$height - $y}] }
      MY { lappend corners [expr {$width - $x}] $y }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
    }
  }
  lassign $corners x0 y0 x1 y1
  set box [$inst getBBox]
  return [list [expr {min($x0, $x1) + [$box xMin]}] [expr {min($y0, $y1) + [$box yMin]}] \
    [expr {max($x0, $x1) + [$box xMin]}] [expr {max($y0, $y1) + [$box yMin]}]]
}

set vias {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict lappend vias $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set macros {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend macro_boxes [$inst getBBox]
  }
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    set shapes 0
    set reached 0
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        incr shapes
        lassign [placed_box $inst $geometry] x0 y0 x1 y1
        if {$net eq "NULL" || ![dict exists $vias [$net getName]]} {
          continue
        }
        foreach via [dict get $vias [$net getName]] {
          lassign $via vx0 vy0 vx1 vy1
          if {$vx1 > $x0 && $vx0 < $x1 && $vy1 > $y0 && $vy0 < $y1} {
            incr reached
            break
          }
        }
      }
    }
    lappend supplies [json_object [list pin [json_string [$mterm getName]] \
      net [json_string [expr {$net eq "NULL" ? "" : [$net getName]}]] shapes $shapes reached $reached]]
  }
  lappend macros [json_object [list name [json_string [$inst getName]] master [json_string [$master getName]] \
    orient [json_string [$inst getOrient]] status [json_string [$inst getPlacementStatus]] \
    box [box_json [$inst getBBox]] supplies [json_list $supplies]]]
}

# STANDARD CELLS
# An intruder is a cell inside an SRAM's halo.
set cells 0
set cell_area 0
set unplaced 0
set intruders {}
set halo [ord::microns_to_dbu [lindex $::env(PRX_HALO) 0]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
        [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      lappend intruders [json_string [$inst getName]]
      break
    }
  }
}

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [json_object [list soft [expr {[$blockage isSoft] ? "true" : "false"}] \
    box [box_json [$blockage getBBox]]]]
}

# PORTS
set ports {}
foreach bterm [$block getBTerms] {
  set boxes {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [box_json $box]
      lappend layers [json_string [[$box getTechLayer] getName]]
    }
  }
  lappend ports [json_object [list name [json_string [$bterm getName]] \
    type [json_string [[$bterm getNet] getSigType]] direction [json_string [$bterm getIoType]] \
    source [json_string [expr {[$bterm getIoType] eq "OUTPUT" ? [source_of [$bterm getNet]] : ""}]] \
    layers [json_list [lsort -unique $layers]] boxes [json_list $boxes]]]
}

set supply_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
          lappend layers [json_string [[$box getTechLayer] getName]]
        }
      }
    }
  }
  lappend supply_layers $name [json_list [lsort -unique $layers]]
}

# FLOPS AND SCAN
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s?dfrbpq?_[12]$} $master]} {
    continue
  }
  set pairs [list name [json_string [$inst getName]] master [json_string $master] \
    clock [json_string [::scan_clock_port $inst]] q [json_string [net_name [$inst findITerm Q]]] \
    d [json_string [net_name [$inst findITerm D]]]]
  if {[string match sg13g2_sdfrbp* $master]} {
    lappend pairs scd [json_string [source_of [[$inst findITerm SCD] getNet]]] \
      sce [json_string [source_of [[$inst findITerm SCE] getNet]]]
  }
  lappend flops [json_object $pairs]
}

set out [open $::env(PRX_FACTS_OUT) w]
puts $out [json_object [list \
  die [box_json $die] core [box_json $core] top_signal_layer [json_string $top_signal_layer] \
  cells $cells cell_area_um2 [format %.1f [expr {$cell_area / 1e6}]] unplaced $unplaced \
  halo_intruders [json_list $intruders] macros [json_list $macros] blockages [json_list $blockages] \
  ports [json_list $ports] supply_layers [json_object $supply_layers] flops [json_list $flops]]]
close $out
