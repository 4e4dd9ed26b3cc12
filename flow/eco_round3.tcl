source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ECO ROUND 3
# Rounds 1 and 2 of the ECO (flow/eco.tcl) leave two kinds of miss that only the routed extraction shows.
# - Clock skew. flow/eco_clock_trim.tcl trims the clock buffers on the routed database's extraction, and round 1
#   then routes the whole block again. In the release 1.4 build the trim brought the core_clk flops at SS from
#   38.5 to 26.6 ps of skew, and after round 2 scripts/clock_tree.tcl read 269.1 to 300.3 ps (31.2 ps of skew,
#   against a limit of 30 ps, and 0.3 ps of insertion over the limit of 300 ps).
# - Slew and capacitance. repair_design times each net that it examines from the net's global route. A net whose
#   routed wire loads its driver more than that estimate can miss a limit in the extraction that repair_design
#   does not see. In the same build, round 2's extraction showed 4 load pins of net _015649_ (an INVx1 that
#   drives 8 loads 127 um away) at 340.7 ps against the 320 ps limit at the slow corner, and its repair_design
#   found no miss.
# - Hold. Round 2's repair_timing -hold times the nets around a move that it tries and takes back from their
#   global routes, and keeps that estimate. In the release 1.5 build it ended with 8 hold buffers elsewhere and no
#   change on the path to u_hist_b0.u_ram/wd_in[55], which it then read at +4.92 ps; its own extraction after
#   routing read -3.13 ps at the fast corner, as before the round.
# This round starts from round 2's database and extraction, in a session of its own.
# - CLOCK VT TRIM: a leaf clock buffer whose flops all lie late in the window takes its SLVT twin, and one whose
#   flops all lie early its RVT twin. A twin has the same footprint and pins, so no wire changes.
# - DRIVER RESIZE: the driver of each net that misses a slew or capacitance limit at any corner takes the
#   smallest stronger cell of the same function and Vt under which the net has no miss and every pin of a net
#   with a slew miss stays within 80% of its slew limit (slew_share), since the net is routed again.
# - HOLD BUFFERS: each endpoint whose hold slack at the fast corner in the extraction is below hold_goal gets
#   BUFx2 RVT buffers in front of its pin, one at a time, until the estimate reaches hold_goal (four at most).
#   The endpoint must keep setup_floor of setup slack.
# Then it legalises the resized and new cells, routes their nets and extracts, as round 2 does. The round fails
# if the extraction then shows a negative setup or hold slack at any corner.
#   ECO_INPUT   the stem of the starting database and its SPEF (round 2's output)
#   ECO_OUTPUT  the stem of the database, SDC and SPEF that the round writes
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set slew_share 0.8
set hold_goal 2.0
set setup_floor 50.0
set hold_limit 4
utl::info FLW 90 "ECO round 3 from $input.odb to $output.odb."

# ROUTED DATABASE AND ITS EXTRACTION
read_db $input.odb
set ::clock_tree_built 1
read_sdc $::env(OSIMO_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $input.spef
}

proc routed_signal {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}}]
}

# Each slew or capacitance miss at any corner, as "kind pin limit" triples from report_check_types
# (kind slew or capacitance; the limit in ps or fF).
proc electrical_misses {} {
  set misses {}
  foreach corner $::env(CORNERS) {
    foreach kind {slew capacitance} {
      with_output_to_variable text "report_check_types -max_$kind -violators -scenes $corner"
      foreach {line pin limit} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
        lappend misses [list $kind $pin $limit]
      }
    }
  }
  return $misses
}

# The misses that remain on one net.
proc net_misses {name} {
  set misses {}
  foreach miss [electrical_misses] {
    if {[get_full_name [get_nets -of_objects [get_pins [lindex $miss 1]]]] eq $name} {
      lappend misses $miss
    }
  }
  return $misses
}

proc report_corners {when} {
  utl::report "Timing $when ECO round 3"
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

# The cells that can take a driver's place: the same name before the drive strength and the same Vt suffix
# (INVx1_ASAP7_75t_SL: INV and SL), the same pins, usable by the flow, and larger, smallest first.
proc stronger_cells {master} {
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} [$master getName] all base vt]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set name [$other getName]
      if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_${vt}\$" $name]} {
        continue
      }
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      if {[$other getWidth] <= [$master getWidth]} {
        continue
      }
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable && [sta::find_liberty_cell $name] ne "NULL"} {
        lappend cells [list [$other getWidth] $name]
      }
    }
  }
  return [lmap cell [lsort -integer -index 0 $cells] {lindex $cell 1}]
}

