# Hold buffer split.
# Counts every hold buffer of a database by the path that it sits on, and writes the hold timing of the
# endpoints behind them at one corner.
#
# A hold buffer is a cell that the timing repair named hold<N>. Each is followed through further hold buffers
# to the pins that it finally drives. The worst hold path into each such pin gives its class:
#   scan_port      the startpoint is a scan_in port
#   scan_same_leaf the pin is a scan flop's SI and launch and capture flops hang on one leaf clock net
#   scan_cross_leaf  the pin is a scan flop's SI and the two flops hang on different leaf clock nets
#   macro          the pin is an SRAM macro pin
#   input_port     the startpoint is another input port
#   crossing       launch and capture clocks differ
#   reset          the startpoint is a reset port or a flop of a reset synchronizer
#   register_port  launch and capture are both reg_clk
#   functional     any other path; the unit is the capture cell's top-level instance
# A buffer whose pins fall in several classes takes the class of its worst pin.
#
# Environment:
#   ODB       database to read
#   CORNER    SS, TT or FF (FF by default)
#   SDC       constraints to read (constraints/flow.sdc by default, the repair's view)
#   SPEF      extracted parasitics; without it, parasitics are estimated from placement
#   OUT       folder for buffers.csv and endpoints.csv
#   ENDPOINTS endpoints.csv of an earlier run; its endpoints are timed here instead of the hold buffers' own
#   UNBUFFERED 1 to also time the endpoints again with every hold buffer removed (the slack repaired from)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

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
read_sdc $sdc
source $platform/setRC.tcl
proc parasitics {} {
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD BUFFERS AND THE PINS THAT THEY DRIVE
proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
# The pins past a hold buffer, through further hold buffers.
proc sinks {inst} {
  set found {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lappend found {*}[sinks $load]
    } else {
      lappend found "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  return $found
}

set buffers {}
set endpoints {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set pins [lsort -unique [sinks $inst]]
  set master [$inst getMaster]
  dict set buffers [$inst getName] [list [$master getName] \
    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] $pins]
  foreach pin $pins {
    dict set endpoints $pin 1
  }
}
if {[info exists ::env(ENDPOINTS)]} {
  set endpoints {}
  set file [open $::env(ENDPOINTS)]
  gets $file
  while {[gets $file line] >= 0} {
    dict set endpoints [lindex [split $line ,] 0] 1
  }
  close $file
}
puts [format "%d hold buffers drive %d endpoints" [dict size $buffers] [dict size $endpoints]]

# CLASS OF AN ENDPOINT
proc leaf_net {cell} {
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}
proc top_instance {name} {
  regsub {^\\} $name {} name
  return [lindex [split $name "./"] 0]
}
proc classify {pin startpoint launch capture} {
  set cell [file dirname $pin]
  set inst [[ord::get_db_block] findInst $cell]
  if {$cell eq "."} {
    set inst "NULL"
  }
  set start_cell [file dirname $startpoint]
  if {[string match "scan_in*" $startpoint] || [string match "scan_port_buf_scan_in*" $start_cell]} {
    return scan_port
  }
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return macro
  }
  if {[string first / $startpoint] < 0} {
    return input_port
  }
  if {[file tail $pin] eq "SI"} {
    if {[leaf_net $cell] ne "" && [leaf_net $cell] eq [leaf_net $start_cell]} {
      return scan_same_leaf
    }
    return scan_cross_leaf
  }
  if {$launch ne $capture} {
    return crossing
  }
  if {$startpoint in {core_rst_n reg_rst_n} || [regexp {rst_sync} $start_cell]} {
    return reset
  }
  if {$capture eq "reg_clk"} {
    return register_port
  }
  return functional
}

