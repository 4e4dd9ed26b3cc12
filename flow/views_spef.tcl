read_db $::env(ODB)

# CUT RESISTANCE
# The cut resistances come from the platform's setRC.tcl, as in sign-off's extraction for V1 to V8.
# setRC.tcl gives them in the library's unit of resistance (kohm), so a library of the corner is read first.
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$::env(CORNER)_nldm_220122.lib.gz
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set cuts {}
set unset {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  if {[$layer getResistance] > 0} {
    lappend cuts [format "%s %.1f" [$layer getName] [$layer getResistance]]
  } else {
    lappend unset [$layer getName]
  }
}
puts "cut resistance (ohm) from setRC.tcl: [join $cuts {, }]; none on [join $unset { and }]"

# EXTRACTION
# The kit has one set of extraction rules, with one model, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT)
