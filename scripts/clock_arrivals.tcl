# Clock arrival of every core_clk register at one corner, one line per clock pin, to find the late and early
# groups of a clock tree.
# Usage: ODB=<database> OUT=<text file> [CORNER=SS] openroad -exit scripts/clock_arrivals.tcl
# Each line holds the arrival in ps, taken midway between early and late as scripts/clock_tree.tcl takes it,
# and the pin. Clock wires are estimated on M5 with placement parasitics; macros are left out.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {L R SL} {
  foreach {group date} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# earliest (min) or latest (max) propagated clock arrival at a vertex
proc arrival {vertex side} {
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock prop} [$path tag]]} {
      continue
    }
    set time [$path arrival]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set out [open $::env(OUT) w]
set count 0
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks core_clk]] {
  if {[regexp {^fake} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set early [arrival $vertex min]
  set late [arrival $vertex max]
  if {$early eq "" || $late eq ""} {
    continue
  }
  puts $out [format "%.1f %s" [expr {1e12 * ($early + $late) / 2}] [get_full_name $pin]]
  incr count
}
close $out
if {$count == 0} {
  puts "FAIL no register has a propagated core_clk arrival"
  exit 1
}
puts "wrote $count arrivals to $::env(OUT)"
