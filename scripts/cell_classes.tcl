# Standard cells of a database by class, with their area.
# Physical-only cells (tap, filler, decap) and the SRAM macros are left out of the count; the total is the
# standard-cell count that the targets name.
#   flops        masters DFF* and SDF*
#   clock tree   clock gates (ICG*) and the buffers of the tree: clkbuf_*, clkpad_*, delaybuf_*, sram_clkbuf_*
#   hold         buffers of the hold repair (hold<N>)
#   repair       buffers of the electrical and setup repair and of the ports: place*, wire*, rebuffer*, split*,
#                input*, output*, scan_port_buf_*, eco_port_buffer_*
#   logic        every other cell (the synthesised logic, resized or not)
# Environment: ODB, the database; BASE, optionally a second database whose cells are taken as present before;
# cells of ODB that BASE lacks are counted again on a line of their own ("new since BASE").
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_class {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} {
    return ""
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    return flops
  }
  if {[regexp {^ICG} $master] || [regexp {^(clkbuf_|clkpad_|delaybuf_|sram_clkbuf_)} $name]} {
    return "clock tree"
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(place|wire|rebuffer|split|input|output)[0-9]+$} $name] || [regexp {^(scan_port_buf_|eco_port_buffer_)} $name]} {
    return repair
  }
  return logic
}

set base {}
if {[info exists ::env(BASE)]} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(BASE)
  foreach inst [[[$db getChip] getBlock] getInsts] {
    dict set base [$inst getName] 1
  }
}

set counts {}
set areas {}
set new_count 0
set new_area 0.0
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$class eq ""} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $class
  dict set areas $class [expr {[expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}] + $area}]
  if {[info exists ::env(BASE)] && ![dict exists $base [$inst getName]]} {
    incr new_count
    set new_area [expr {$new_area + $area}]
  }
}
set total 0
set total_area 0.0
foreach class {logic flops "clock tree" hold repair} {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
  puts [format "CELLS %-12s %7d %10.1f um2" [string map {" " _} $class] $count $area]
  incr total $count
  set total_area [expr {$total_area + $area}]
}
puts [format "CELLS %-12s %7d %10.1f um2" total $total $total_area]
if {[info exists ::env(BASE)]} {
  puts [format "CELLS %-12s %7d %10.1f um2" new_since_base $new_count $new_area]
}
if {$total == 0} {
  puts "FAIL no standard cell in $::env(ODB)"
  exit 1
}
