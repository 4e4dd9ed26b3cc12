# CORE_CLK: WEST MISS INTAKE AND EAST PREFETCH CHANNELS
set core_inputs [get_ports {miss*_valid miss*_line* miss*_tid* miss*_type pf*_credit}]
set core_outputs [get_ports {miss*_ready pf*_valid pf*_line* pf*_tid* pf*_credit_ready}]
set_input_delay {*}$core_edge -max 530 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 590 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# REG_CLK: REGISTER PORT, 40% OF THE PERIOD
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_edge -max [expr {0.4 * $reg_period}] $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set_output_delay {*}$reg_edge -max [expr {0.4 * $reg_period}] $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs
