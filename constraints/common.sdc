# UNCERTAINTY
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PROPAGATED CLOCKS
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical Liberty view only, so their arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# CLOCK EDGES
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]
set core_period [get_property [get_clocks core_clk] period]
set reg_period [get_property [get_clocks reg_clk] period]

# RESETS
# The reset pins are asynchronous and have no input delay. Their paths into registers are bound by one core period.
# In scan mode a pin also reaches the port outputs through the reset multiplexer, and stays static while it does.
# core_rst_n enters ipf_rst_sync, and in scan mode the reset nets of all core registers.
set_max_delay -ignore_clock_latency 1176 -from [get_ports core_rst_n] -to [all_registers -data_pins]
# The asynchronous core reset has no hold relation to the registers it resets.
set_false_path -hold -from [get_ports core_rst_n] -to [all_registers -data_pins]
# reg_rst_n enters ipf_rst_sync, and in scan mode the reset nets of all register-port registers.
set_max_delay -ignore_clock_latency 1176 -from [get_ports reg_rst_n] -to [all_registers -data_pins]
# The asynchronous register-port reset has no hold relation to the registers it resets.
set_false_path -hold -from [get_ports reg_rst_n] -to [all_registers -data_pins]

# REGISTER PORT CROSSING
# The request level enters ipf_sync2 and the held address and data are sampled after it, so the crossing is bound by one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The request crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge level enters ipf_sync2 and the read data are held until the request falls, so the crossing is bound by one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The acknowledge crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
