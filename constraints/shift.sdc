# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# CASE ANALYSIS
# The resets come straight from their pins in shift mode.
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc
source constraints/ports.sdc
source constraints/scan_ports.sdc

# SCAN ENABLE
# scan_en is left free, so that its buffer tree to every scan flop's SE pin and every clock gate's
# test enable is timed, and so are the capture cycles between shifts, at the 100 MHz shift clock.
# The tester drives it like the scan data: at 40% of the shift period after the clock edge.
# It reaches the scan flops of both clocks, so it has a delay for each clock.
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$reg_edge -max [expr {0.4 * $reg_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$reg_edge -min 0 -add_delay [get_ports scan_en]
# Each of the two delays is timed against the registers of its own clock only. A change of scan_en
# launched at the core clock edge and captured by a reg_clk register is not a path of the tester,
# and common.sdc would bind it by the 1176 ps crossing limit; the same holds the other way round.
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
