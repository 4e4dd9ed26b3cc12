# SCAN CHAINS BY LEAF CLOCK NET
# Placement stitches each chain through a stripe of flops before the clock tree exists, so almost every shift
# path launches under one leaf buffer and captures under another. On release 1.0's global-route database at FF,
# 4,625 of the 4,637 shift paths that got hold buffers crossed leaves, and the shift class took 5,269 of the
# 7,072 hold buffers. With the tree built, each chain keeps its flops and is stitched again: the flops are taken
# leaf net by leaf net, so that a shift path between two flops of one leaf sees only that leaf's wire skew.
#   - Leaf groups are ordered north along the west half of the chain's stripe and back south along its east half,
#     by the centre of each group, so that the chain still starts and ends at the south edge.
#   - Within a group the next flop is the nearest one to the last.
# The chains keep their length, scan inputs and scan outputs; only the order of the flops changes.

source $::env(FLOW_DIR)/netlist_guard.tcl
set block [ord::get_db_block]

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The load of a net that is a scan flop's SI pin.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [netlist::is_scan [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The scan flop whose SI pin a flop's output net reaches, directly or through the buffers that placement's
# repair puts on a net that also drives functional loads (a BUF cell with one input and one output), at most 8
# buffers deep. The SI pin is then moved off the buffered net, and the buffers keep their functional loads.
proc scan_load_through {net {depth 0}} {
  set flop [scan_load $net]
  if {$flop ne "" || $depth >= 8} {
    return $flop
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [llength [netlist::signal_iterms $inst input]] != 1
        || [llength [netlist::signal_iterms $inst output]] != 1} {
      continue
    }
    set output [[lindex [netlist::signal_iterms $inst output] 0] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set flop [scan_load_through $output [expr {$depth + 1}]]
    if {$flop ne ""} {
      return $flop
    }
  }
  return ""
}

# The flops of a chain in order, from the net behind its scan input.
proc chain_flops {block port} {
  set net [scan_input_net $block $port]
  set flops {}
  while {[set flop [scan_load_through $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      utl::error FLW 60 "Chain from $port does not end."
    }
  }
  return $flops
}

# The scan output's own sink behind the last flop: the scan port buffer's input or the scan_out port, reached
# directly or through the buffers that placement's repair put on the long wire to the port. Only this pin is
# moved to the new last flop. The buffers between stay on the old last flop's net when they drive functional
# loads as well (release 1.0's chain 5 had four macro write-data pins behind its second buffer).
proc chain_end {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match scan_port_buf_scan_out* [$inst getName]]} {
      return $iterm
    }
    if {$depth < 8 && [llength [netlist::signal_iterms $inst input]] == 1
        && [llength [netlist::signal_iterms $inst output]] == 1} {
      set output [[lindex [netlist::signal_iterms $inst output] 0] getNet]
      if {$output ne "NULL"} {
        set found [chain_end $output [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Buffers left driving nothing once the scan output's sink moved are removed, from the sink's old net back
# towards the old last flop.
proc remove_dead_buffers {block net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver [netlist::driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      break
    }
    set inst [$driver getInst]
    if {[llength [netlist::signal_iterms $inst input]] != 1 || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    set input [[lindex [netlist::signal_iterms $inst input] 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc leaf_of {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc link_length {flops} {
  set total 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    incr total [distance [flop_centre [lindex $flops [expr {$i - 1}]]] [flop_centre [lindex $flops $i]]]
  }
  return $total
}

proc leaf_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[leaf_of [lindex $flops [expr {$i - 1}]]] ne [leaf_of [lindex $flops $i]]} {
      incr changes
    }
  }
  return $changes
}

# The net feeding the first flop of a chain: past the port buffer and any buffer that placement's repair put
# after it (release 1.0 had one on scan_in[0]).
proc scan_input_net {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[scan_load $net] ne ""} {
      return $net
    }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [llength [netlist::signal_iterms $inst input]] == 1
          && [llength [netlist::signal_iterms $inst output]] == 1} {
        set next [[lindex [netlist::signal_iterms $inst output] 0] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  utl::error FLW 61 "$port reaches no scan flop through buffers."
}

proc order_chain {flops start} {
  # Leaf groups and their centres
  set groups {}
  foreach flop $flops {
    dict lappend groups [leaf_of $flop] $flop
  }
  set centres {}
  foreach {leaf members} $groups {
    set sx 0
    set sy 0
    foreach flop $members {
      lassign [flop_centre $flop] x y
      incr sx $x
      incr sy $y
    }
    lappend centres [list $leaf [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  }
  # Groups: north along the west half, south along the east half
  set by_x [lsort -integer -index 1 $centres]
  set half [expr {([llength $by_x] + 1) / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  # Flops within a group: nearest to the last one
  set order {}
  set here $start
  foreach entry [concat $west $east] {
    set left [dict get $groups [lindex $entry 0]]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      for {set i 0} {$i < [llength $left]} {incr i} {
        set d [distance $here [flop_centre [lindex $left $i]]]
        if {$best_distance < 0 || $d < $best_distance} {
          set best $i
          set best_distance $d
        }
      }
      set flop [lindex $left $best]
      lappend order $flop
      set here [flop_centre $flop]
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

set sources_before [netlist::pin_sources $block]
set chain_count 0
set dead 0
set before_changes 0
set after_changes 0
set before_length 0
set after_length 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match "scan_in*" $port]} {
    continue
  }
  incr chain_count
  set flops [chain_flops $block $port]
  set input [scan_input_net $block $port]
  set end [chain_end [[[lindex $flops end] findITerm QN] getNet]]
  if {$end eq ""} {
    utl::error FLW 62 "The chain from $port does not reach a scan output."
  }
  set start [flop_centre [lindex $flops 0]]
  set driver [netlist::driver $input]
  if {$driver ne "" && ![string match "*dbBTerm*" $driver]} {
    set start [flop_centre [$driver getInst]]
  }
  set order [order_chain $flops $start]
  incr before_changes [leaf_changes $flops]
  incr after_changes [leaf_changes $order]
  incr before_length [link_length $flops]
  incr after_length [link_length $order]
  # Restitch. A buffer that drove only a moved SI pin is left without a load and is removed.
  set old_si_nets {}
  set previous $input
  foreach flop $order {
    set si [$flop findITerm SI]
    lappend old_si_nets [[$si getNet] getName]
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set old_net [$end getNet]
  $end connect $previous
  incr dead [remove_dead_buffers $block $old_net]
  # By name, since one removal can take a net of the list with it.
  foreach name [lsort -unique $old_si_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr dead [remove_dead_buffers $block $net]
    }
  }
  utl::info FLW 63 [format "%s: %d flops, %d leaf changes before and %d after." $port [llength $order] \
    [leaf_changes $flops] [leaf_changes $order]]
}
netlist::check_sources $sources_before [netlist::pin_sources $block] "The scan restitch"
utl::info FLW 67 "Every functional pin keeps its source; $dead buffers left without a load were removed."
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 64 [format "Restitched %d chains: leaf changes %d before and %d after; flop-to-flop length %.0f um before and %.0f um after." \
  $chain_count $before_changes $after_changes [expr {double($before_length) / $dbu}] [expr {double($after_length) / $dbu}]]
