# Standard-cell power at TT of one activity file, split by register class and by power group, then again with
# the flops and the clock buffers of the tree in their RVT flavour (the Vt trial of release 1.1).
#   gated    flops whose clock passes a clock gate (netlist::gated)
#   enable   ungated flops that synthesis gave a load enable: the name carries $_DFFE_, $_SDFFE_ or $_SDFFCE_
#   plain    every other flop, clocked every cycle with new or equal data
# The Vt trial swaps masters in the timer only (replace_cell); the database is not written.
# Environment: DESIGN_FILE (.odb), SDC, SPEF, SCOPE, ACTIVITY (.saif), ASYNC_PORTS (for flow/netlist.tcl).
# Prints one POWER_CLASS line a class, one POWER_GROUP line a group and trial, and FAIL on a missing figure.
source [file dirname [info script]]/../flow/netlist.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

foreach flavour {L R SL} {
  foreach {group date} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_$date
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(DESIGN_FILE)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
set activity [file rootname [file tail $::env(ACTIVITY)]]
set block [ord::get_db_block]

# REGISTER CLASSES
set classes {gated {} enable {} plain {}}
foreach inst [netlist::registers $block] {
  set name [$inst getName]
  if {[netlist::gated $inst]} {
    dict lappend classes gated $name
  } elseif {[regexp {\$_(DFFE|SDFFE|SDFFCE)_} $name]} {
    dict lappend classes enable $name
  } else {
    dict lappend classes plain $name
  }
}
set scene [sta::cmd_scene]
foreach class {gated enable plain} {
  set names [dict get $classes $class]
  set internal 0.0
  set switching 0.0
  set leakage 0.0
  foreach name $names {
    lassign [sta::instance_power [sta::find_instance $name] $scene] cell_internal cell_switching cell_leakage
    set internal [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage [expr {$leakage + $cell_leakage}]
  }
  puts [format "POWER_CLASS %s %s flops %d internal %.3f mW switching %.3f mW leakage %.3f mW" $activity $class \
    [llength $names] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}

# POWER GROUPS
proc report_groups {activity trial} {
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  set total 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage power]} {
      puts "FAIL no $group power in the report of $activity, $trial"
      exit 1
    }
    set total [expr {$total + $power}]
    puts [format "POWER_GROUP %s %s %s internal %.3f mW switching %.3f mW leakage %.3f mW total %.3f mW" \
      $activity $trial $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$power * 1e3}]]
  }
  puts [format "POWER_GROUP %s %s standard-cells total %.3f mW" $activity $trial [expr {$total * 1e3}]]
}

# Swap every LVT master whose name matches the pattern for its RVT twin, by instance name.
proc swap_to_rvt {pattern} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp $pattern $master] && [string match *_L $master]} {
      replace_cell [sta::find_instance [$inst getName]] [string range $master 0 end-1]R
      incr swapped
    }
  }
  return $swapped
}

report_groups $activity as_built
set flops [swap_to_rvt {^(DFF|SDF)}]
puts "POWER_TRIAL $activity flops_rvt swapped $flops flops from LVT to RVT"
report_groups $activity flops_rvt
set buffers [swap_to_rvt {^BUFx12f_}]
puts "POWER_TRIAL $activity tree_rvt swapped $buffers BUFx12f buffers from LVT to RVT as well"
report_groups $activity tree_rvt
