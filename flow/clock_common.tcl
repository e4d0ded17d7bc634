# CLOCK BALANCE SETTINGS AND HELPERS
set ::balance_spread $::env(PRX_CLOCK_SPREAD)
set ::balance_lead $::env(PRX_SRAM_LEAD)
set ::balance_count 0
set ::balance_prefix [expr {[info exists ::env(PRX_PAD_PREFIX)] ? $::env(PRX_PAD_PREFIX) : "clkpad"}]

# A hardened block's clock pin counts with its mean inner latency, the middle
# of the clock tree arcs in its slow view.
set ::block_latency 0.0
if {[info exists ::env(PRX_BLOCK_VIEW)]} {
  set view [open $::env(PRX_BLOCK_VIEW)]
  set text [read $view]
  close $view
  set arcs [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
  set ::block_latency [expr {([lindex $arcs 1] + [lindex $arcs 3]) / 2.0}]
  puts [format "clock balance: block latency %.3f ns" $::block_latency]
}

proc ::is_block {pin} {
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

# A register behind a clock inverter sees the clock's rise as a fall at its
# pin, so the earlier of the two arrivals is the one from the rising edge.
proc ::sink_arrival {pin} {
  set time [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {[::is_block $pin] && ![::is_memory $pin]} {
    set time [expr {$time + $::block_latency}]
  }
  return $time
}

proc ::is_memory {pin} {
  return [string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Registers behind an SRAM's read data, through buffers only
proc ::read_clock_pins {driver depth} {
  set found {}
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || $depth == 0} {
    return $found
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {$clock_pin ne ""} {
      lappend found [get_full_name [lindex $clock_pin 0]]
    } elseif {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found {*}[::read_clock_pins $output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc ::pad_pins {pins name {buffers 1}} {
  set x 0
  set y 0
  foreach pin $pins {
    # A partition's pad stands at its clock pin, not at the middle of the
    # partition, so that its wire is short.
    if {[::is_block $pin] && ![::is_memory $pin]} {
      set box [[sta::sta_to_db_pin $pin] getBBox]
    } else {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    }
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $pins]
  set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  set cell [expr {$count > 8 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]

  # A partition's clock pin carries its whole inner root net.
  foreach pin $pins {
    if {[::is_block $pin] && ![::is_memory $pin]} {
      set cell sg13g2_buf_16
    }
  }
  for {set i 0} {$i < $buffers} {incr i} {
    incr ::balance_count
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name ${::balance_prefix}_${::balance_count}_$name -net_name ${::balance_prefix}_net_${::balance_count}_$name
  }
}

proc ::balance_round {} {
  set arrival [dict create]
  set memories {}
  set latest 0.0
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set time [::sink_arrival $pin]
    dict set arrival [get_full_name $pin] $time
    if {[::is_memory $pin]} {
      lappend memories $pin
    } elseif {$time > $latest} {
      set latest $time
    }
  }
  # The first round's latest register is kept as the goal, so that an
  # overshoot in one round does not raise the floor for the next.
  if {![info exists ::balance_latest]} {
    set ::balance_latest $latest
  }
  set latest $::balance_latest
  set floor [dict create]
  foreach name [dict keys $arrival] {
    dict set floor $name [expr {$latest - $::balance_spread}]
  }

  # SRAM clock pins against their readers. An SRAM that leads its latest
  # reader by more than the share gets a buffer; otherwise its readers' floor
  # rises to the SRAM's arrival less the share.
  set sram_pins [dict create]
  set sram_buffers [dict create]
  set reader_of [dict create]
  foreach pin $memories {
    set readers [lsort -unique [concat {*}[lmap output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {::read_clock_pins $output 8}]]]
    if {$readers eq ""} {
      continue
    }
    set name [get_full_name $pin]
    # The macro's other pins on the same net (A_BIST_CLK beside A_CLK) move
    # with it. all_registers gives A_CLK alone, and in run 014 each padded
    # SRAM left its A_BIST_CLK on the leaf net, up to 0.4 ns early.
    set net [get_full_name [get_nets -of_objects $pin]]
    set together {}
    foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      set other_net [get_nets -quiet -of_objects $other]
      if {$other_net ne "" && [get_full_name $other_net] eq $net} {
        lappend together $other
      }
    }
    dict set sram_pins $name $together
    foreach reader $readers {
      dict lappend reader_of $reader $name
    }
    set sram [dict get $arrival $name]
    set last [tcl::mathfunc::max {*}[lmap reader $readers {dict get $arrival $reader}]]
    if {$last - $sram > $::balance_lead} {
      dict set sram_buffers $name 1
    } else {
      foreach reader $readers {
        set wanted [expr {$sram - $::balance_lead}]
        if {$wanted > [dict get $floor $reader]} {
          dict set floor $reader $wanted
        }
      }
    }
  }

  # Early leaf nets
  set padded 0
  set leaves [dict create]
  foreach name [dict keys $arrival] {
    set pin [get_pins $name]
    if {[::is_memory $pin]} {
      continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $name
  }
  # A leaf that is short by several buffers' delay gets them in one round.
  # A leaf of an SRAM's readers has no ceiling of its own, so the SRAM gets
  # as many buffers as it takes to stay within the share of the padded leaf:
  # in run 021 the routed repair rounds padded coefficient bank 1's read
  # registers twice and left the bank 0.176 ns ahead of them.
  dict for {net names} $leaves {
    set short 1e9
    set leaf_last 0.0
    foreach name $names {
      set short [expr {min($short, [dict get $floor $name] - [dict get $arrival $name])}]
      set leaf_last [expr {max($leaf_last, [dict get $arrival $name])}]
    }
    if {$short > 0.02} {
      set buffers [expr {max(1, min(8, int($short / $::env(PRX_PAD_STEP))))}]
      ::pad_pins [get_pins $names] [regsub -all {[^A-Za-z0-9_]} [lindex [split $net /] end] _] $buffers
      incr padded
      set padded_last [expr {$leaf_last + $buffers * $::env(PRX_PAD_STEP)}]
      foreach name $names {
        if {![dict exists $reader_of $name]} {
          continue
        }
        foreach sram [dict get $reader_of $name] {
          set over [expr {$padded_last - [dict get $arrival $sram] - $::balance_lead}]
          if {$over > 0} {
            set wanted [expr {min(8, int(ceil($over / $::env(PRX_PAD_STEP))))}]
            if {![dict exists $sram_buffers $sram] || [dict get $sram_buffers $sram] < $wanted} {
              dict set sram_buffers $sram $wanted
            }
          }
        }
      }
    }
  }
  dict for {sram buffers} $sram_buffers {
    puts [format "clock balance: %s gets %d buffers" $sram $buffers]
    ::pad_pins [dict get $sram_pins $sram] [regsub -all {[^A-Za-z0-9_]} [get_name [get_cells -of_objects [get_pins $sram]]] _] $buffers
    incr padded
  }
  puts [format "clock balance: latest %.3f ns, %d nets padded" $latest $padded]
  return $padded
}
