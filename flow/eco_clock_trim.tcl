# CLOCK TREE TRIM ON EXTRACTED PARASITICS
# The clock tree stage balances its flops on wires estimated from placement. On release 1.0 the estimate put the
# core_clk flops within 21.9 ps of each other at SS, and the routed, extracted tree spread them over 29.4 ps: the
# extracted latency was 16.4 ps lower on average, with 3.6 ps of standard deviation from flop to flop, and the
# flops of one leaf buffer moved together (0.26 ps of deviation within a leaf). Whole gated subtrees moved: the
# u_regfile.stat_clk leaves ended latest and u_lane1.data_clk leaves earliest. A single clock wire resistance and
# capacitance for the estimate (M3, M4, M6, M7 or M5 scaled) tracked the extraction no better than M5 (3.8 to
# 6.7 ps of deviation), and global-route parasitics tracked it worse (5.2 ps).
# So the clock buffers are trimmed here, at the slow corner, on the routed wires' extraction: a buffer whose flops
# all lie on one side of the window is sized one or more steps up (earlier) or down (later), and the change
# is kept when it brings the flops closer to the window. Resized buffers are legalised and their nets
# routed again with the other ECO changes.
#
# This script runs on its own, before flow/eco.tcl, on the routed database and its extraction, and writes the
# buffers to resize and their new masters to 6_0_clock_trim.txt in the ECO's results. flow/eco.tcl resizes them.
# The same run chooses the SLVT cells that take their LVT twin (section VT RECOVERY) and adds them to the list.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(OSIMO_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

set trim_goal 20.0
set trim_scene [lindex $::env(CORNERS) 0]
set trim_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Latency of a flop at the trim scene, midway between its early and late arrival, as scripts/clock_tree.tcl takes it.
proc trim_latency {pin} {
  set early ""
  set late ""
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ $::trim_scene .*\\(clock prop" [$path tag]]} {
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

# THE TREE
# Every buffer and clock gate below the core_clk port, with the flops that each drives; macros are left out, as the
# skew measure does.
set trim_children {}
set trim_flops {}
set trim_depth {}
proc trim_walk {net parent depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(DFF|SDF)} $master] && $pin eq "CLK"} {
      dict lappend ::trim_flops $parent [sta::find_pin [$inst getName]/CLK]
    } elseif {([regexp {^BUF} $master] && $pin eq "A") || ([regexp {^ICG} $master] && $pin eq "CLK")} {
      dict lappend ::trim_children $parent [$inst getName]
      dict set ::trim_depth [$inst getName] $depth
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          trim_walk [$output getNet] [$inst getName] [expr {$depth + 1}]
        }
      }
    }
  }
}
trim_walk [[[ord::get_db_block] findBTerm core_clk] getNet] root 0

# Flops below a node
proc trim_below {node} {
  set pins {}
  if {[dict exists $::trim_flops $node]} {
    lappend pins {*}[dict get $::trim_flops $node]
  }
  if {[dict exists $::trim_children $node]} {
    foreach child [dict get $::trim_children $node] {
      lappend pins {*}[trim_below $child]
    }
  }
  return $pins
}
set trim_subtree {}
foreach node [dict keys $trim_depth] {
  if {[regexp {^BUF} [get_property [get_cells $node] ref_name]]} {
    set pins [trim_below $node]
    if {[llength $pins]} {
      dict set trim_subtree $node $pins
    }
  }
}

proc trim_span {pins} {
  set low ""
  set high ""
  foreach pin $pins {
    set time [trim_latency $pin]
    if {$time eq ""} {
      continue
    }
    if {$low eq "" || $time < $low} {
      set low $time
    }
    if {$high eq "" || $time > $high} {
      set high $time
    }
  }
  return [list $low $high]
}

# The window of trim_goal that the flops of the leaf buffers fall out of least, summed over leaves.
proc trim_window {spans} {
  set best_low ""
  set best_outside ""
  foreach {leaf span} $spans {
    set low [lindex $span 0]
    set outside 0.0
    foreach {other other_span} $spans {
      lassign $other_span a b
      set outside [expr {$outside + max(0.0, $low - $a) + max(0.0, $b - $low - $::trim_goal)}]
    }
    if {$best_outside eq "" || $outside < $best_outside} {
      set best_low $low
      set best_outside $outside
    }
  }
  return $best_low
}

