include = ["signoff/osimo_ipf.limits.toml", "signoff/osimo_ipf.power.toml"]
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/osimo_ipf/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets in the modes that the locked table leaves out: each port keeps the budget of its own clock.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["miss*", "pf*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeram_256x64"
model = ["models/ipf_fault_pkg.sv", "models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/ipf_fault_pkg.sv", "models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronised on assertion and release by ipf_rst_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode takes each reset straight from its pin, so the tester controls it"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_level"]
reason = "four-phase request level from the register port into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.ack_level"]
reason = "four-phase acknowledge level from the core domain back to the register port"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_we", "u_regport.hold_addr", "u_regport.hold_wdata"]
reason = "captured when the request rises and held until the synchronised acknowledge ends the transfer"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.core_rdata"]
reason = "loaded before the acknowledge level rises and held until the request falls"

[[allow]]
what = "unread_input"
names = ["reg_wdata[3]", "reg_wdata[7]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field at these bits, so writes to them are ignored as interface.rst states"

# Memory BIST must pass on all 12 macros: the mbist run prints one line per macro and this figure.
[[goal]]
figure = "bench_mbist_macros_passed"
min = 12

# A stuck bit planted in the model of each macro kind must fail the mbist run on the final netlist.
[[fault]]
name = "mbist_stuck_256x64"
patch = "tests/cases/faults/mbist_stuck_256x64.patch"
fails = "gatesim:final/test=mbist"

[[fault]]
name = "mbist_stuck_64x64"
patch = "tests/cases/faults/mbist_stuck_64x64.patch"
fails = "gatesim:final/test=mbist"
