set limit 28.0
set design $::env(DESIGN_FILE)

set counts {L 0 R 0 SL 0}
if {[file extension $design] eq ".odb"} {
  read_db $design
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
} else {
  set file [open $design]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\S+)_ASAP7_75t_(L|R|SL)\s} $line -> cell flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict incr counts $flavour
    }
  }
  close $file
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "FAIL no standard cells found in $design"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
if {$share > $limit} {
  puts [format "FAIL SLVT share %.1f%% is above %.0f%%" $share $limit]
  exit 1
}
puts "SLVT share: pass"
