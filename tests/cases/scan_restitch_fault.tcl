# A bad edit for the function guard of flow/netlist_guard.tcl: the input of the buffer that drives the most
# functional pins is moved to another flop's output, as a restitch that moved a shared buffer would do.
# The guard must stop with FLW-0066.
read_db $::env(ODB)
set ::env(ASYNC_PORTS) "core_rst_n reg_rst_n"
source flow/netlist.tcl
source flow/netlist_guard.tcl
set block [ord::get_db_block]
set before [netlist::pin_sources $block]

set buffer ""
set most 0
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > $most} {
    set most [llength [$net getITerms]]
    set buffer $inst
  }
}
set other ""
foreach inst [netlist::registers $block] {
  set qn [$inst findITerm QN]
  if {$qn ne "NULL" && [$qn getNet] ne "NULL" && [$qn getNet] ne [[$buffer findITerm A] getNet]} {
    set other [$qn getNet]
    break
  }
}
puts "moving [$buffer getName]/A ($most pins on its output) to [$other getName]"
[$buffer findITerm A] connect $other
netlist::check_sources $before [netlist::pin_sources $block] "The bad edit"
puts "the guard passed the bad edit"
