# ROUTER MARKERS
# Counts the markers in a report of the detailed router (detailed_route -output_drc). Each marker is a
# "violation type:" line followed by its "srcs:" and "bbox" lines. A missing report or any other line
# is an error, so an unread report never counts as clean.
# Sourced (flow/eco.tcl), it defines router_markers. Run as "tclsh scripts/router_markers.tcl REPORT",
# it prints the count and exits 1 when the report holds a marker or cannot be read.
proc router_markers {report} {
  if {![file exists $report]} {
    error "FAIL the router's report $report is missing"
  }
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set count 0
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^violation type: } $line]} {
      incr count
    } elseif {![regexp {^\s+(srcs:|bbox = )} $line] && [string trim $line] ne ""} {
      error "FAIL $report line $number is not part of a marker: $line"
    }
  }
  return $count
}

if {[info exists ::argv0] && [file tail $::argv0] eq "router_markers.tcl"} {
  if {[catch {router_markers [lindex $::argv 0]} count]} {
    puts $count
    exit 1
  }
  if {$count > 0} {
    puts "FAIL $count router markers in [lindex $::argv 0]"
    exit 1
  }
  puts "PASS no router marker in [lindex $::argv 0]"
}