# Each endpoint whose hold slack at the fast corner is below hold_goal ps, as "pin slack" pairs, from the end
# report of report_checks (lines "pin (cell) required arrival slack (VIOLATED|MET)").
proc hold_misses {} {
  set scene [lindex $::env(CORNERS) end]
  with_output_to_variable text "report_checks -path_delay min -scenes $scene -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $::hold_goal -format end"
  set misses {}
  foreach {line pin slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((?:VIOLATED|MET)\)} $text] {
    lappend misses [list $pin $slack]
  }
  return $misses
}

proc net_slew_share {net limit} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew / $limit)}]
  }
  return $worst
}

report_corners before

# CLOCK VT TRIM
# The core_clk flops' latency at the slow corner, midway between early and late arrival, as scripts/clock_tree.tcl
# takes it. Macros are left out, as that measure does. The window of vt_goal ps is the one that the leaves' flops
# fall out of least (the rule of flow/eco_clock_trim.tcl). A leaf buffer (one that drives flops) whose flops
# all lie late (some past the window, none before it) tries its SLVT twin, and one whose flops all lie early its
# RVT twin. The twin is kept when it brings the leaf's flops closer to the window by 0.2 ps or more, setup at
# the slow corner stays at least min(vt_setup_floor, its value before) and hold at the fast corner at least
# min(vt_hold_floor, its value before). Three rounds at most.
set vt_goal 20.0
set vt_setup_floor 5e-12
set vt_hold_floor 3e-12
set vt_scene [lindex $::env(CORNERS) 0]
set vt_setup_scene [sta::find_scene [lindex $::env(CORNERS) 0]]
set vt_hold_scene [sta::find_scene [lindex $::env(CORNERS) end]]

proc vt_latency {pin} {
  set early ""
  set late ""
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ $::vt_scene .*\\(clock prop" [$path tag]]} {
        continue
      }
      set time [expr {1e12 * [$path arrival]}]
      if {$side eq "min" && ($early eq "" || $time < $early)} {
        set early $time
      }
      if {$side eq "max" && ($late eq "" || $time > $late)} {
        set late $time
      }
    }
    $paths finish
  }
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc vt_span {pins} {
  set times [lmap pin $pins {vt_latency $pin}]
  set times [lsearch -all -inline -not -exact $times ""]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc vt_outside {span low} {
  lassign $span a b
  return [expr {max(0.0, $low - $a) + max(0.0, $b - $low - $::vt_goal)}]
}

# Leaf buffers below the core_clk port, through buffers and clock gates, each with its flops' clock pins.
set vt_leaves {}
proc vt_walk {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(DFF|SDF)} $master] && $pin eq "CLK"} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
        }
      }
      if {[regexp {^BUF} [[[[ord::get_db_block] findInst $driver] getMaster] getName]]} {
        dict lappend ::vt_leaves $driver [sta::find_pin [$inst getName]/CLK]
      }
    } elseif {([regexp {^BUF} $master] && $pin eq "A") || ([regexp {^ICG} $master] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          vt_walk [$output getNet]
        }
      }
    }
  }
}
vt_walk [[$block findBTerm core_clk] getNet]

proc vt_slacks {} {
  sta::worst_slack_cmd max
  return [list [sta::worst_slack_scene $::vt_setup_scene max] [sta::worst_slack_scene $::vt_hold_scene min]]
}

