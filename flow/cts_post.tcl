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
# Each macro clock pin hangs on the leaf net with a flop nearest to it, through a buffer of its own placed
# at that flop, so that the long wire to the pin loads the buffer and not the leaf.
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
