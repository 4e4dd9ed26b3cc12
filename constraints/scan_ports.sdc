# CORE_CLK: SCAN CHAINS 0 TO 14, 40% OF THE PERIOD
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# REG_CLK: SCAN CHAIN 15, 40% OF THE PERIOD
set_input_delay {*}$reg_edge -max [expr {0.4 * $reg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_edge -max [expr {0.4 * $reg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[15]}]