set vt_changed {}
foreach vt_round {1 2 3} {
  set spans {}
  dict for {leaf pins} $vt_leaves {
    dict set spans $leaf [vt_span $pins]
  }
  set earliest [tcl::mathfunc::min {*}[lmap {leaf span} $spans {lindex $span 0}]]
  set latest [tcl::mathfunc::max {*}[lmap {leaf span} $spans {lindex $span 1}]]
  utl::info FLW 105 [format "Clock Vt trim round %d: core_clk flops at %.1f to %.1f ps at the %s corner, skew %.1f ps." \
    $vt_round $earliest $latest $vt_scene [expr {$latest - $earliest}]]
  if {$latest - $earliest <= $vt_goal} {
    break
  }
  # The window's start: the leaf's earliest flop that leaves the least outside the window, summed over leaves.
  set low ""
  set low_outside ""
  dict for {leaf span} $spans {
    set start [lindex $span 0]
    set outside 0.0
    dict for {other other_span} $spans {
      set outside [expr {$outside + [vt_outside $other_span $start]}]
    }
    if {$low_outside eq "" || $outside < $low_outside} {
      set low $start
      set low_outside $outside
    }
  }
  set changes 0
  dict for {leaf span} $spans {
    lassign $span a b
    set master [[[$block findInst $leaf] getMaster] getName]
    if {$a > $low && $b > $low + $vt_goal} {
      set twin [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
    } elseif {$b < $low + $vt_goal && $a < $low} {
      set twin [regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R}]
    } else {
      continue
    }
    if {$twin eq $master || [[ord::get_db] findMaster $twin] eq "NULL"} {
      continue
    }
    lassign [vt_slacks] setup_before hold_before
    set outside [vt_outside $span $low]
    replace_cell [sta::find_instance $leaf] $twin
    lassign [vt_slacks] setup_after hold_after
    set trial [vt_outside [vt_span [dict get $vt_leaves $leaf]] $low]
    if {$trial < $outside - 0.2 && $setup_after >= min($vt_setup_floor, $setup_before)
        && $hold_after >= min($vt_hold_floor, $hold_before)} {
      dict set vt_changed $leaf $twin
      incr changes
      utl::info FLW 106 [format "%s (%d flops): %s to %s, %.1f ps outside the window before and %.1f ps after." \
        $leaf [llength [dict get $vt_leaves $leaf]] $master $twin $outside $trial]
    } else {
      replace_cell [sta::find_instance $leaf] $master
    }
  }
  if {$changes == 0} {
    break
  }
}
utl::info FLW 107 "Clock Vt trim: [dict size $vt_changed] leaf clock buffers take a twin of another Vt."