# HOLD TIMING OF EACH ENDPOINT
# slack, the data arrival less the launch clock's latency (clock to output, wires and hold buffers), the capture
# clock's latency less the reconvergence credit and the launch clock's latency (skew), the library hold time, and the
# reconvergence credit. The hold uncertainty is the SDC's 8 ps on every path.
proc hold_row {pin} {
  set found [get_pins -quiet $pin]
  if {![llength $found]} {
    set found [get_ports -quiet $pin]
  }
  if {![llength $found]} {
    return ""
  }
  # A pin that is not a timing endpoint (a gate input behind the buffer) is timed through to its worst endpoint.
  set end ""
  foreach direction {-to -through} {
    set ends [find_timing_paths $direction $found -path_delay min -group_path_count 1]
    if {[llength $ends] && ![[lindex $ends 0] is_unconstrained]} {
      set end [lindex $ends 0]
      break
    }
  }
  if {$end eq ""} {
    return ""
  }
  set path [$end path]
  set start [$path start_path]
  set startpoint [get_full_name [$start pin]]
  regexp {^\S+ \S+ \S+ (\S+) } [$start tag] - launch
  set capture [get_name [$end target_clk]]
  # The launch clock's latency is the early clock arrival at the launch cell's clock pin (0 for a port).
  set launch_latency 0.0
  set clock_pin [get_pins -quiet [file dirname $startpoint]/CLK]
  if {[llength $clock_pin]} {
    set launch_latency [clock_arrival $clock_pin min]
  }
  set target [$end target_clk_delay]
  set uncertainty 8e-12
  set crpr [expr {$target + $uncertainty + [$end margin] - [$end data_required_time]}]
  return [list [expr {1e12 * [$end slack]}] $startpoint $launch $capture \
    [expr {1e12 * ([$end data_arrival_time] - $launch_latency)}] \
    [expr {1e12 * ($target - $crpr - $launch_latency)}] [expr {1e12 * [$end margin]}] [expr {1e12 * $crpr}] \
    [get_full_name [$end pin]]]
}

# The earliest or latest propagated clock arrival at a clock pin.
proc clock_arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock prop} [$path tag]] && ![regexp {clk_src} [$path tag]]} {
      continue
    }
    set time [$path arrival]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return [expr {$found eq "" ? 0.0 : $found}]
}

sta::worst_slack_cmd min
set rows {}
foreach pin [dict keys $endpoints] {
  set row [hold_row $pin]
  if {$row eq ""} {
    puts "FAIL $pin has no constrained hold path"
    exit 1
  }
  dict set rows $pin $row
}

set unbuffered {}
if {[info exists ::env(UNBUFFERED)] && $::env(UNBUFFERED)} {
  remove_buffers {*}[lmap name [dict keys $buffers] {sta::find_instance $name}]
  parasitics
  foreach pin [dict keys $endpoints] {
    set row [hold_row $pin]
    if {$row eq ""} {
      puts "FAIL $pin has no constrained hold path without the hold buffers"
      exit 1
    }
    dict set unbuffered $pin $row
  }
}

# WRITE
set file [open $out/endpoints.csv w]
puts $file "pin,class,unit,endpoint,startpoint,launch,capture,slack_ps,data_ps,skew_ps,hold_time_ps,crpr_ps,unbuffered_slack_ps,unbuffered_data_ps,unbuffered_skew_ps"
set classes {}
set units {}
foreach pin [dict keys $endpoints] {
  lassign [dict get $rows $pin] slack startpoint launch capture data skew hold crpr
  set reference [expr {[dict exists $unbuffered $pin] ? [dict get $unbuffered $pin] : [dict get $rows $pin]}]
  lassign $reference - ref_start ref_launch ref_capture - - - - ref_end
  set class [classify $ref_end $ref_start $ref_launch $ref_capture]
  dict set classes $pin $class
  dict set units $pin [top_instance [file dirname $ref_end]]
  set extra ",,"
  if {[dict exists $unbuffered $pin]} {
    lassign [dict get $unbuffered $pin] u_slack - - - u_data u_skew
    set extra [format "%.2f,%.2f,%.2f" $u_slack $u_data $u_skew]
  }
  puts $file [format "%s,%s,%s,%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f,%s" $pin $class [top_instance [file dirname $ref_end]] $ref_end \
    $startpoint $launch $capture $slack $data $skew $hold $crpr $extra]
}
close $file

set file [open $out/buffers.csv w]
puts $file "buffer,master,area_um2,class,unit,worst_endpoint,endpoints"
foreach name [dict keys $buffers] {
  lassign [dict get $buffers $name] master area pins
  set worst ""
  foreach pin $pins {
    if {![dict exists $rows $pin]} {
      continue
    }
    set slack [lindex [dict get $rows $pin] 0]
    if {$worst eq "" || $slack < [lindex [dict get $rows $worst] 0]} {
      set worst $pin
    }
  }
  set class [expr {$worst eq "" ? "unknown" : [dict get $classes $worst]}]
  set unit [expr {$worst eq "" ? "" : [dict get $units $worst]}]
  puts $file [format "%s,%s,%.4f,%s,%s,%s,%d" $name $master $area $class $unit $worst [llength $pins]]
}
close $file
puts "wrote $out/endpoints.csv and $out/buffers.csv"
