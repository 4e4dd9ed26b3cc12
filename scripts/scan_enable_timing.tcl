# SCAN ENABLE TIMING
# Worst setup and hold slack of the paths that start at scan_en in the shift mode (constraints/shift.sdc),
# at one corner, on the routed database with its extraction, and how many SE pins they reach. Sign-off's
# slack check times and judges the same paths among all others; this report only names them apart, for
# the run record. It stops with an error when it finds no such path.
# Environment: ODB, SPEF, CORNER (SS, TT or FF).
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
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

# ENDPOINTS
# Every SE pin of a scan flop and every test enable of a clock gate must be reached from scan_en.
set enables [get_pins -hierarchical -filter "direction == input" */SE]
# A pin is reached when it has a finite setup slack; every SE pin lies in the fan-out of scan_en only.
set reached 0
foreach pin $enables {
  if {abs([get_property $pin slack_max]) < 1e6} {
    incr reached
  }
}
set total [llength $enables]
puts "scan_en reaches $reached of $total SE pins (scan flops and clock-gate test enables) at $corner"

# SLACK
foreach side {max min} name {setup hold} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1]
  if {![llength $paths]} {
    puts "ERROR no $name path starts at scan_en"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "scan_en %-5s worst slack %+8.1f ps at %s (%s)" $name $slack $end $corner]
}
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -digits 1
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -digits 1
