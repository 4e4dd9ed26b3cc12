# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# CASE ANALYSIS
# scan_mode is static in every mode, and its test paths are timed in the shift mode of sign-off.
set_case_analysis 0 [get_ports scan_mode]

source constraints/common.sdc
source constraints/ports.sdc
source constraints/scan_ports.sdc

# TEST PINS
# The flow leaves scan_en free, so that shift paths get hold repair with the functional ones.
# scan_en changes only between shift and capture of the 100 MHz shift clock, so it arrives with the clock edge here.
set_input_delay {*}$core_edge 0 [get_ports scan_en]

# RESETS
# The reset pins get an input delay here only, so that the flow's timer counts their bounded paths as constrained.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$reg_edge 0 [get_ports reg_rst_n]
