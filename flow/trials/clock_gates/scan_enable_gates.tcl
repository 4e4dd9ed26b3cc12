# TRIAL: appended to flow/scan_replace.tcl in the clock-gate trial exp_cg (not part of the flow).
# clockgate ties the SE pin of the gates that it adds low, through a tie cell. In shift their flops must take
# every clock, so SE follows scan_en, as it does in the wrapper's gates. Tie cells left without a load go.
# Needs $block and $scan_enable from flow/scan_replace.tcl.
set connected 0
set ties {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set driver [expr {$net eq "NULL" ? "" : [netlist::driver $net]}]
  if {$driver ne "" && ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 22 "[$inst getName]/SE is driven by [[$driver getInst] getName], neither scan_en nor a tie cell."
  }
  if {$driver ne ""} {
    dict set ties [[$driver getInst] getName] 1
  }
  $se disconnect
  $se connect $scan_enable
  incr connected
}
set removed 0
foreach name [dict keys $ties] {
  set tie [$block findInst $name]
  set output [[lindex [netlist::signal_iterms $tie output] 0] getNet]
  if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $output
    incr removed
  }
}
utl::info FLW 23 "Connected SE of $connected clock gates from synthesis to scan_en; removed $removed tie cells."
