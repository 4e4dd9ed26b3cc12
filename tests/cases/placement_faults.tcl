read_db $::env(ODB)
set block [ord::get_db_block]

# Two history banks on top of each other.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_hist_b[01]} [$inst getName]]} {
    lappend banks $inst
  }
}
lassign $banks first second
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM

# A buffer cut from its ground net.
foreach inst [$block getInsts] {
  if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}

write_db $::env(OUT)
