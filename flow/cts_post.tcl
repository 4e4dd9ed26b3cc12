source $::env(FLOW_DIR)/netlist.tcl

set block [ord::get_db_block]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LEAF NETS BY CLOCK
# A leaf net drives ungated flops straight from a tree buffer.
set leaves {}
foreach inst [netlist::registers $block] {
  set net [[$inst findITerm CLK] getNet]
  set driver [netlist::driver $net]
  if {$driver eq "" || [string match "*dbBTerm*" $driver] || [netlist::gated $inst]} {
    continue
  }
  dict lappend leaves [netlist::clock_port $inst] [list $net {*}[centre [$inst getBBox]]]
}

# SRAM CLOCK PINS
# Each macro clock pin hangs on the net that feeds the leaf buffer of the flop nearest to it, one buffer stage
# above the flops, through a buffer of its own placed at that flop, so that the long wire to the pin loads the
# buffer and not the tree. On the leaf net itself (release 1.0, run 7) the macro clock arrived about 76 ps after
# the flops' and the view's flat 50 ps hold time then needed 1,379 hold buffers on macro inputs
# (runs/hold_split/release1.rst). One stage up, the tree stage of build exp_sram inserted 928 hold buffers
# against 1,335 at unchanged setup slack after global route (+15.2 ps against +15.0 ps).
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach entry $::sram_clock_pins {
  lassign $entry name pin clock
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach sink [dict get $leaves $clock] {
    lassign $sink net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $net $x $y]
      set best_distance $distance
    }
  }
  lassign $best leaf x y
  set leaf [[[netlist::driver $leaf] getInst] findITerm A]
  set leaf [$leaf getNet]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_[string map {. _ / _} $name]_$pin"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $leaf
  set branch [odb::dbNet_create $block "sram_clk_[string map {. _ / _} $name]_$pin"]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  utl::info FLW 41 "$name/$pin hangs on [$leaf getName] through [$buffer getName], [expr {$best_distance / 1000.0}] um from the leaf's nearest flop."
}
global_connect

# CLOCK TREE BALANCE
# The tree builder balances the gated subtrees against the register tree with delay buffers, timed before the
# new clock nets have parasitics. In run 3 that left the ungated flops 30 ps behind the gated ones, with 57 ps
# of skew and 344 ps of insertion at the slow corner. The tree is balanced here again from the flops' arrivals at the slow corner, taken midway
# between early and late as scripts/clock_tree.tcl takes them.
set ::tree_corner [lindex $::env(CORNERS) 0]
set ::tree_dbu [$block getDbUnitsPerMicron]

proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ $::tree_corner .*\\(clock prop" [$path tag]]} {
        continue
      }
      set time [expr {1e12 * [$path arrival]}]
      if {$side eq "min" && ($early eq "" || $time < $early)} {
        set early $time
      }
      if {$side eq "max" && ($late eq "" || $time > $late)} {
        set late $time
      }
    }
    $paths finish
  }
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc clock_input {inst} {
  return [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc walk_tree {net parent} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      dict lappend ::tree_registers $parent [$inst getName]
    } elseif {[regexp {^(BUF|ICG)} $master] && [[$iterm getMTerm] getName] eq [clock_input $inst]} {
      dict lappend ::tree_children $parent $inst
      set output [[lindex [netlist::signal_iterms $inst output] 0] getNet]
      if {$output ne "NULL"} {
        walk_tree $output $inst
      }
    }
  }
}

proc subtree_span {node} {
  set high ""
  set low ""
  set total 0
  if {[dict exists $::tree_registers $node]} {
    foreach name [dict get $::tree_registers $node] {
      incr total
      if {![dict exists $::tree_arrival $name]} {
        continue
      }
      set time [dict get $::tree_arrival $name]
      if {$high eq "" || $time > $high} {
        set high $time
      }
      if {$low eq "" || $time < $low} {
        set low $time
      }
    }
  }
  if {[dict exists $::tree_children $node]} {
    foreach child [dict get $::tree_children $node] {
      lassign [subtree_span $child] child_high child_low child_total
      incr total $child_total
      if {$child_high eq ""} {
        continue
      }
      if {$high eq "" || $child_high > $high} {
        set high $child_high
      }
      if {$low eq "" || $child_low < $low} {
        set low $child_low
      }
    }
  }
  dict set ::tree_latest $node $high
  dict set ::tree_earliest $node $low
  dict set ::tree_flops $node $total
  return [list $high $low $total]
}

# Latest and earliest flop below every tree cell, and its number of flops
proc measure_tree {} {
  set ::tree_children {}
  set ::tree_registers {}
  walk_tree [[[ord::get_db_block] findBTerm core_clk] getNet] root
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ::tree_arrival {}
  foreach {node names} $::tree_registers {
    foreach name $names {
      set time [clock_arrival [sta::find_pin $name/CLK]]
      if {$time ne ""} {
        dict set ::tree_arrival $name $time
      }
    }
  }
  set ::tree_latest {}
  set ::tree_earliest {}
  set ::tree_flops {}
  subtree_span root
  utl::info FLW 42 [format "core_clk flops arrive from %.1f to %.1f ps at the %s corner." \
    [dict get $::tree_earliest root] [dict get $::tree_latest root] $::tree_corner]
}