# DRIVER RESIZE
# The misses are grouped by net. A net's slew limit is the lowest slew limit among its misses; a net with only
# capacitance misses needs only to be rid of them.
set limits {}
foreach miss [electrical_misses] {
  lassign $miss kind pin limit
  set name [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {![dict exists $limits $name]} {
    dict set limits $name {}
  }
  if {$kind eq "slew" && ([dict get $limits $name] eq {} || $limit < [dict get $limits $name])} {
    dict set limits $name $limit
  }
}
utl::info FLW 91 "[dict size $limits] nets miss a slew or capacitance limit in the extraction."
set holds [hold_misses]
utl::info FLW 110 "[llength $holds] endpoints lie below $hold_goal ps of hold slack at the fast corner in the extraction."
if {[dict size $limits] == 0 && [dict size $vt_changed] == 0 && [llength $holds] == 0} {
  # Nothing changed: the database, its SDC and its extraction are written on as they are.
  write_db $output.odb
  write_sdc -no_timestamp $output.sdc
  file copy -force $input.spef $output.spef
  utl::info FLW 104 "No clock buffer and no net needs a change, so the round changes nothing."
  exit 0
}

remove_fillers

# ROUTED STATE
# Taken after the clock Vt trim: a twin keeps its place and its wires, so it counts as unchanged below.
set routed_insts {}
foreach inst [$block getInsts] {
  dict set routed_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# DRIVER RESIZE
global_route -start_incremental
dict for {name limit} $limits {
  set net [$block findNet $name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
    utl::error FLW 92 "Net $name misses a limit, and its driver is not a standard cell."
  }
  set before [[$driver getMaster] getName]
  set chosen ""
  set share 0.0
  foreach candidate [stronger_cells [$driver getMaster]] {
    replace_cell [$driver getName] $candidate
    if {[net_misses $name] ne {}} {
      continue
    }
    if {$limit ne {}} {
      set share [net_slew_share [get_nets $name] $limit]
      if {$share > $slew_share} {
        continue
      }
    }
    set chosen $candidate
    break
  }
  if {$chosen eq ""} {
    utl::error FLW 93 "No stronger cell of $before rids net $name of its misses with its slew within [expr {$slew_share * 100}]% of its limit."
  }
  if {$limit ne {}} {
    utl::info FLW 94 "[$driver getName] on net $name: $before to $chosen, worst slew [format %.0f [expr {$share * 100}]]% of $limit ps."
  } else {
    utl::info FLW 94 "[$driver getName] on net $name: $before to $chosen, no capacitance miss left."
  }
}
set left [llength [electrical_misses]]
if {$left > 0} {
  utl::error FLW 95 "$left slew or capacitance misses are left after the resize."
}

# HOLD BUFFERS
# A buffer goes between the endpoint pin and its net, placed at the pin; the legalisation below moves it to the
# nearest free site. Its output net is new and short, and the old net keeps its route to the pin's place. The
# estimate after each buffer times the changed nets without parasitics, so it reads less delay than the route
# will give; the extraction at the end of the round is the judge.
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_count 0
foreach miss [hold_misses] {
  lassign $miss name slack
  set pin [sta::find_pin $name]
  set setup [get_property $pin slack_max]
  if {$setup < $setup_floor} {
    utl::error FLW 111 "$name lies at $slack ps of hold slack, below the goal, and has only $setup ps of setup slack."
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set added 0
  while {$slack < $hold_goal && $added < $hold_limit} {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $hold_master eco_hold_$hold_count]
    set inner [odb::dbNet_create $block eco_hold_net_$hold_count]
    $iterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr hold_count
    incr added
    set slack [get_property $pin slack_min]
  }
  utl::info FLW 112 [format "%s: %d hold buffers, hold slack %.2f ps estimated, setup slack %.2f ps before." \
    $name $added $slack $setup]
}
global_connect

# LEGALISATION
# Cells that this round left as they were are locked, so only resized and new cells move.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $routed_insts [$inst getName]]} {
    continue
  }
  if {[lindex [dict get $routed_insts [$inst getName]] 0] ne [[$inst getMaster] getName]} {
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
# Every net on a resized, moved or new cell is routed again.
set changed {}
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $routed_insts [$inst getName]] && [dict get $routed_insts [$inst getName]] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[routed_signal $net]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 96 "[dict size $changed] nets changed, and their wires are removed."

# ROUTING
# As in round 2 (flow/eco.tcl, ROUTING): the changed nets are routed on their new global routes and the rest keep
# their wires. A route that stops on a pin of an untouched net (DRT-1231) removes that net's wire as well and
# runs again. This round must end with no router marker.
source $::env(PROJECT_DIR)/scripts/router_markers.tcl
set drc_report $::env(REPORTS_DIR)/6_0_eco3_drc.rpt
if {[dict size $changed] == 0} {
  global_route -end_incremental
  utl::info FLW 108 "No net changed, so the routed wires stand as they are."
  set attempt 0
  set markers 0
} else {
  global_route -end_incremental -allow_congestion
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$pins eq {} || $attempt == 5} {
      utl::error FLW 97 "Detailed routing failed: $message"
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] eq "NULL"} {
        utl::error FLW 98 "Detailed routing stopped twice at $pin."
      }
      odb::dbWire_destroy [$net getWire]
      utl::info FLW 99 "Route attempt $attempt stopped at $pin, so [$net getName] is routed again."
    }
  }
  set markers [router_markers $drc_report]
}
utl::info FLW 100 "Router markers after ECO round 3: $markers ($attempt attempts)."
if {$markers > 0} {
  write_db $::env(RESULTS_DIR)/6_0_eco3_failed.odb
  utl::error FLW 101 "ECO round 3 left $markers router markers (report $drc_report)."
}
if {![design_is_routed]} {
  utl::error FLW 102 "Nets are left unrouted."
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco3_antennas.log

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
set left [llength [electrical_misses]]
if {$left > 0} {
  utl::error FLW 103 "$left slew or capacitance misses are left in the extraction after ECO round 3."
}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {side kind} {max setup min hold} {
    set slack [sta::worst_slack_scene $scene $side]
    if {$slack < 0} {
      utl::error FLW 113 "The extraction after ECO round 3 reads [sta::format_time $slack 2] ps of $kind slack at the $corner corner."
    }
  }
}
set spans [lmap {leaf pins} $vt_leaves {vt_span $pins}]
set earliest [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
set latest [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
utl::info FLW 109 [format "After ECO round 3: core_clk flops at %.1f to %.1f ps at the %s corner, skew %.1f ps." \
  $earliest $latest $vt_scene [expr {$latest - $earliest}]]
