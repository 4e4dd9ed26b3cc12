# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# CASE ANALYSIS
# Every scan flop takes its scan input and every clock gate is open in shift mode.
set_case_analysis 1 [get_ports scan_en]
# The resets come straight from their pins in shift mode.
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc
source constraints/ports.sdc
source constraints/scan_ports.sdc
