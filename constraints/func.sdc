# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# CASE ANALYSIS
# Scan shift and the clock-gate test enables are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The resets come from their synchronizers in functional mode.
set_case_analysis 0 [get_ports scan_mode]

source constraints/common.sdc
source constraints/ports.sdc
source constraints/scan_ports.sdc
