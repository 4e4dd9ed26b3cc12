read_db $::env(ODB)
set block [ord::get_db_block]

# NETLIST WITHOUT PHYSICAL CELLS
# Taps, fillers and decaps have supply pins only and no simulation model.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "netlist leaves out [llength $physical] physical masters: [join $physical { }]"
write_verilog -remove_cells $physical $::env(NETLIST)

# PARASITICS AT THE TYPICAL CORNER
# The extraction rules of the platform hold one corner, the typical one.
if {[info exists ::env(SPEF)]} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    puts "FAIL [file tail $::env(ODB)] has no routed wires to extract"
    exit 1
  }
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(SPEF)
}
