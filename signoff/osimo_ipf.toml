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

# FAULTS OF THE DESIGN REVIEW CASES
# Each patch undoes the fix of one high-severity case of doc/design_review.rst.

# R1: first uses lost in a cycle with a release, so stopped streams do not resume
[[fault]]
name = "r1_use_lost_with_release"
patch = "tests/cases/faults/r1_use_lost_with_release.patch"
fails = "bench:run/test=contention"

# R2: first uses always charged to the current stream, so the older stream stays stopped
[[fault]]
name = "r2_use_to_current"
patch = "tests/cases/faults/r2_use_to_current.patch"
fails = "bench:run/test=distance"

# R3: an index insert clears the neighbour way of its macro word
[[fault]]
name = "r3_index_neighbour_lost"
patch = "tests/cases/faults/r3_index_neighbour_lost.patch"
fails = "bench:run/test=contention"

# R4: start records queued at the lane tail, so a start behind busy lanes passes 10 cycles
# Caught by the start burst of the latency run. The starts behind replay traffic pass with it.
[[fault]]
name = "r4_start_at_tail"
patch = "tests/cases/faults/r4_start_at_tail.patch"
fails = "bench:run/test=latency"

# R6: the clear pass writes no macro, so BIST patterns are read as index entries and context words
# Caught by the mbist run's look-up after BIST of a line whose index set and tag match the valid
# entries that the checkerboard background leaves. The bench memories start at zero, so the resets
# run passes with it.
[[fault]]
name = "r6_clear_pass_no_write"
patch = "tests/cases/faults/r6_clear_pass_no_write.patch"
fails = "bench:run/test=mbist"

# R7: credit counter held at 8 in reset, so a receiver's returned credits overflow it
[[fault]]
name = "r7_credit_reset_full"
patch = "tests/cases/faults/r7_credit_reset_full.patch"
fails = "bench:run/test=resets"

# R8, RTL part: missK_ready not gated by the port reset, so it is high after the second edge
# The scan part (reset flops outside the chains) is a netlist fault for make scan-flush.
[[fault]]
name = "r8_ready_not_gated"
patch = "tests/cases/faults/r8_ready_not_gated.patch"
fails = "bench:run/test=resets"

# R9: most of the M8 and M9 mesh removed from the routed ECO database
# The script writes the database that make signoff names with -D results=.../eco. It runs only with
# --release, because power and ir together took over 24 minutes in the run 6 sign-off.
[[fault]]
name = "r9_sparse_mesh"
build = "openroad -no_splash -exit tests/cases/faults/r9_sparse_mesh.tcl"
needs = ["build/flow/results/asap7/osimo_ipf/eco/6_final.odb"]
fails = "ir"
release = true

# S1: pfK_credit_ready tied high, so after a core reset the receiver never returns its credits
[[fault]]
name = "s1_no_credit_ready"
patch = "tests/cases/faults/s1_no_credit_ready.patch"
fails = "bench:run/test=resets"

# S2: reservations left out of the distance counter, so a stream runs past 16 lines ahead
[[fault]]
name = "s2_no_reservation"
patch = "tests/cases/faults/s2_no_reservation.patch"
fails = "bench:run/test=distance"

# S3: visits without frames, opens and pending events first in every cycle
[[fault]]
name = "s3_no_visit_frames"
patch = "tests/cases/faults/s3_no_visit_frames.patch"
fails = "bench:run/test=contention"

# S4: reset synchroniser cleared asynchronously, so core outputs fall between clock edges
[[fault]]
name = "s4_async_reset_sync"
patch = "tests/cases/faults/s4_async_reset_sync.patch"
fails = "bench:run/test=resets"

# S5: both leaders log into one part, so record p + 1 can belong to the other leader
[[fault]]
name = "s5_one_log_part"
patch = "tests/cases/faults/s5_one_log_part.patch"
fails = "bench:run/test=latency"

# FAULTS OF THE MISSION BEHAVIOURS

# One-cycle context update: word B bypass removed for back-to-back visits of one context
[[fault]]
name = "update_no_bypass"
patch = "tests/cases/faults/update_no_bypass.patch"
fails = "bench:run/test=contention"

# 10-cycle first-prefetch bound: index hits delayed by three cycles, first prefetch in cycle 11
[[fault]]
name = "latency_hit_delay"
patch = "tests/cases/faults/latency_hit_delay.patch"
fails = "bench:run/test=latency"

# Thread clock gate of the lag estimator state: a first use on lane 1 does not open it, so the
# state_hold assertion stops the run
[[fault]]
name = "state_gate_no_use1"
patch = "tests/cases/faults/state_gate_no_use1.patch"
fails = "bench:run/test=smoke"

# Distance counter: a first use taken with a reservation is netted against it, so the counter
# goes below 0 before the 9 reserved lines are added; the res_reserved assertion stops the run
[[fault]]
name = "dist_use_before_reservation"
patch = "tests/cases/faults/dist_use_before_reservation.patch"
fails = "bench:run/test=workload"

# No transfer while the logic is in reset: missK_ready high during the clear pass and BIST
[[fault]]
name = "reset_port_open_in_clear"
patch = "tests/cases/faults/reset_port_open_in_clear.patch"
fails = "bench:run/test=resets"

# HAND-OFF VIEWS
# make views writes these from the database of record; the release run shows that it rebuilds the committed copies.
# views/MANIFEST.csv is left out: the GDS carries its write time, so its SHA-256 differs from run to run.
[[rebuilt]]
committed = "views/osimo_ipf.lef"
built = "build/views/osimo_ipf.lef"

[[rebuilt]]
committed = "views/osimo_ipf_*.lib"
built = "build/views/osimo_ipf_*.lib"

[[rebuilt]]
committed = "views/osimo_ipf_*.sdc"
built = "build/views/osimo_ipf_*.sdc"
