set skew_limit 30.0
set insertion_limit 300.0
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES OF THE CORNER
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
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# LATENCY AT EACH FLOP
# A flop's latency is taken midway between its early and late arrival, so the derates do not count as skew.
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
set latencies {}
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
  lappend latencies [list [expr {1e12 * ($early + $late) / 2}] [get_full_name $pin]]
}
if {![llength $latencies]} {
  puts "FAIL no flop has a propagated core_clk arrival"
  exit 1
}

set sorted [lsort -real -index 0 $latencies]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "%s: %d flops, insertion %.1f to %.1f ps, skew %.1f ps" $corner [llength $latencies] $earliest $latest $skew]
puts "  earliest $earliest_pin"
puts "  latest   $latest_pin"

set failed 0
if {$skew > $skew_limit} {
  puts [format "FAIL skew %.1f ps is above %.0f ps at %s" $skew $skew_limit $corner]
  set failed 1
}
if {$latest > $insertion_limit} {
  puts [format "FAIL insertion %.1f ps is above %.0f ps at %s" $latest $insertion_limit $corner]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "clock tree at $corner: pass"
