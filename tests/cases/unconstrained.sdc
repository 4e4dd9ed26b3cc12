# Clocks without port delays leave every port path unconstrained
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
