source $::env(FLOW_DIR)/netlist.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOP SWAP
# SDFH has two more pins than DFFHQN, so odb cannot swap the master in place. Each flop is rebuilt under its own name.
set swapped 0
set kept {}
foreach inst [netlist::registers $block] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  if {[netlist::first_stage $inst]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$flavour"]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 20 "Replaced $swapped flops by scan flops."
utl::info FLW 21 "Kept [llength $kept] synchronizer first stages out of the chains: [lsort $kept]"
