# DRIVERS AFTER THE REPAIR
# The routed top keeps a few misses that the resizer leaves: SRAM address
# pins and long port wires behind drive-1 buffers that it inserted itself,
# weak clock pads, and clock pads in front of more registers than the kit's
# fanout limit of 8. This step runs inside the top's ECO round, after the resizer.
proc ::stronger_master {master} {
  return [dict get {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8} $master]
}

# SLEW AND CAPACITANCE
# Every pin that the slow corner still finds over its slew or capacitance
# limit has its net's driver made one size stronger if it is a buffer, and
# otherwise gets a buffer of drive 8 at the driver's pin. The resizer's own
# buffers on these nets came out at drive 1, sized without parasitics for
# the new wires.
sta::with_output_to_variable checks {
  report_check_types -max_slew -max_capacitance -violators -corner slow
}
set drivers [dict create]
foreach line [split $checks "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne ""} {
      dict set drivers [get_full_name $driver] 1
    }
  }
}
set strengthened 0
set inserted 0
foreach name [dict keys $drivers] {
  set driver [get_pins $name]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    replace_cell $cell [::stronger_master $master]
    incr strengthened
  } elseif {$master ne "sg13g2_buf_8" && $master ne "sg13g2_buf_16"} {
    set net [get_nets -of_objects $driver]
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set label [regsub -all {[^A-Za-z0-9_]} [get_full_name $net] _]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins -of_objects $net -filter "direction == input"] \
      -location $location -buffer_name eco_$label -net_name eco_net_$label
    incr inserted
  }
}

# CLOCK PIN SLEW
# Sign-off holds register clock pins to 0.15 ns at the typical corner. The
# leaf pads of the routed repair are drive-2 buffers, and where a leaf's
# registers lie apart one of them took 206 fF and 0.44 ns. A buffer in
# front of a clock pin over 0.15 ns at the slow corner is made one size
# stronger.
set clock_drivers [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 0.15} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver ne ""} {
    dict lappend clock_drivers [get_full_name [get_cells -of_objects $driver]] $pin
  }
}

# Pads that this round's balance step has just inserted have no parasitics
# yet, so their wires are judged by the spread of their registers. A clock
# buffer whose loads span more than 100 um takes drive 4, and more than
# 300 um drive 8. In the third round 20 registers behind new drive-2 pads
# came out at up to 309 ps.
set block [ord::get_db_block]
set spread_sized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set box [$net getTermBBox]
  set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
  set wanted $master
  if {$span > 300} {
    set wanted sg13g2_buf_8
  } elseif {$span > 100 && $master ne "sg13g2_buf_4"} {
    set wanted sg13g2_buf_4
  }
  if {$wanted ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $wanted]
    incr spread_sized
  }
}

# A drive-8 driver becomes drive 16. Behind a drive-16 driver the slow pins
# get a drive-8 buffer of their own at their centre: in the test of the
# closure run a drive-16 TAP clock buffer left two registers at 160 ps at
# the typical corner, and the round could make it no stronger.
set near_buffers 0
dict for {name pins} $clock_drivers {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    replace_cell $cell [::stronger_master $master]
    incr strengthened
  } elseif {$master eq "sg13g2_buf_8"} {
    replace_cell $cell sg13g2_buf_16
    incr strengthened
  } elseif {$master eq "sg13g2_buf_16"} {
    set x 0
    set y 0
    # A partition's clock pin counts at the pin itself, since the
    # instance's location is its far corner: in run 021 a buffer for
    # u_part1's pin stood 1.1 mm away and made that partition 0.7 ns late.
    foreach pin $pins {
      set term [sta::sta_to_db_pin $pin]
      if {[[[$term getInst] getMaster] isBlock]} {
        set box [$term getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [[$term getInst] getLocation] pin_x pin_y
      }
      incr x $pin_x
      incr y $pin_y
    }
    set count [llength $pins]
    incr near_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
      -buffer_name clkeco_near_[regsub -all {[^A-Za-z0-9_]} $name _] -net_name clkeco_near_net_[regsub -all {[^A-Za-z0-9_]} $name _]
  }
}
puts "eco drivers: $near_buffers clock buffers put beside slow clock pins behind drive-16 drivers"

# SRAM CLOCK PINS
# Both clock pins of a ring SRAM carry core_clk, but the balance step pads
# each pin on its own. In run 014 ring SRAM 0's A_BIST_CLK stayed on the
# leaf net 0.4 ns ahead of its A_CLK and its read registers. A_BIST_CLK joins
# A_CLK's net again, as after the tree, and a buffer left without loads goes.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm A_CLK] getNet]
  set bist_term [$inst findITerm A_BIST_CLK]
  set bist [$bist_term getNet]
  if {$clock eq "NULL" || $bist eq "NULL" || [$clock getName] eq [$bist getName]} {
    continue
  }
  $bist_term disconnect
  $bist_term connect $clock
  incr joined
  set net $bist
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
puts "eco drivers: $joined SRAM BIST clock pins joined to their A_CLK nets"

# CLOCK FANOUT AND SPREAD
# A clock buffer with more than eight loads, or a leaf buffer whose registers
# lie over 400 um apart in x, gets a twin driven from the same net. The loads are cut in x order,
# at the middle for fanout and at the widest gap for spread, and the twin
# takes the part farther from the buffer and stands at its centre. After
# round 4 the last slow clock pin sat 500 um west of its drive-8 pad, whose
# five egress port registers spanned 830 um.
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lmap term [$net getITerms] {if {$term eq $output} continue; set term}]
  set count [llength $loads]
  if {$count < 2} {
    continue
  }
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $loads]
  set xs [lmap term $loads {lindex [[$term getInst] getLocation] 0}]
  if {$count > 8} {
    set cut [expr {$count / 2}]
  } elseif {[ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0]}]] > 400
            && [llength [lsearch -all -not -glob [lmap term $loads {[[$term getInst] getMaster] getName}] *dfrbp*]] == 0} {
    set cut 1
    for {set i 2} {$i < $count} {incr i} {
      if {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]] > [lindex $xs $cut] - [lindex $xs [expr {$cut - 1}]]} {
        set cut $i
      }
    }
  } else {
    continue
  }
  set west [lrange $loads 0 [expr {$cut - 1}]]
  set east [lrange $loads $cut end]
  set own_x [lindex [$inst getLocation] 0]
  set west_x [expr {([lindex $xs 0] + [lindex $xs [expr {$cut - 1}]]) / 2}]
  set east_x [expr {([lindex $xs $cut] + [lindex $xs end]) / 2}]
  set moved [expr {abs($west_x - $own_x) > abs($east_x - $own_x) ? $west : $east}]
  set twin [odb::dbInst_create $block $master [$inst getName]_twin]
  set x 0
  set y 0
  foreach term $moved {
    lassign [[$term getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block [$net getName]_twin]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  foreach term $moved {
    $term disconnect
    $term connect $twin_net
  }
  incr split
}
puts "eco drivers: $strengthened strengthened, $spread_sized clock buffers sized by spread, $inserted buffers inserted, $split clock buffers split"

# SETUP MARGIN
# The packer's 256 clock-gate enables behind plen_change missed by 0.07 ns
# in sign-off's extraction in two rounds running, after each round's own
# repair had met them in the flow's estimate of the new wires. Setup is
# repaired here to 0.1 ns, ahead of the round's hold repair.
repair_timing -setup -setup_margin 0.1
