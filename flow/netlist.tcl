namespace eval netlist {
  variable async_ports $::env(ASYNC_PORTS)

  proc registers {block} {
    set found {}
    foreach inst [$block getInsts] {
      if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
    return $found
  }

  proc is_scan {inst} {
    return [regexp {^SDF} [[$inst getMaster] getName]]
  }

  proc signal_iterms {inst io} {
    set found {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {$io eq "input" && [$iterm isInputSignal]} {
        lappend found $iterm
      } elseif {$io eq "output" && [$iterm isOutputSignal]} {
        lappend found $iterm
      }
    }
    return $found
  }

  # The driver of a net: an input port's BTerm or an output ITerm.
  proc driver {net} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  # Follow a net back through buffers and inverters to the first driver that is neither.
  proc source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [driver $net]
      if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
        return $driver
      }
      set inst [$driver getInst]
      set inputs [signal_iterms $inst input]
      if {[llength $inputs] != 1 || [llength [signal_iterms $inst output]] != 1} {
        return $driver
      }
      set net [[lindex $inputs 0] getNet]
      if {$net eq "NULL"} {
        return ""
      }
    }
    return ""
  }

  # The clock port behind a clock pin, traced back through buffers, inverters and clock gates.
  proc clock_port {inst {pin CLK}} {
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      if {$net eq "NULL"} {
        return ""
      }
      set driver [source $net]
      if {$driver eq ""} {
        return ""
      }
      if {[string match "*dbBTerm*" $driver]} {
        return [$driver getName]
      }
      set gate [$driver getInst]
      if {![regexp {^ICG} [[$gate getMaster] getName]]} {
        return ""
      }
      set net [[$gate findITerm CLK] getNet]
    }
    return ""
  }

  # Whether a clock gate lies between a register's clock pin and its clock port.
  proc gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [source $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      return 0
    }
    return [regexp {^ICG} [[[$driver getInst] getMaster] getName]]
  }

  # A synchronizer's first stage takes an asynchronous port or a register of another clock on its D pin.
  proc first_stage {inst} {
    variable async_ports
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [source $net]
    if {$driver eq ""} {
      return 0
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [expr {[$driver getName] in $async_ports}]
    }
    set other [$driver getInst]
    if {![regexp {^(DFF|SDF)} [[$other getMaster] getName]]} {
      return 0
    }
    return [expr {[clock_port $other] ne [clock_port $inst]}]
  }
}
