source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUNDS
# The ECO runs in two rounds (flow/eco.mk), each in a session of its own. Round 1 starts from the routed stage
# (ECO_SOURCE/6_final) and applies the clock trim; round 2 starts from round 1's database and its extraction and
# repairs what round 1 left. Round 1 times the nets that it changes from their global routes. In run 9
# (runs/run9.rst) it read +17.13 ps of setup at SS after its repairs, and its extraction after routing read
# -10.75 ps (u_intake0.rec_line[34] to u_miss_filter.entry_line[60]); hold at FF went from +3.26 ps to -3.41 ps
# on a scan shift path. Round 2 sees the nets of round 1 extracted.
#   ECO_ROUND   1 or 2
#   ECO_INPUT   the stem of the starting database and its SPEF
#   ECO_OUTPUT  the stem of the database, SDC and SPEF that the round writes
set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
if {$round ni {1 2}} {
  utl::error FLW 77 "ECO_ROUND is $round; it must be 1 or 2."
}
utl::info FLW 78 "ECO round $round from $input.odb to $output.odb."

# ROUTED DATABASE
read_db $input.odb
set ::clock_tree_built 1
read_sdc $::env(OSIMO_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc report_corners {when} {
  utl::report "Timing $when ECO round $::env(ECO_ROUND)"
  utl::report [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "slew misses"]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 2]
    set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 2]
    set hold [sta::format_time [sta::worst_slack_scene $scene min] 2]
    with_output_to_variable text "report_check_types -max_slew -violators -scenes $corner"
    set slews [regexp -all {VIOLATED} $text]
    utl::report [format "%-8s %10s %12s %10s %12d" $corner $setup $total $hold $slews]
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc routed_signal {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}}]
}

remove_fillers

# ROUTED STATE
set routed_insts {}
foreach inst [$block getInsts] {
  dict set routed_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set routed_nets {}
foreach net [$block getNets] {
  dict set routed_nets [$net getName] [net_pins $net]
}

# CLOCK TREE TRIM
# flow/eco_clock_trim.tcl chose the clock buffers to resize on this database's extraction, in a run of its own
# (a resize in this run would leave the parasitics estimator in a state that the repairs refuse, EST-0104).
# They are resized here before any parasitics are read, so the repairs below see the trimmed tree, and the
# legalisation and routing below treat them as resized cells. The same list carries the SLVT cells that take
# their LVT twin (VT RECOVERY in flow/eco_clock_trim.tcl).
# Round 2 starts from the trimmed tree and trims nothing.
set trim_file $::env(RESULTS_DIR)/6_0_clock_trim.txt
if {$round == 2} {
  set trim_file /dev/null
} elseif {![file readable $trim_file]} {
  utl::error FLW 73 "The clock trim list $trim_file is missing."
}
set trim_handle [open $trim_file]
set trimmed 0
set recovered 0
while {[gets $trim_handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 2} {
    utl::error FLW 74 "Cannot read the clock trim line '$line'."
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 75 "The clock trim line '$line' names no cell or no master of this database."
  }
  set before [[$inst getMaster] getName]
  $inst swapMaster $master
  # An LVT twin of an SLVT cell (the list's Vt recovery) has the same footprint and pins, so the cell keeps its
  # place and its nets keep their wires: it counts as unchanged below.
  if {$before ne $master_name && [regsub {_SL$} $before _L] eq $master_name} {
    dict set routed_insts $name [lreplace [dict get $routed_insts $name] 0 0 $master_name]
    incr recovered
  } else {
    incr trimmed
  }
}
close $trim_handle
utl::info FLW 76 "Resized $trimmed clock buffers and gave $recovered SLVT cells their LVT twin, from $trim_file."

# PARASITICS
# Nets that the ECO adds or changes are timed from their global routes. Every other net keeps the
# starting database's extraction, read for each corner. The platform has one set of extraction rules.
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $input.spef
}

report_corners before

# ELECTRICAL REPAIR
# Only real slew and capacitance misses are repaired, with no margin. The unchanged nets are timed from the
# extraction that sign-off reads, so they need none. In run 10 (runs/run10.rst) margins of 10% made round 1
# buffer 6 nets that met their limits (4 slew and 2 capacitance cases within 10% of the limit, 0 misses): its
# 8 new wire buffers went to the core's bottom row, and the 3 new long nets between them all took M6 in the
# bottom routing row, below the first M6 supply strap at y = 1.59 um, where the router left 175 markers.
# A net that this round changes is extracted at its end, and round 2 repairs it if it misses a limit there.
repair_design -verbose

# TIMING REPAIR
# Removing buffers would reroute whole trees of a routed block, so repair only adds and resizes.
repair_timing -setup -setup_margin 10 -skip_buffer_removal -verbose
# Hold: the unchanged nets are timed from the same extraction as sign-off, so 3 ps covers the new and changed
# nets, which are timed from their global routes.
repair_timing -hold -hold_margin 3 -verbose

# PORT BUFFERS
# The scan chains are stitched after the flow buffers its ports, so a chain's end can meet its port
# with no buffer between. Each switching port whose net reaches anything but a buffer gets one at its pin.
# Ports held by case analysis never switch. The buffers are made in the database after the repairs,
# because insert_buffer stops with a floating-point exception on a routed database, and the resizer
# refuses to run once the database was edited beside it (EST-0104).
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![routed_signal $net]} {
    continue
  }
  if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]] ne "X"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
    if {$cell eq "NULL" || ![$cell is_buffer]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }

  # The port keeps its net, and the logic moves to a new one behind the buffer.
  set name [string map {[ _ ] {}} [$bterm getName]]
  set inner [odb::dbNet_create $block eco_port_$name]
  foreach iterm [$net getITerms] {
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_buffer eco_port_buffer_$name]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 51 "[$bterm getName] is buffered by [$buffer getName]."
}
global_connect

# LEGALISATION
# Cells that the ECO left as they were are locked, so only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_insts $name]} {
    continue
  }
  if {[lindex [dict get $routed_insts $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net is routed again when its pins changed, or when a cell on it is new, resized or moved.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $routed_insts $name] && [dict get $routed_insts $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[routed_signal $net]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![routed_signal $net]} {
    continue
  }
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 52 "[dict size $changed] nets changed; $destroyed of them still had routed wires, which are removed."

# ROUTER MARKERS
# The ECO starts from a database that the main route (round 1) or round 1 (round 2) left with no router
# marker, and must end with none.
source $::env(PROJECT_DIR)/scripts/router_markers.tcl
# Round 1 writes no router report when it changed no net; its database then has the main route's wires.
set main_route_report [string map {/results/ /reports/} $::env(ECO_SOURCE)]/5_route_drc.rpt
if {$round == 2 && [file exists $::env(REPORTS_DIR)/6_0_eco1_drc.rpt]} {
  set markers_before [router_markers $::env(REPORTS_DIR)/6_0_eco1_drc.rpt]
} else {
  set markers_before [router_markers $main_route_report]
}
utl::info FLW 60 "The route before round $round left $markers_before router markers."

# ROUTING
# Round 2 routes only the changed nets, on their new global routes. The rest keep their wires, which the
# detailed router reads as they are. Round 1 routes the whole block again (WHOLE-BLOCK ROUTE below): its clock
# trim resizes clock buffers that drive nets across the core, and in run 10 (runs/run10.rst) the incremental
# route of its 56 changed nets, 24 of them clock nets, ended with 85 router markers, a count that stayed the
# same through the router's later passes, while the main route of the same placement had ended with none. Both routes run with the main route's settings (ORFS
# detail_route.tcl: 64 iterations at most, at the flow's thread count).
set drc_report $::env(REPORTS_DIR)/6_0_eco${round}_drc.rpt

# WHOLE-BLOCK ROUTE
# Every signal and clock wire is removed, the block is routed globally with the main global route's settings
# (pin access first, then ORFS GLOBAL_ROUTE_ARGS and the platform's layer adjustment of 0.25), with no overflow
# allowed, and then routed in detail from the new global routes. The cells stay where the ECO left them.
proc route_whole_block {drc_report} {
  set block [ord::get_db_block]
  set removed 0
  foreach net [$block getNets] {
    if {[routed_signal $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  utl::info FLW 84 "Whole-block route: the wires of $removed signal and clock nets are removed."
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco$::env(ECO_ROUND)_congestion.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}

if {[dict size $changed] == 0} {
  global_route -end_incremental
  utl::info FLW 61 "No net changed, so the routed wires stand as they are."
  set markers_after 0
  set attempt 0
} elseif {$round == 1} {
  global_route -end_incremental -allow_congestion
  route_whole_block $drc_report
  set attempt 1
  set markers_after [router_markers $drc_report]
} else {
  # On the routed database the incremental global route ends with congestion (GRT-0116), so
  # congestion is allowed here, and the detailed router settles the changed nets.
  global_route -end_incremental -allow_congestion

  # The router can stop on a pin of an untouched net (DRT-1231, no access point). The wire of that net
  # is removed as well, and the route runs again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$pins eq {} || $attempt == 5} {
      utl::error FLW 54 "Detailed routing failed: $message"
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] eq "NULL"} {
        utl::error FLW 57 "Detailed routing stopped twice at $pin."
      }
      odb::dbWire_destroy [$net getWire]
      utl::info FLW 55 "Route attempt $attempt stopped at $pin, so [$net getName] is routed again."
    }
  }
  set markers_after [router_markers $drc_report]

  # The router can leave markers where a changed net meets wires it did not remove. The wires of every
  # signal net that a marker names are removed, and the route runs again, three times at most.
  # The retry reroutes on the same global routes, so it stops at the first retry that does not reduce the
  # markers (run 10: 175, then 1112, then 175 again).
  set markers_last [expr {$markers_after + 1}]
  for {set retry 1} {$markers_after > 0 && $markers_after < $markers_last && $retry <= 3} {incr retry} {
    set markers_last $markers_after
    set report_file [open $drc_report r]
    set report_text [read $report_file]
    close $report_file
    set rerouted 0
    foreach name [lsort -unique [regexp -all -inline {net:\S+} $report_text]] {
      set name [string range $name 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 82 "Router marker names net $name, which the database does not hold."
      }
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    utl::info FLW 83 "Route retry $retry: $markers_after router markers, the wires of $rerouted nets named in them are removed."
    if {$rerouted == 0} {
      break
    }
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set markers_after [router_markers $drc_report]
  }

  # Markers that the retries leave send round 2 to the whole-block route as well.
  if {$markers_after > 0} {
    utl::info FLW 85 "The incremental route left $markers_after router markers, so the whole block is routed again."
    route_whole_block $drc_report
    set markers_after [router_markers $drc_report]
  }
}
utl::info FLW 53 "Router markers: $markers_before after the main route, $markers_after after the ECO route ($attempt attempts)."
if {$markers_after > 0} {
  write_db $::env(RESULTS_DIR)/6_0_eco${round}_failed.odb
  utl::error FLW 58 "The ECO route left $markers_after router markers (report $drc_report, database 6_0_eco${round}_failed.odb)."
}
if {![design_is_routed]} {
  utl::error FLW 56 "Nets are left unrouted."
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco${round}_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $output.odb
write_sdc -no_timestamp $output.sdc

# EXTRACTED TIMING
# Extraction drops the router's patches from the database in memory, so it follows the writes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $output.spef
}
report_corners after
