set ratio_limit 1.3
set platform $::env(FLOW_HOME)/platforms/asap7
set scope $::env(SCOPE)

foreach flavour {L R SL} {
  foreach {group date} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_$date
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

if {[file extension $::env(DESIGN_FILE)] eq ".odb"} {
  read_db $::env(DESIGN_FILE)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_verilog $::env(DESIGN_FILE)
  link_design $::env(TOP)
}
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[file extension $::env(DESIGN_FILE)] eq ".odb"} {
  puts "no SPEF: wires are estimated from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Standard-cell power is the sequential, combinational and clock groups, without the macros.
# Both activity files come from the same netlist, so the second annotates every pin that the first did.
proc cell_power {activity scope} {
  if {[regexp {\.saif(\.gz)?$} $activity]} {
    read_saif -scope $scope $activity
  } else {
    read_vcd -scope $scope $activity
  }
  report_activity_annotation
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  set total 0.0
  set internal 0.0
  set switching 0.0
  set leakage 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> group_internal group_switching group_leakage power]} {
      puts "FAIL no $group power in the report of $activity"
      exit 1
    }
    set total [expr {$total + $power}]
    set internal [expr {$internal + $group_internal}]
    set switching [expr {$switching + $group_switching}]
    set leakage [expr {$leakage + $group_leakage}]
  }
  puts [format "standard-cell power of %s: internal %.3f mW, switching %.3f mW, leakage %.3f mW, total %.3f mW" \
    [file tail $activity] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  return $total
}

set workload [cell_power $::env(WORKLOAD_ACTIVITY) $scope]
set virus [cell_power $::env(VIRUS_ACTIVITY) $scope]
if {$workload <= 0.0} {
  puts "FAIL the workload draws no standard-cell power"
  exit 1
}
set ratio [expr {$virus / $workload}]
puts [format "standard-cell power: workload %.3f mW, virus %.3f mW, ratio %.3f" [expr {$workload * 1e3}] [expr {$virus * 1e3}] $ratio]
if {$ratio < $ratio_limit} {
  puts [format "FAIL the virus draws %.2f times the workload's standard-cell power, below %.1f" $ratio $ratio_limit]
  exit 1
}
puts [format "PASS the virus draws %.2f times the workload's standard-cell power, at least %.1f" $ratio $ratio_limit]
