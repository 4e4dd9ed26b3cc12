# FLOW SETTINGS
set config [open flow/config.mk]
set settings [read $config]
close $config
regexp -line {^export ASYNC_PORTS = (.*)$} $settings -> ::env(ASYNC_PORTS)
source flow/netlist.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL $message"
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]

# OUTLINE AND UTILISATION
set aspect [expr {$die_ux / $die_uy}]
if {$aspect < 1.9 || $aspect > 2.1} {
  fail "die is $die_ux x $die_uy um, not about 2:1"
}

set macros {}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilisation %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilisation $cell_area $macro_area $core_area]
if {$utilisation > 70.0} {
  fail [format "utilisation %.1f%% is above 70%%" $utilisation]
}

# MACROS: ROWS, ORIENTATION, PAIRS
set halo 2.0
set pin_channel 12.0
set pin_sides {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set x_sum 0.0
  set read_y 0.0
  set read_count 0
  set pins 0
  foreach iterm [netlist::signal_iterms $inst input] {
    set pin_box [$iterm getBBox]
    set x_sum [expr {$x_sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  foreach iterm [netlist::signal_iterms $inst output] {
    set pin_box [$iterm getBBox]
    set read_y [expr {$read_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr read_count
  }
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set side [expr {$x_sum / $pins < $centre_x ? "west" : "east"}]
  dict set pin_sides $name $side

  if {abs([um [$box yMax]] - $core_uy) < 0.05} {
    set row north
  } elseif {abs([um [$box yMin]] - $core_ly) < 0.05} {
    set row south
  } else {
    fail "$name is flush with neither the north nor the south core edge"
    continue
  }
  if {[um [$box xMin]] < $core_lx || [um [$box xMax]] > $core_ux} {
    fail "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed in place"
  }
  set read_side [expr {$read_y / $read_count < $centre_y ? "south" : "north"}]
  if {($row eq "north" && $read_side ne "south") || ($row eq "south" && $read_side ne "north")} {
    fail "$name in the $row row has its read data on its $read_side half, away from the band"
  }
  if {[regexp {u_hist_b[0-3]|u_idx|u_ctx} $name] && $row ne "north"} {
    fail "$name belongs in the north row"
  }
  if {[regexp {u_hist_b[4-7]} $name] && $row ne "south"} {
    fail "$name belongs in the south row"
  }
}

# Every macro faces a partner across one pin channel.
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set side [dict get $pin_sides $name]
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] != [$box yMin]} {
      continue
    }
    if {$side eq "east"} {
      set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
    } else {
      set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
    }
    if {abs($gap - $pin_channel) < 0.1 && [dict get $pin_sides [$other getName]] ne $side} {
      set partner [$other getName]
    }
  }
  if {$partner eq ""} {
    fail "$name has its pins on its $side edge with no mirrored partner across a $pin_channel um channel"
  }
}

# KEEP-OUTS
# No standard cell within the halo of a macro, and a soft blockage in every pin channel.
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo * $dbu}] [expr {[$box yMin] - $halo * $dbu}] \
    [expr {[$box xMax] + $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}] [$inst getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out lx ly ux uy
    if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the halo of [lindex $keep_out 4]"
      }
    }
  }
}
set channel_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr channel_blockages
  }
}
if {$channel_blockages != 6} {
  fail "$channel_blockages soft blockages, expected one in each of the 6 pin channels"
}

# PIN SIDES
set history_west $core_ux
set history_east $core_lx
foreach inst $macros {
  if {[regexp {u_hist_b} [$inst getName]]} {
    set history_west [expr {min($history_west, [um [[$inst getBBox] xMin]])}]
    set history_east [expr {max($history_east, [um [[$inst getBBox] xMax]])}]
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[regexp {^miss0_} $name]} {
    set ok [expr {$x < 0.5 && $y > $die_uy / 2 && $layer eq "M4"}]
  } elseif {[regexp {^miss1_} $name]} {
    set ok [expr {$x < 0.5 && $y < $die_uy / 2 && $layer eq "M4"}]
  } elseif {[regexp {^pf0_} $name]} {
    set ok [expr {$x > $die_ux - 0.5 && $y > $die_uy / 2 && $layer eq "M4"}]
  } elseif {[regexp {^pf1_} $name]} {
    set ok [expr {$x > $die_ux - 0.5 && $y < $die_uy / 2 && $layer eq "M4"}]
  } elseif {[regexp {^reg_} $name]} {
    set ok [expr {$y < 0.5 && $x < $history_west && $layer eq "M5"}]
  } elseif {[regexp {^scan_} $name]} {
    set ok [expr {$y < 0.5 && $x > $history_east && $layer eq "M5"}]
  } elseif {$name in {core_clk core_rst_n}} {
    set ok [expr {$y < 0.5 && $x > $history_west && $x < $history_east && $layer eq "M5"}]
  } else {
    set ok 0
  }
  if {!$ok} {
    fail "port $name at ($x, $y) on $layer is off its planned edge segment"
  }
}

# SCAN CHAINS
# The scan pins and flops a net reaches, through buffers and inverters that repair may have added.
proc reach {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [netlist::is_scan $inst]} {
          lappend flops $inst
        } elseif {[$iterm isInputSignal] && ![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]] \
            && [llength [netlist::signal_iterms $inst input]] == 1 && [llength [netlist::signal_iterms $inst output]] == 1} {
          lappend further [[lindex [netlist::signal_iterms $inst output] 0] getNet]
        }
      }
    }
    set nets $further
  }
  return [list $flops $ports]
}

set chain_of {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  while 1 {
    lassign [reach $net] flops ports
    if {[llength $flops] > 1} {
      fail "chain $chain forks after $length flops"
    }
    if {![llength $flops]} {
      break
    }
    set next [lindex $flops 0]
    if {[dict exists $chain_of [$next getName]]} {
      fail "[$next getName] sits in chains [dict get $chain_of [$next getName]] and $chain"
      break
    }
    dict set chain_of [$next getName] $chain
    dict set clocks [netlist::clock_port $next] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {"scan_out\[$chain\]" ni $ports} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  set clocks [dict keys $clocks]
  set expected [expr {$chain == 15 ? "reg_clk" : "core_clk"}]
  if {$clocks ne $expected} {
    fail "chain $chain holds flops of {$clocks}, expected only $expected"
  }
  puts "chain $chain: $length flops on $clocks"
}

set first_stages 0
foreach inst [netlist::registers $block] {
  set name [$inst getName]
  if {[netlist::first_stage $inst]} {
    incr first_stages
    if {[netlist::is_scan $inst] || [dict exists $chain_of $name]} {
      fail "synchronizer first stage $name is in a scan chain"
    }
  } elseif {![dict exists $chain_of $name]} {
    fail "register $name is in no scan chain"
  }
}
puts "[dict size $chain_of] flops in chains, $first_stages synchronizer first stages outside"

# ROUTING LAYERS
if {![regexp -line {^export MAX_ROUTING_LAYER = M7$} $settings]} {
  fail "flow/config.mk does not stop signal routing at M7"
}
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fail "net [$net getName] has wiring on [[$shape getTechLayer] getName]"
      break
    }
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