proc trim_outside {span low} {
  lassign $span a b
  return [expr {max(0.0, $low - $a) + max(0.0, $b - $low - $::trim_goal)}]
}

# The extraction is read again before each measure, so that no resized cell's nets are timed from an estimate.
proc trim_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
  }
  sta::worst_slack_cmd max
}

proc trim_ancestor_touched {node touched} {
  foreach {parent children} $::trim_children {
    if {$node in $children} {
      if {[dict exists $touched $parent]} {
        return 1
      }
      return [trim_ancestor_touched $parent $touched]
    }
  }
  return 0
}

# ROUNDS
# Each round finds the window from the leaves, then walks the buffers top down. A buffer whose flops all lie
# late (some past the window, none before it) is sized up; one whose flops all lie early is sized down, by the
# step of up to three sizes that brings its flops closest to the window. Below a resized buffer nothing else
# changes in that round.
set ::trim_resized {}
sta::worst_slack_cmd max
foreach round {1 2 3 4 5} {
  if {$round > 1} {
    trim_parasitics
  }
  set spans {}
  dict for {node pins} $trim_subtree {
    dict set spans $node [trim_span $pins]
  }
  set leaf_spans {}
  dict for {node span} $spans {
    if {[dict exists $trim_flops $node]} {
      dict set leaf_spans $node $span
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap {node span} $leaf_spans {lindex $span 0}]]
  set latest [tcl::mathfunc::max {*}[lmap {node span} $leaf_spans {lindex $span 1}]]
  utl::info FLW 70 [format "Clock trim round %d: core_clk flops at %.1f to %.1f ps at the %s corner, skew %.1f ps." \
    $round $earliest $latest $trim_scene [expr {$latest - $earliest}]]
  if {$latest - $earliest <= $trim_goal} {
    break
  }
  set low [trim_window $leaf_spans]
  set touched {}
  foreach node [lsort -command {apply {{a b} {expr {[dict get $::trim_depth $a] - [dict get $::trim_depth $b]}}}} [dict keys $spans]] {
    lassign [dict get $spans $node] a b
    if {$a > $low && $b > $low + $trim_goal} {
      set step 1
    } elseif {$b < $low + $trim_goal && $a < $low} {
      set step -1
    } else {
      continue
    }
    if {[trim_ancestor_touched $node $touched]} {
      continue
    }
    set inst [sta::find_instance $node]
    set master [get_property [get_cells $node] ref_name]
    set index [lsearch $trim_sizes $master]
    if {$index < 0} {
      continue
    }
    set outside [trim_outside [list $a $b] $low]
    set best $master
    set best_outside $outside
    for {set next [expr {$index + $step}]} {$next >= 0 && $next < [llength $trim_sizes] && abs($next - $index) <= 3} {incr next $step} {
      replace_cell $inst [lindex $trim_sizes $next]
      sta::worst_slack_cmd max
      set trial [trim_outside [trim_span [dict get $trim_subtree $node]] $low]
      if {$trial < $best_outside - 0.2} {
        set best [lindex $trim_sizes $next]
        set best_outside $trial
      }
    }
    replace_cell $inst $best
    if {$best ne $master} {
      dict set touched $node 1
      dict set ::trim_resized $node $best
      utl::info FLW 71 [format "%s (%d flops): %s to %s, %.1f ps outside the window before and %.1f ps after." \
        $node [llength [dict get $trim_subtree $node]] $master $best $outside $best_outside]
    }
  }
  if {[dict size $touched] == 0} {
    break
  }
}
utl::info FLW 72 "Clock trim resizes [dict size $::trim_resized] clock buffers."

