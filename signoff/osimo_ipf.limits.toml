# Osimo-IPF: the specification's limits for the flat block osimo_ipf.
# The implementation's own configuration, signoff/osimo_ipf.toml, includes this file.

kind = "block"
kit = "asap7"
cells = 100000                    # planned size about 50,000 standard cells; this ceiling is twice that

[limits]
ir_drop_pct = 2.4                 # 3% at 1.25 times power-virus power, stated at power-virus power: static drop is linear in current

[power]
workload = "test=virus"           # power and IR drop at the power-virus vector
macro_mw.fakeram_256x64 = 1.5     # each 256x64 macro counted at 1.5 mW
macro_mw.fakeregfile_64x64 = 1.0  # each 64x64 macro counted at 1.0 mW

[routing]
top_layer = "M7"                  # signals on M1 to M7; M8 and M9 carry power

[timing]
max_delay_ns = 1.176              # crossings and asynchronous inputs: at most one core clock period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176                 # 850 MHz
uncertainty_ns = [0.008, 0.035]   # hold, setup

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0                   # 200 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["miss*", "pf*"]           # west miss intake and east prefetch channels, on core_clk
modes = ["func"]
input_ns = [0.0, 0.530]           # west input delay 530 ps; the east credit inputs take the same
output_ns = [0.0, 0.590]          # east output delay 590 ps; the west ready outputs take the same

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_pct = [0.0, 40.0]           # register port: input and output delays at 40% of its period
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_pct = [0.0, 40.0]           # scan data: 40% of the shift period
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"                        # every port and clock, in every mode
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_misses_per_cycle"        # FIGURE misses_per_cycle, printed by the virus run
min = 2.0

[[goal]]
figure = "bench_prefetches_per_cycle"    # FIGURE prefetches_per_cycle, printed by the virus run
min = 2.0

[[goal]]
figure = "bench_max_first_prefetch_cycles"   # FIGURE first_prefetch_cycles, printed by uncontended runs
max = 10

[[goal]]
figure = "die_area_um2"                  # the outline that 54% starting utilization gives: 248.4 x 124.2 um
max = 30900
