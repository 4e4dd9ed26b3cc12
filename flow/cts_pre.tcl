source $::env(FLOW_DIR)/netlist.tcl

# Clock wires are estimated on M5, where the tree runs. The platform's average clock resistance is 2.7 times M5's.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked apart from the flops.
# Their clock pins leave the net now and join the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [netlist::signal_iterms $inst input] {
    set pin [[$iterm getMTerm] getName]
    set clock [netlist::clock_port $inst $pin]
    if {$clock eq "" || [llength [get_clocks -quiet $clock]] == 0} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin $clock]
    $iterm disconnect
  }
}
utl::info FLW 40 "Took [llength $::sram_clock_pins] SRAM clock pins off the tree."
