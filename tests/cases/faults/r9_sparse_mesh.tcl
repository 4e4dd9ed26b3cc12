# deliberate test bug: design review R9 undone and made worse.
# Removes most of the M8 and M9 mesh of the routed database: each rail keeps one M8 strap per
# bump row and the M9 straps under its bump pads, and loses every other M8 and M9 strap with the
# V7 and V8 cuts and the pins on it. Current then reaches the core through M7 over up to 50 um.
set bump_pitch 50.0
set pad_half 8.0
set first {VDD 25.0 VSS 50.0}

set database build/flow/results/asap7/osimo_ipf/eco/6_final.odb
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

foreach rail {VDD VSS} {
  # BUMP ROWS AND COLUMNS
  set columns {}
  for {set x [dict get $first $rail]} {$x < $die_ux} {set x [expr {$x + $bump_pitch}]} {
    lappend columns $x
  }
  set rows {}
  for {set y [dict get $first $rail]} {$y < $die_uy} {set y [expr {$y + $bump_pitch}]} {
    lappend rows $y
  }

  # MESH STRAPS
  set m8 {}
  set m9 {}
  set vias {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias $box
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend m8 $box
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        lappend m9 $box
      }
    }
  }

  # M8 straps nearest each bump row are kept
  set keep {}
  foreach y $rows {
    set best ""
    set best_distance 1e9
    foreach box $m8 {
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
      if {$distance < $best_distance} {
        set best $box
        set best_distance $distance
      }
    }
    lappend keep $best
  }
  set removed {}
  foreach box $m8 {
    if {$box ni $keep} {
      lappend removed $box
    }
  }

  # M9 straps under a bump pad are kept, because the supply sources sit on them
  foreach box $m9 {
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set under_pad 0
    foreach x $columns {
      if {abs($centre - $x) <= $pad_half} {
        set under_pad 1
      }
    }
    if {!$under_pad} {
      lappend removed $box
    }
  }

  # V7 and V8 cuts whose centre lies on a removed strap
  set rectangles {}
  foreach box $removed {
    lappend rectangles [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set cuts 0
  foreach box $vias {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    if {[lsearch -exact $layers M8] < 0} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach rectangle $rectangles {
      lassign $rectangle layer lx ly ux uy
      if {[lsearch -exact $layers $layer] >= 0 && $x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
        odb::dbSBox_destroy $box
        incr cuts
        break
      }
    }
  }

  # Pins of the removed M9 straps
  # The rail's pin holds one box per M9 strap, so it is made again from the boxes that stay.
  set pins 0
  foreach bterm [[$block findNet $rail] getBTerms] {
    foreach pin [$bterm getBPins] {
      set status [$pin getPlacementStatus]
      set kept {}
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set on_removed 0
        foreach rectangle $rectangles {
          lassign $rectangle layer lx ly ux uy
          if {$layer eq [[$box getTechLayer] getName] && $x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
            set on_removed 1
          }
        }
        if {$on_removed} {
          incr pins
        } else {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      foreach box $kept {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus $status
    }
  }

  set removed_m8 [expr {[llength $m8] - [llength $keep]}]
  set removed_m9 [expr {[llength $removed] - $removed_m8}]
  foreach box $removed {
    odb::dbSBox_destroy $box
  }
  puts "$rail: removed $removed_m8 of [llength $m8] M8 straps, $removed_m9 of [llength $m9] M9 straps with $pins pin boxes, and $cuts via stacks"
}

write_db $database
