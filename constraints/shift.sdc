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

# CROSSINGS IN SHIFT MODE
# The tester drives both clock ports and scan_en from one cycle, so scan_en is timed against the
# registers of either clock. common.sdc bounds every path between the two clocks by one core period,
# which a change of scan_en 4 ns into the cycle cannot meet at the registers of the other clock. Here
# the setup bounds are restated between the registers of the two clocks, where the data crossings lie,
# and a port's path into either clock is timed as the port's input delay gives it. The hold cuts of
# common.sdc between the two clocks stay as they are.
unset_path_exceptions -setup -from [get_clocks reg_clk] -to [get_clocks core_clk]
unset_path_exceptions -setup -from [get_clocks core_clk] -to [get_clocks reg_clk]
set reg_registers [all_registers -clock reg_clk]
set core_registers [all_registers -clock core_clk]
# The request level enters ipf_sync2 and the held address and data are sampled after it, so the crossing is bound by one core period.
set_max_delay -ignore_clock_latency 1176 -from $reg_registers -to $core_registers
# The acknowledge level enters ipf_sync2 and the read data are held until the request falls, so the crossing is bound by one core period.
set_max_delay -ignore_clock_latency 1176 -from $core_registers -to $reg_registers