# The SDC from placement still has ideal clocks.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay chains
# A delay buffer with a single load only adds delay. One with several loads also splits a long branch, and stays.
set chain {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
    lappend chain [$inst getName]
  }
}
if {[llength $chain]} {
  remove_buffers {*}$chain
}
measure_tree

# Gates of the large groups
# The wrapper's ICGx1 drives a whole subtree of BUFx12f, so a gate with more than 100 flops is sized up.
foreach node [dict keys $::tree_flops] {
  if {$node ne "root" && [regexp {^ICGx1_} [[$node getMaster] getName]] && [dict get $::tree_flops $node] > 100} {
    replace_cell [sta::find_instance [$node getName]] ICGx3_ASAP7_75t_L
  }
}

# Gate flavour
# The wrapper instantiates ICGx1_ASAP7_75t_R. Its enable setup time at SS is 57 to 67 ps where the LVT gate's is
# 41 to 54 ps (asap7sc7p5t_SEQ_*VT_SS, ENA setup_rising, lowest clock slew). Run 7's two worst functional paths
# at SS ended on such an enable (u_lag_est.g_page[8] and [16], +7.9 and +11.4 ps, 67.7 ps of setup time), so
# the remaining RVT gates take the LVT flavour of the tree, as the clock buffers do. The balance below then
# times the tree with them.
set relaxed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    replace_cell [sta::find_instance [$inst getName]] ICGx1_ASAP7_75t_L
    incr relaxed
  }
}
utl::info FLW 45 "$relaxed clock gates ICGx1_ASAP7_75t_R take the flavour ICGx1_ASAP7_75t_L."
measure_tree

# Gates still late
# A gate whose flops still arrive after the target drives its branch buffers itself. The buffer behind it is
# removed and the gate sized up to ICGx6p67DC, which saves one stage of about 20 ps.
set insertion_target 298.0
set bypassed {}
foreach node [dict keys $::tree_flops] {
  if {$node eq "root" || ![regexp {^ICG} [[$node getMaster] getName]] || [dict get $::tree_latest $node] eq ""} {
    continue
  }
  set branch [dict get $::tree_children $node]
  if {[dict get $::tree_latest $node] > $insertion_target && [llength $branch] == 1
      && [regexp {^BUF} [[[lindex $branch 0] getMaster] getName]]} {
    lappend bypassed [[lindex $branch 0] getName]
    replace_cell [sta::find_instance [$node getName]] ICGx6p67DC_ASAP7_75t_L
  }
}
# remove_buffers stops with EST-0104 when a resized cell has no parasitics yet.
estimate_parasitics -placement
if {[llength $bypassed]} {
  remove_buffers {*}$bypassed
}
measure_tree

# Padding
# A subtree whose earliest flop lies more than the window before the target is padded at its input, top down,
# by as many buffers as its latest flop allows. A BUFx12f driving one tree cell adds about 17 ps.
set ::tree_window 22.0
set ::pad_delay 17.0
set ::pads 0
proc pad_subtree {node added} {
  if {![dict exists $::tree_children $node]} {
    return
  }
  foreach child [dict get $::tree_children $node] {
    if {[dict get $::tree_latest $child] eq ""} {
      continue
    }
    set stages 0
    if {[dict get $::tree_earliest $child] + $added < $::tree_target - $::tree_window} {
      set stages [expr {max(0, int(floor(($::tree_target - [dict get $::tree_latest $child] - $added) / $::pad_delay)))}]
    }
    set input [clock_input $child]
    lassign [$child getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr ::pads
      insert_buffer -net [[[$child findITerm $input] getNet] getName] \
        -load_pins [list [sta::find_pin [$child getName]/$input]] \
        -buffer_cell $::env(CTS_BUF_LIST) -location [list [expr {double($x) / $::tree_dbu}] [expr {double($y) / $::tree_dbu}]] \
        -buffer_name clkpad_$::pads -net_name clkpad_net_$::pads
    }
    pad_subtree $child [expr {$added + $stages * $::pad_delay}]
  }
}
foreach round {1 2} {
  set ::tree_target [expr {min([dict get $::tree_latest root], $insertion_target)}]
  pad_subtree root 0
  measure_tree
}
utl::info FLW 43 "Inserted $::pads padding buffers in the clock tree."
detailed_placement

# CLOCK WIRE RULES
# The tree builder gives its upper clock nets a non-default rule of double spacing on every routing layer.
# Clock nets are routed on MIN_CLK_ROUTING_LAYER (M4) to M7, so below M4 they only reach cell pins, between the
# M1 and M2 supply rails of the cell rows, where double spacing cannot be held. A full detailed route narrows the
# rule to the default near pins; a detailed route on the routed database (the ECO stage) reads those pieces
# back with the double rule and cannot repair them. In run 5 that left 223 router markers between clock nets and
# the rails, 184 on M2 and 39 on M1, on a re-route of the unchanged database. Below M4 the rule therefore takes
# the layer's own width and spacing, and from M4 up it keeps double spacing.
set clock_bottom [[[ord::get_db] getTech] findLayer $::env(MIN_CLK_ROUTING_LAYER)]
set narrowed 0
foreach rule [$block getNonDefaultRules] {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$clock_bottom getRoutingLevel]} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
    incr narrowed
  }
}
utl::info FLW 44 "Clock rules: $narrowed layer rules below [$clock_bottom getName] take the layer's default width and spacing."

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_restitch.tcl

# TIMING REPAIR
# Port budgets count from the built tree, so the SDC is read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(OSIMO_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
