# reg_ack is driven by a flop without reset that loads its own output, so it stays unknown.
# A tap, a filler and a decap instance, as a netlist written with its physical cells holds them, must not stop the run.
s/\.Y(reg_ack)/.Y(reg_ack_unused)/
s/^endmodule$/ TAPCELL_ASAP7_75t_L fault_tap ();\n FILLERxp5_ASAP7_75t_R fault_filler ();\n DECAPx1_ASAP7_75t_R fault_decap ();\n DFFHQNx1_ASAP7_75t_L fault_ack_flop (.CLK(reg_clk), .D(reg_ack), .QN(reg_ack));\nendmodule/
