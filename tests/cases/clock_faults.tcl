read_db $::env(ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Eight buffers in series ahead of one flop's clock pin.
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set pin [$flop findITerm CLK]
set net [$pin getNet]
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
  set delay [odb::dbInst_create $block $buffer "clock_delay_$stage"]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_delay_net_$stage"]
  [$delay findITerm Y] connect $net
}
$pin connect $net

write_db $::env(OUT)