# VT RECOVERY
# Synthesis and the repairs leave SLVT cells on paths with far more setup slack than they need. An SLVT cell
# whose every output has at least vt_slack of setup slack at the slow corner, on the extraction and after the
# trim, takes its LVT twin. The twin has the same footprint and pins, so the ECO keeps the cell's place and its
# nets' wires. Release 1.0 had 8,369 SLVT cells of 66,316 (12.6%); run 9, with 6,067 fewer hold buffers, had
# 8,316 of 60,249 (13.8%). On run 9's routed database this step found 1,089 SLVT cells with at least 300 ps
# and gave them all their LVT twin in one batch: setup at the slow corner went from +2.97 to +3.09 ps, hold at
# the fast corner from +3.26 to +4.83 ps, and the share would fall to 12.0%.
# vt_slack is a quarter of the 1,176 ps period, in the SDC's unit (ps). Cells on clock nets and cells with no
# timed path are left as they are. The cells change in batches from the largest slack down; a batch that
# lowers the worst setup slack at the slow corner or the worst hold slack at the fast corner is undone, and the
# batch size is halved.
set vt_slack 300.0
set vt_setup_scene [sta::find_scene [lindex $::env(CORNERS) 0]]
set vt_hold_scene [sta::find_scene [lindex $::env(CORNERS) end]]
set db [ord::get_db]
proc vt_worst {} {
  return [list [sta::worst_slack_scene $::vt_setup_scene max] [sta::worst_slack_scene $::vt_hold_scene min]]
}
proc vt_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_SL$} $master]} {
      continue
    }
    set twin [$::db findMaster [regsub {_SL$} $master _L]]
    if {$twin eq "NULL"} {
      continue
    }
    set worst ""
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
      if {[$iterm isOutputSignal]} {
        set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack eq "" || $slack > 1e20} {
          continue
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {!$clock && $worst ne "" && $worst >= $::vt_slack} {
      lappend found [list $worst $inst [$twin getName]]
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

trim_parasitics
set vt_before [vt_worst]
set vt_swapped {}
set vt_batch 400
set vt_list [vt_candidates]
utl::info FLW 79 [format "Vt recovery: %d SLVT cells with at least %.0f ps of setup slack; setup %.2f ps at %s, hold %.2f ps at %s." \
  [llength $vt_list] $vt_slack [expr {1e12 * [lindex $vt_before 0]}] [lindex $::env(CORNERS) 0] \
  [expr {1e12 * [lindex $vt_before 1]}] [lindex $::env(CORNERS) end]]
while {[llength $vt_list] > 0 && $vt_batch >= 25} {
  set chosen [lrange $vt_list 0 [expr {$vt_batch - 1}]]
  set undo {}
  foreach entry $chosen {
    lassign $entry slack inst twin
    lappend undo [list $inst [[$inst getMaster] getName]]
    replace_cell [sta::find_instance [$inst getName]] $twin
  }
  trim_parasitics
  set vt_after [vt_worst]
  if {[lindex $vt_after 0] < [lindex $vt_before 0] || [lindex $vt_after 1] < [lindex $vt_before 1]} {
    foreach entry $undo {
      lassign $entry inst master
      replace_cell [sta::find_instance [$inst getName]] $master
    }
    trim_parasitics
    utl::info FLW 80 [format "Vt recovery: a batch of %d cells took setup to %.2f ps and hold to %.2f ps; undone." \
      [llength $chosen] [expr {1e12 * [lindex $vt_after 0]}] [expr {1e12 * [lindex $vt_after 1]}]]
    set vt_batch [expr {$vt_batch / 2}]
    continue
  }
  foreach entry $chosen {
    lassign $entry slack inst twin
    dict set vt_swapped [$inst getName] $twin
  }
  set vt_list [lrange $vt_list [llength $chosen] end]
}
set vt_final [vt_worst]
utl::info FLW 81 [format "Vt recovery: %d SLVT cells take their LVT twin; setup %.2f ps at %s, hold %.2f ps at %s." \
  [dict size $vt_swapped] [expr {1e12 * [lindex $vt_final 0]}] [lindex $::env(CORNERS) 0] \
  [expr {1e12 * [lindex $vt_final 1]}] [lindex $::env(CORNERS) end]]

# THE LIST
# flow/eco.tcl resizes the clock buffers and swaps the Vt of the other cells, in this order.
set handle [open $::env(RESULTS_DIR)/6_0_clock_trim.txt w]
puts $handle "# Cells to change, chosen by flow/eco_clock_trim.tcl on [file tail $::env(ECO_SOURCE)]/6_final.odb: instance, master."
puts $handle "# Clock buffers resized by the trim"
dict for {node master} $::trim_resized {
  puts $handle [list $node $master]
}
puts $handle "# SLVT cells that take their LVT twin (Vt recovery)"
dict for {node master} $vt_swapped {
  puts $handle [list $node $master]
}
close $handle
