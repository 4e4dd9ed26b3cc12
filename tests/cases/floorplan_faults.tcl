read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A south bank stood upright: its read data face the die edge and lose their partner.
foreach inst [$block getInsts] {
  if {[regexp {u_hist_b5} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    set bank $inst
  }
}

# A lane 0 pin on the east edge.
place_pin -pin_name miss0_valid -layer M4 -location {240 100} -pin_size {0.096 0.024} -force_to_die_boundary

# A cut chain: the first flop of chain 3 loses its scan input.
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
  $iterm disconnect
}

# A cell in a macro halo.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
    set box [$bank getBBox]
    $inst setLocation [expr {[$box xMax] + $dbu / 2}] [expr {[$box yMin] + 2 * $dbu}]
    break
  }
}

write_db $::env(OUT)
