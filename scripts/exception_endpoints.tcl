set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode $::env(MODE)

# The kit's Liberty files warn of timing groups on outputs, and the timer of the asynchronous clock pair.
suppress_message STA 1212
suppress_message STA 1010

# LIBRARIES OF THE CORNER
foreach flavour {L R SL} {
  foreach {group date} {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# The parasitics are read before the SDC, whose port budgets take the mean clock arrival.
read_db $::env(ODB)
read_spef $::env(SPEF)

# EXCEPTION CALLS
# Each exception command is wrapped, so that the SDC runs unchanged and every call is kept with its
# file, line and evaluated arguments. The wrapper calls the timer's command through eval, because the
# timer reads each calling command of its stack as a list, which {*} is not.
set wrapped {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups unset_path_exceptions set_case_analysis}
set calls {}

proc sdc_line {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
      return "[string map [list [pwd]/ {}] [dict get $frame file]]:[dict get $frame line]"
    }
  }
  error "a call outside the SDC files"
}

foreach command $wrapped {
  rename ::$command {}
  proc ::$command {args} [format {
    lappend ::calls [list %1$s [sdc_line] $args]
    eval ::sta::%1$s $args
  } $command]
}

set ::clock_tree_built 1
source constraints/$mode.sdc

# PATH FILTERS
# An exception covers the endpoints of the paths that match its -from, -through and -to.
proc path_filter {arguments} {
  set filter {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    }
  }
  return $filter
}

# The checks that a call removes or cuts: setup, hold or both.
proc sides {arguments} {
  set setup [expr {"-setup" in $arguments || "-max" in $arguments}]
  set hold [expr {"-hold" in $arguments || "-min" in $arguments}]
  if {$setup == $hold} {
    return {setup hold}
  }
  return [expr {$setup ? "setup" : "hold"}]
}

proc checks_of {command arguments} {
  switch $command {
    set_max_delay { return setup }
    set_min_delay { return hold }
    default { return [sides $arguments] }
  }
}

# An exception is out of force on the side that a later unset_path_exceptions with the same filter removes.
proc removed_by {index} {
  lassign [lindex $::calls $index] command site arguments
  set removed {}
  foreach later [lrange $::calls [expr {$index + 1}] end] {
    lassign $later other other_site other_arguments
    if {$other ne "unset_path_exceptions" || [path_filter $other_arguments] ne [path_filter $arguments]} {
      continue
    }
    foreach side [sides $other_arguments] {
      if {$side in [checks_of $command $arguments]} {
        lappend removed "$side by $other_site"
      }
    }
  }
  return $removed
}

# COUNTS
# The paths are found with every exception in force. A hold cut leaves the setup paths of its endpoints,
# and the delay bounds time the reset pins, which have no input delay in the sign-off modes.
proc ends_of {filter} {
  find_timing_paths -path_delay min_max {*}$filter -group_path_count 10000000 -endpoint_path_count 1
}

set excepted {}
set endpoint_sum 0
set in_force_sum 0
set path_exceptions 0
set case_analyses 0
for {set index 0} {$index < [llength $calls]} {incr index} {
  lassign [lindex $calls $index] command site arguments

  if {$command eq "set_case_analysis"} {
    incr case_analyses
    puts "CASE $mode $site set_case_analysis [lindex $arguments 0] [get_full_name [lindex $arguments 1]]"
    continue
  }
  if {$command eq "unset_path_exceptions"} {
    puts "UNSET $mode $site unset_path_exceptions [sides $arguments], no endpoint of its own"
    continue
  }
  if {$command eq "set_clock_groups"} {
    puts "FAIL $site: set_clock_groups is not counted by this script"
    exit 1
  }

  incr path_exceptions
  set endpoints {}
  set bounded {}
  set hold_timed {}
  set worst_setup ""
  foreach path_end [ends_of [path_filter $arguments]] {
    set pin [get_full_name [$path_end pin]]
    dict set endpoints $pin 1
    if {[$path_end min_max] eq "min"} {
      dict set hold_timed $pin 1
      continue
    }
    if {[$path_end is_path_delay]} {
      dict set bounded $pin 1
    }
    set slack [expr {1e12 * [$path_end slack]}]
    if {$worst_setup eq "" || $slack < $worst_setup} {
      set worst_setup $slack
    }
  }
  if {![dict size $endpoints]} {
    puts "FAIL $site: $command matches no endpoint in $mode"
    exit 1
  }

  set count [dict size $endpoints]
  set removed [removed_by $index]
  incr endpoint_sum $count
  if {![llength $removed]} {
    incr in_force_sum $count
  }
  set excepted [dict merge $excepted $endpoints]
  puts [format "EXCEPTION %s %s %s endpoints %d, %d bounded by a path delay, %d timed for hold, worst setup slack %.1f ps%s" \
    $mode $site $command $count [dict size $bounded] [dict size $hold_timed] $worst_setup \
    [expr {[llength $removed] ? ", removed for [join $removed {, }]" : ""}]]
}

# TOTALS
# Sign-off counts the path exceptions and the case analyses, and adds up the endpoints of every path
# exception, those of a removed one included.
set timed {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  dict set timed [get_full_name [$path_end pin]] 1
}
puts "TOTAL $mode: path exceptions $path_exceptions, case analyses $case_analyses, endpoint sum $endpoint_sum\
 ($in_force_sum without the removed ones), distinct excepted endpoints [dict size $excepted] of [dict size $timed] timed"
