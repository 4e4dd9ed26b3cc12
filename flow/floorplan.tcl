set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Halo kept free of rows around every macro
set halo $::env(MACRO_ROWS_HALO_X)
# Channel shared by the pins of a mirrored pair, room for their buffers and hold cells
set pin_channel 12.0
# Routing gap between the halos of neighbouring macro groups
set group_gap 2.0
# West band for the intake registers and the first filter stage next to the miss pins
set west_band 16.0

# MACROS BY ROLE
set history {}
set index {}
set contexts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_hist_b(\d)} $name -> bank]} {
    dict set history $bank $inst
  } elseif {[regexp {u_idx_m(\d)} $name -> way]} {
    dict set index $way $inst
  } elseif {[regexp {u_ctx_([ab])} $name -> word]} {
    dict set contexts $word $inst
  } else {
    utl::error FLW 1 "Macro $name has no place in the floorplan."
  }
}
if {[dict size $history] != 8 || [dict size $index] != 2 || [dict size $contexts] != 2} {
  utl::error FLW 2 "Expected 8 history banks, 2 index and 2 context macros."
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

# Place a macro with its lower-left corner at x, y, moved inward until its M4 pins sit on the M4 tracks.
proc place_flush {inst x y orient edge} {
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M4]
  set pitch [$layer getPitch]
  set offset [expr {$pitch / 4}]
  set master [$inst getMaster]
  set pin_y ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  if {$orient in {MX R180}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  set location_x [expr {round($x * $dbu)}]
  set location_y [expr {round($y * $dbu)}]
  set misalign [expr {($location_y + $pin_y - $offset) % $pitch}]
  if {$edge eq "north"} {
    set location_y [expr {$location_y - $misalign}]
  } elseif {$misalign} {
    set location_y [expr {$location_y + $pitch - $misalign}]
  }
  $inst setOrient $orient
  $inst setLocation $location_x $location_y
  $inst setPlacementStatus FIRM
}

# The west macro of each pair is mirrored about y, so that both pin edges face the shared channel.
# South macros are also mirrored about x, so that their read data pins face the band between the rows.
proc place_pair {west east x row pin_channel} {
  set block [$west getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core_ly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set core_uy [expr {[[$block getCoreArea] yMax] / double($dbu)}]
  set width [macro_width $west]
  if {$row eq "north"} {
    set y [expr {$core_uy - [macro_height $west]}]
    place_flush $west $x $y MY north
    place_flush $east [expr {$x + $width + $pin_channel}] $y R0 north
  } else {
    set y $core_ly
    place_flush $west $x $y R180 south
    place_flush $east [expr {$x + $width + $pin_channel}] $y MX south
  }
  return [expr {$x + 2 * $width + $pin_channel}]
}

# MACRO PLACEMENT
# West to east along the north edge: index pair, history row, context pair.
set channels {}

set x [expr {$core_lx + $west_band + $halo}]
set index_east [place_pair [dict get $index 0] [dict get $index 1] $x north $pin_channel]
lappend channels [list [expr {$index_east - [macro_width [dict get $index 1]] - $pin_channel}] north [dict get $index 0]]

set history_west [expr {$index_east + 2 * $halo + $group_gap}]
set x $history_west
foreach pair {{0 1} {2 3}} {
  lassign $pair first second
  set east [place_pair [dict get $history $first] [dict get $history $second] $x north $pin_channel]
  place_pair [dict get $history [expr {$first + 4}]] [dict get $history [expr {$second + 4}]] $x south $pin_channel
  set channel_west [expr {$x + [macro_width [dict get $history $first]]}]
  lappend channels [list $channel_west north [dict get $history $first]]
  lappend channels [list $channel_west south [dict get $history [expr {$first + 4}]]]
  set x [expr {$east + 2 * $halo}]
}
set history_east [expr {$x - $halo}]

set x [expr {$history_east + $group_gap + $halo}]
set contexts_east [place_pair [dict get $contexts a] [dict get $contexts b] $x north $pin_channel]
lappend channels [list [expr {$x + [macro_width [dict get $contexts a]]}] north [dict get $contexts a]]

if {$contexts_east + $halo > $core_ux} {
  utl::error FLW 4 "The north macro row ends at $contexts_east um, past the core."
}

# PIN CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the channels and leave them to buffers and hold cells.
foreach channel $channels {
  lassign $channel channel_west row inst
  set box [$inst getBBox]
  set channel_lx [expr {round(($channel_west + $halo) * $dbu)}]
  set channel_ux [expr {round(($channel_west + $pin_channel - $halo) * $dbu)}]
  set blockage [odb::dbBlockage_create $block $channel_lx [$box yMin] $channel_ux [$box yMax]]
  $blockage setSoft
}

# PIN SEGMENTS
# Each group of ports gets one edge segment. Its ports are spread evenly in name order on the layer's tracks.
# The clock and reset pins sit in the south pin channel nearest the middle of the die.
set south_centre_channel {}
foreach channel $channels {
  lassign $channel channel_west row
  if {$row ne "south"} {
    continue
  }
  set middle [expr {$channel_west + $pin_channel / 2.0}]
  if {$south_centre_channel eq "" || abs($middle - $die_ux / 2.0) < abs($south_centre_channel - $die_ux / 2.0)} {
    set south_centre_channel $middle
  }
}

set segments [list \
  [list {^miss0_} west [expr {$core_uy - 1.0}] [expr {$die_uy / 2.0 + 1.0}]] \
  [list {^miss1_} west [expr {$die_uy / 2.0 - 1.0}] [expr {$core_ly + 1.0}]] \
  [list {^pf0_} east [expr {$core_uy - 1.0}] [expr {$die_uy / 2.0 + 1.0}]] \
  [list {^pf1_} east [expr {$die_uy / 2.0 - 1.0}] [expr {$core_ly + 1.0}]] \
  [list {^reg_} south [expr {$core_lx + 2.0}] [expr {$history_west - 2.0}]] \
  [list {^scan_} south [expr {$history_east + 2.0}] [expr {$core_ux - 2.0}]] \
  [list {^core_(clk|rst_n)$} south [expr {$south_centre_channel - 1.0}] [expr {$south_centre_channel + 1.0}]] \
]

proc port_order {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [format "%s %05d" $base $bit]
  }
  return [format "%s %05d" $name 0]
}

proc place_segment {ports side from to} {
  set tech [ord::get_db_tech]
  set die [[ord::get_db_block] getDieArea]
  if {$side eq "south"} {
    set layer [$tech findLayer M5]
  } else {
    set layer [$tech findLayer M4]
  }
  set dbu [$tech getDbUnitsPerMicron]
  set die_ux [expr {[$die xMax] / double($dbu)}]
  set pitch [expr {[$layer getPitch] / double($dbu)}]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set offset [expr {$pitch / 4.0}]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set position $from
  set last ""
  foreach port $ports {
    set track [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
    if {$last ne "" && abs($track - $last) < $pitch / 2.0} {
      set track [expr {$last + ($to > $from ? $pitch : -$pitch)}]
    }
    set last $track
    if {$side eq "west"} {
      place_pin -pin_name $port -layer M4 -location [list 0 $track] -pin_size [list [expr {4 * $width}] $width] -force_to_die_boundary
    } elseif {$side eq "east"} {
      place_pin -pin_name $port -layer M4 -location [list $die_ux $track] -pin_size [list [expr {4 * $width}] $width] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer M5 -location [list $track 0] -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# PIN PLACEMENT
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend unplaced [$bterm getName]
}
foreach segment $segments {
  lassign $segment pattern side from to
  set ports [lsearch -all -inline -regexp $unplaced $pattern]
  set ports [lsort -command {apply {{a b} {string compare [port_order $a] [port_order $b]}}} $ports]
  place_segment $ports $side $from $to
  set unplaced [lsearch -all -inline -not -regexp $unplaced $pattern]
}
if {[llength $unplaced]} {
  utl::error FLW 5 "Ports without a segment: $unplaced"
}
