# The net's driving instance pin or port, or NULL.
proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# The clock port behind a flop's clock pin, traced back through buffers,
# inverters and clock gates; empty where the trace meets anything else.
proc ::scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [::scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Chains by clock port, from the flow's setting.
proc ::scan_chains_by_clock {} {
  return $::env(PRX_SCAN_CHAINS)
}
