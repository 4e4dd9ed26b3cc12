# Power of the final database at one corner, for the virus and the workload activity files.
# Reads the corner's standard-cell Liberty, the macros' Liberty (the kit ships them typical only, so the
# macro figures are the same at every corner), the extracted parasitics and the two SAIF files, and prints
# one line per run: standard cells (sequential, combinational, clock), macros and total, in mW.
# Environment: CORNER (SS, TT or FF), DESIGN_FILE (.odb), SDC, SPEF, SCOPE, VIRUS_ACTIVITY, WORKLOAD_ACTIVITY.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
# The platform's Liberty files carry the same dates at every corner.
set groups {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib}
if {$corner ni {SS TT FF}} {
  puts "FAIL unknown corner '$corner'"
  exit 1
}

# LIBRARIES
foreach flavour {L R SL} {
  foreach {group date} $groups {
    set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date
    if {![file exists $lib]} {
      puts "FAIL $lib is missing"
      exit 1
    }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# DESIGN
read_db $::env(DESIGN_FILE)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# POWER
# report_power gives Sequential, Combinational, Clock, Macro, Pad and Total rows; the fifth column is the total.
proc group_power {activity scope} {
  read_saif -scope $scope $activity
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  set result {}
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> power]} {
      puts "FAIL no $group power in the report of $activity"
      exit 1
    }
    dict set result $group [expr {$power * 1e3}]
  }
  return $result
}

foreach {run activity} [list virus $::env(VIRUS_ACTIVITY) workload $::env(WORKLOAD_ACTIVITY)] {
  set power [group_power $activity $::env(SCOPE)]
  set cells [expr {[dict get $power Sequential] + [dict get $power Combinational] + [dict get $power Clock]}]
  puts [format "POWER %s %-8s cells %.3f mW, macros %.3f mW, total %.3f mW" $corner $run $cells \
          [dict get $power Macro] [dict get $power Total]]
}
