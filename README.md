# Osimo-IPF

Osimo-IPF is the temporal instruction-stream prefetcher on the shared L2 of one server core cluster.
It logs the instruction misses of one or two leader threads, and when a trailing thread misses on a logged line it replays the leader's records ahead of the trailer as prefetch requests to the L2 fill arbiter.
The block is one flat level, `osimo_ipf`, in ASAP7 at 850 MHz, with 12 SRAM macros and about 61,600 cells after synthesis (61,627 in release 1.5; release 1.4's RTL gave 61,064 and release 1.3's 64,495).

![Routed layout of release 1.5](runs/layout_release1_5.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration are in [doc/integration.rst](doc/integration.rst).
Runs of the flow are recorded in [runs/runs.rst](runs/runs.rst). The design of record is release 1.5 ([runs/release1_5.rst](runs/release1_5.rst)), the layout of the RTL `c7f1cb1`. It is signed off. Release 1.4 ([runs/release1_4.rst](runs/release1_4.rst)), the layout of the RTL `44daa80`, was signed off before it.
The RTL is frozen at commit `3e89af8` for release 1.6, whose layout is not finished (doc/plan.rst, section RTL freeze). It is `c7f1cb1` with one repair of the distance counter: a visit's releases and first uses are taken off, clamped at 0, before its reservation is added, so a first use that comes while the count is 0 is lost, as doc/interface.rst says; `c7f1cb1` netted it against the reservation of the same visit, and a stream could then send a 17th line. The assertion `res_reserved` and the planted fault `dist_use_before_reservation` hold the repair.
`c7f1cb1` is release 1.4's RTL (`44daa80`) with two changes in the lag estimator: clock gates on the per-context accumulators and flags, one gate per thread (`7549c78` and `c7f1cb1`, each proved equivalent to the RTL before it by `make rtl-equiv`), to cut the clock power of 1,152 flops that loaded in every cycle; and a repair of the visit slots (`e48f095`): in release 1.4's RTL a fetch in nearly every cycle took every visit, so a stream waiting at the newest record resumed up to 2,480 cycles late and a lapped stream was freed up to 1,618 cycles late (bench cases `wake_under_fetches` and `lapped_under_fetches`, which fail on `44daa80` and pass on `c7f1cb1`). The RTL of release 1.3, and so `c7f1cb1`, repairs three faults of the RTL of releases 1.0 and 1.1 (`4d8d6c4`) and three faults of the first repair of the distance counter (`a3f2fc0`), each with a test of its own.
The ECO runs in three rounds (`flow/eco.tcl`, `flow/eco_round3.tcl`). Round 3 trims the clock skew by the Vt of leaf clock buffers, gives a stronger driver to each net that misses a slew or capacitance limit in round 2's extraction, and since `02341ba` puts a hold buffer at each endpoint below 2 ps of hold slack at FF in that extraction: in release 1.5, round 2's hold repair read `u_hist_b0.u_ram/wd_in[55]` as met after a move that it took back, and its extraction read -3.13 ps there.

## Status

The RTL in the tree, frozen at `3e89af8` for release 1.6, repairs the order of the distance counter's update (above). Its build ([runs/release1_6.rst](runs/release1_6.rst)), `make eco NUM_CORES=8` in a fresh clone of `3e89af8`, ran the main route (0 router markers) and ECO rounds 1 and 2 (setup +9.61 ps at SS and hold +3.55 ps at FF in the flow's view after round 2). ECO round 3 stopped with `FLW-0093`: one net (`net12403`, 122 loads) misses the 320 ps slew limit in round 2's extraction (332.3 ps at SS, 365.0 ps at FF) while its driver is already the strongest buffer of its Vt, and round 3 only resizes drivers. The build has no final database, record run or release run, so nothing in this section or in the table below describes it. Synthesis of `3e89af8` gave 61,529 cells (release 1.5: 61,627).

The design of record is release 1.5, release commit `232e3b5` ([runs/release1_5.rst](runs/release1_5.rst)), the layout of the RTL `c7f1cb1`. **It is signed off**: `make release NUM_CORES=8` at `232e3b5` ended `SIGNOFF PASS osimo_ipf: 30 passed; not applicable: lock, frozen, antenna, levels` under `signoff run --release`, with `rebuilt` 8 of 8, `faults` 19 of 19 and `record` 38 of 38 (4,510 s at 8 threads).
It was built by `make eco NUM_CORES=8` from a fresh clone of `c7f1cb1` with an empty `build/`, continued at `23eec68` (no input of a flow stage changed) and at `02341ba` (ECO round 3 with hold buffers), with no router marker (ECO database SHA-256 `e08f9c81...`). Its views, `runs/signoff.csv`, activity files and layout picture were committed as `232e3b5`, which changes no input of a flow stage, and the release run in the same clone redid no flow stage.
`lock` is not applicable in that clone, which has no locked limits beside it; `signoff run --only lock` in the main checkout at `232e3b5` passed 2 of 2.
Every figure in the table below comes from that build: the sign-off figures from its runs (`runs/signoff.csv`), the others from the project's scripts in its `make signoff` and `make release`.

Release 1.5 meets the three targets that release 1.1 set for itself and that release 1.4 missed: standard-cell power at TT of 22.741 mW (virus) and 15.562 mW (workload) against 23.3 and 15.6 mW, and setup at SS of +12.0 ps against +10 ps. Its size is over release 1.1's: 61,627 cells after synthesis against 61,106 (+521), 62,015 standard cells after the ECO against 60,251 (+1,764, +2.9%) and 8,632.7 um2 against 8,384.7 um2 (+3.0%) ([runs/release1_5.rst](runs/release1_5.rst), section Against release 1.1's size and power).

Release 1.4 (`74c1b51`) and release 1.3 (`1b9fd4c`) were signed off before; their RTL has the visit-slot fault that the frozen RTL repairs.
Release 1.1 (`cc81c40`, [runs/release1_1.rst](runs/release1_1.rst)) is not signed off under `--release`, and its RTL has the three faults that the RTL of release 1.3 repairs: a core reset during a register handshake makes the access a second time, a request leaves in the first cycle of BIST with `pfK_credit_ready` already low, and a stream of records of fewer than 9 lines stops at 8 lines ahead instead of 16.
The first repair of the distance counter (RTL `a3f2fc0`) was laid out as the release 1.2 build ([runs/release1_2.rst](runs/release1_2.rst)); it is not to be signed off. Its record run ended SIGNOFF FAIL on `goals` (1.469 prefetches per cycle in the virus run), a stream that reached 16 lines ahead fetched again after an early first use, and it had 67,622 cells after the ECO. The RTL of release 1.3 repairs these: the room of each fetch counts the first uses up to the cycle before the record is expanded, a record that fills its room stops the stream whatever uses follow, a stream fetches a second record while a first one that can neither be cut nor reach 16 is in flight, and the fetch's room and skip count no longer sit in per-context flops.

| Target | Limit | Measured (release 1.5) | Source |
|---|---|---|---|
| Records accepted per cycle (virus) | 2.0 | 2.0 | bench `test=virus`, `signoff` bench |
| Prefetches sent per cycle (virus; two-leader load) | 2.0 | 2.0; 1.998 (the bench's bound is 1.95; release 1.4: 2.0; 1.997 to 2.000 over 16 start cycles on both RTLs, see open items) | bench `test=virus` and `test=contention`, `signoff` bench |
| First prefetch after a miss, uncontended | at most 10 cycles | 8 | bench `test=latency` and `test=smoke` |
| A waiting stream resumes after its part's next record; a lapped stream is freed | within 20 cycles; within 256 cycles of the visit | its line leaves within 26 cycles of the miss that closes the record (bound 40); every status read asked more than 267 cycles after the lap shows the stream freed (the latest first read to show it came 317 cycles after the lap) | bench `test=contention`, cases `wake_under_fetches` and `lapped_under_fetches` |
| Context update in one cycle with bypass | one cycle | one cycle, asserted in the RTL | bench, all runs |
| Setup at SS, 5% OCV, 35 ps | slack at least 0 (release 1.1: at least +10 ps) | +12.0 ps (func), +224.7 ps (shift, `scan_en` free) | `signoff` slack |
| Hold at SS, TT and FF, 8 ps | slack at least 0 | +9.6, +5.9 and +3.3 ps | `signoff` slack |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass (worst slew 0.3095 ns at SS, limit 0.32 ns) | `signoff` electrical |
| Clock skew among core registers | at most 30 ps (release 1.1: 25 ps at SS) | 20.7 ps at SS, 22.9 at TT, 25.3 at FF (routed, extracted) | `scripts/clock_tree.tcl` (`make clock-tree`) |
| Clock insertion delay | at most 300 ps | 288.6 ps at SS | `scripts/clock_tree.tcl` |
| SLVT share of cells | at most 28% (release 1.1: not above release 1.0's 12.6%) | 8.3% (5,121 of 62,015) | `scripts/slvt_share.tcl` |
| Outline | at most 30,900 um2 | 248.4 x 124.2 um, 30,851 um2 | `signoff` goals |
| Utilisation | 54% planned | 53.7%: standard cells 8,632.7 um2 and macros 7,490.6 um2 over the core's 30,051 um2 | `cell_area_um2` and `core_area_um2` of `runs/signoff.csv`; macro outlines from the database |
| Hold buffers; standard cells after the ECO | at most 3,500; at most 63,000 (release 1.1's target) | 1,224; 62,015 | `scripts/cell_classes.tcl` |
| Standard-cell power at TT with SPEF, virus and workload | at most 23.3 and 15.6 mW (release 1.1's targets) | 22.741 and 15.562 mW | `make power-ratio` |
| Virus power over workload power (cells) | at least 1.3 | 1.46 (22.74 over 15.56 mW at TT with SPEF) | `make power-ratio` |
| Static IR drop at 1.25 times the virus power, 256x64 macros at 1.5 mW, 64x64 at 1.0 mW | at most 3% on VDD and on VSS | VDD 1.66% (11.65 mV), VSS 1.05% (7.33 mV), scaled from the drop at virus power | `signoff` ir |
| Static IR drop at virus power (the same limit, since static drop is linear in current) | at most 2.4% | VDD 1.33% (9.32 mV), VSS 0.84% (5.86 mV) | `signoff` ir |
| DRC | no marker beyond a stock block's | 0 | `signoff` drc |
| Router markers, main route and ECO | none | 0, and 0 after each of the three rounds | `flow/eco.tcl`, `flow/eco_round3.tcl` |
| LVS, routing | clean | pass | `signoff` |
| Gate-level simulation, equivalence, crossings | pass | pass | `signoff` |
| Scan chains flushed | every chain | 16 chains, 8,114 flops, 4 synchroniser first stages outside | `make scan-flush` |
| Control outputs known after reset (four-state) | all | pass on the synthesis netlist `1_2_yosys.v` and on the ECO netlist `6_final.v`, which carries the scan stitching and the repair buffers | `make reset-xcheck` in `make release` |
| Memory BIST on all 12 macros | all 12 pass, on the RTL and the final netlist | 12 of 12, one line per instance | `signoff` bench `test=mbist` and gatesim `final/test=mbist` |
| Planted faults of the high-severity review cases and of three mission behaviours, and a stuck bit in each macro kind | each fails the test that its case names | 19 of 19 in the release run | `signoff` faults ([doc/design_review.rst](doc/design_review.rst)) |
| Coverage, lines and branches | at least 90% | 99.8% and 99.6% | `signoff` coverage |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 (default seed) | `signoff` mutants |

Open items:

- Size: the block is over the requirements' size of about 50,000 standard cells, and over release 1.1's figures: 61,627 cells after synthesis against 61,106, and 62,015 standard cells after the ECO against 60,251 (+1,764: 234 more flops, 142 more clock-tree cells from the thread gates' branch, 242 more hold buffers and 1,104 more setup and electrical repair cells), 8,632.7 um2 against 8,384.7 um2. Release 1.4 had 60,961 cells. No attempt at the size has been made on the frozen RTL beyond the flow's own repair settings ([runs/release1_5.rst](runs/release1_5.rst)).
- The two-leader load sends 1.998 prefetches per cycle at the bench's default start (3,995 requests in 2,000 cycles) against 2.000 (3,999) on release 1.4's RTL. The bench's bound is 1.95. A probe of the contention run, with the load's start delayed by 0 to 15 cycles (bench copies outside the repository, seed 1), gave 3,994 to 4,000 requests on both RTLs, 3,997.6 on average on each: the figure depends on the start cycle, and the visit-slot repair does not lower it on average. A lane idles when all four trailer streams are stopped (resumed by their thread's recovering miss, one every 4 cycles) or have two records in flight, after its last fetches went to the other lane.
- The same probe found a weakness that the bench's default start does not show: with some start delays the lines-ahead check of the two-leader load fails after the load ends, against the limit of 16 (release 1.5's RTL `c7f1cb1`: delays 1, 3 and 14; release 1.4's RTL: delays 4, 6, 10, 12, 13 and 14). Two causes were traced on `c7f1cb1`, seed 1:
  - Delay 1 (17 lines ahead of thread 2, a line sent in cycle 30,091): an RTL fault by doc/interface.rst's rule that the count D never goes below 0. The lag estimator took a first use that came while D was 0 in the same update as the next reservation, D = max(0, D + reserved - used), so the use was netted against the reservation, the next fetch got a room one line larger and the stream did not stop at 16. The RTL of `3e89af8` repairs it (assertion `res_reserved`, planted fault `dist_use_before_reservation`); release 1.5 has the fault, and release 1.6, its layout, is not yet made. Release 1.4's RTL has the same update; its failing delays were not traced.
  - Delays 3 and 14 (23 and 19 lines ahead): a fault of the bench's count, open. After a recovering miss the RTL forgets lines queued before the miss, as doc/interface.rst says; the bench leaves out only the first record after the last one that sent a line, and a trace of another start on `3e89af8` showed two records expanded before the miss and sent after it. A bench copy that leaves out two records passed at the four phases of the visit frame on `c7f1cb1` and failed once (17 lines of thread 3) on `3e89af8`, which was not traced; it also hides lines of records fetched after the miss, which the ports cannot tell apart. The bench is not changed.
  No test in the repository holds the delayed-start inputs.
- Release 1.6 (RTL `3e89af8`) is not laid out to the end: ECO round 3 of its build stops on a net that its strongest driver cannot bring within its limit ([runs/release1_6.rst](runs/release1_6.rst)). Splitting such a net's loads over two drivers is not yet in the ECO.
- The thinnest margins of release 1.5 are hold at FF, +3.3 ps (`u_mbist.checkerboard` to the scan input of `u_logger.seq1[0]`), and setup at SS, +12.0 ps (`u_lag_est.acc_rel[23]` to the read address of `u_ctx_b.u_ram`).
- ECO round 2's `repair_timing -hold` can read an endpoint as repaired after a move that it takes back, with the nets around the move left on their global-route estimate. Round 3's hold buffers (`02341ba`) catch what the extraction then shows; round 2's own hold repair is not changed.
- The ECO's round 1 routes the whole block again after its changes (`2c30f8f`): an incremental route of the clock nets that the trim changes left router markers that did not clear ([runs/run10.rst](runs/run10.rst)). Round 1 takes about 72 to 78 min instead of about 30, and its new clock wires undo part of the trim, which round 3 then trims by Vt.
- The planted fault `s3_no_visit_frames` is caught by the `contention` run's `lapped_under_events` case (idle stream freed within 267 cycles with events pending in every cycle). The stopped-stream half of review case S3 is not separated by it ([doc/design_review.rst](doc/design_review.rst)).
- The burst check of the latency run (five starts in five cycles, contended) reaches 10 cycles, the limit, for one of its starts; the model holds each start to that limit.
- Each of the three mutant seeds leaves survivors that no legal input shows; they are listed with the reason in doc/plan.rst (Testbench and mutants). One of them (`hold_we` loaded in every `reg_clk` cycle) is not strictly equivalent: it shows only when a master breaks the register port's protocol, which no test drives. With the default seed, survivor #19 (`core_sync_rst_n` stuck at 1 in the logic of `unit_rst_n`) is listed there.

Scripts that the layout of release 1.5 does not run stay in the tree, outside the build and CI: the clock-gate trial of release 1.1's RTL (`flow/trials/clock_gates`, trial `exp_cg`, run at commit `2076636`). Release 1.5 is a new run of the whole flow from its RTL, not an ECO of release 1.4's database, so no metal change or patch of release 1.4's layout carries over; every ECO script in `flow/` runs in its build.

The drop maps at virus load are in [runs/ir](runs/ir/README.rst): release 1.0's sign-off against release 1.1's ([VDD](runs/ir/signoff_release1.0_release1.1_vdd.png), [VSS](runs/ir/signoff_release1.0_release1.1_vss.png)), run 3's grid against run 6's sign-off, and each grid change that landed as a trial on run 3's database, each pair on one scale in mV.
The activity files of release 1.5's virus and workload runs are in [runs/activity](runs/activity/README.rst); `make power-corners` gives their power at SS, TT and FF ([doc/integration.rst](doc/integration.rst), section Power).
The hand-off views are in [views/](views/README.rst): the abstract, the timing models per mode and corner and the flat constraints per mode, with a manifest of the GDS, SPEF, netlists and database by size and SHA-256.
`FILTER_DEPTH` is 16, the smallest allowed depth, because the block is over its planned size at every depth ([doc/plan.rst](doc/plan.rst), section Size).

### Release 1.1 against release 1.0

Release 1.1 gives back the area and power that release 1.0 spends on hold repair and narrows the clock skew, with the function of release 1.0 and the RTL frozen.

- The hold buffers were counted by the path they sit on ([runs/hold_split](runs/hold_split/release1.rst), `make hold-split`): 5,269 of release 1.0's 7,072 sat on scan shift paths that crossed leaf clock nets and were spent on the 20 ps repair margin, not on a hold miss.
- The flow stitches the scan chains again by leaf clock net after the tree (with a guard on every functional pin's source), repairs hold to 10 ps past the 8 ps uncertainty, hangs the SRAM clock pins one buffer stage above the leaves, gives the clock gates the LVT flavour, trims the clock tree on the routed extraction, gives SLVT cells with at least 300 ps of setup slack their LVT twin, and runs the ECO in three rounds: the second on the first one's extraction, and the third on the second one's, where it trims the clock skew by the Vt of leaf clock buffers and gives a stronger driver to each net that misses a slew or capacitance limit there.

| Target of release 1.1 | Limit | Release 1.0 (`d50f24e`) | Release 1.1 (`cc81c40`) | |
|---|---|---|---|---|
| Hold buffers | at most 3,500 | 7,072 | 982 | met |
| Standard cells after the ECO | at most 63,000 | 66,316 | 60,251 | met |
| Clock skew at SS, routed and extracted | at most 25 ps | 29.4 ps | 24.1 ps | met |
| Clock skew at TT and FF | at most 30 ps | 27.4 and 28.4 ps | 24.4 and 26.1 ps | met |
| Insertion delay at SS | at most 300 ps | 286.5 ps | 287.7 ps | met |
| Standard-cell power at TT with SPEF, virus (internal, switching, leakage) | at most 23.3 mW | 24.567 mW (14.573, 9.875, 0.119) | 24.048 mW (14.284, 9.657, 0.108) | missed |
| Standard-cell power at TT with SPEF, workload (internal, switching, leakage) | at most 15.6 mW | 16.447 mW (10.796, 5.523, 0.128) | 16.425 mW (10.803, 5.507, 0.116) | missed |
| Virus-to-workload ratio | at least 1.3 | 1.494 | 1.464 | met |
| SLVT share | unchanged or better | 12.6% (8,369 cells) | 12.0% (7,227 cells) | met |
| Setup at SS, func mode | at least +10 ps | +11.1 ps | +19.9 ps | met |
| Hold at SS, TT and FF | at least 0 | +16.7, +15.3, +11.3 ps | +11.9, +6.8, +2.6 ps | met |
| Static IR drop at virus power | at most 2.4% | VDD 1.34% | VDD 1.34% | met |
| Outline, router markers, scan flush, reset check, MBIST, bench figures | unchanged | as in the table above | unchanged | met |

The release 1.0 column comes from the same scripts on release 1.0's build and from its release run; [runs/release1_1.rst](runs/release1_1.rst) gives the full before-and-after table (cells by class, area, power by kind and corner, skew and insertion per corner, slack per mode and corner, wire and vias, run time).

## Releases

| Release | Commit built | Command | Result | Record |
|---|---|---|---|---|
| 1.0 | `d50f24e` | `make release NUM_CORES=8` in a fresh clone, `build/` linked to an empty folder | SIGNOFF PASS under `--release`, 31 passed; frozen, antenna and levels not applicable; `rebuilt` 8 of 8, `faults` 18 of 18, `record` 35 of 35; 11,584 s (3 h 13 min) at 8 threads on a 15-core machine with 47 GB; ECO `6_final.odb` SHA-256 `91e4d720...` as run 6's | [runs/release1.rst](runs/release1.rst) |
| 1.1 | `cc81c40` | `make release NUM_CORES=8` in a fresh clone, `build/` linked to an empty folder, then `make release NUM_CORES=8` again after the views and the record of that build were committed as `cc81c40` (how and why in the record) | Not signed off under `--release`: the record run (`--record`, every check but `rebuilt` and `faults`) passed 28 checks with none failed; the verdict of the second run's `signoff run --release` was not kept; ECO `6_final.odb` SHA-256 `d98557cb...` | [runs/release1_1.rst](runs/release1_1.rst) |
| 1.3 | `1b9fd4c` (flow inputs as `7b1b5f9`) | `make eco NUM_CORES=8` in a fresh clone of `7b1b5f9`, `build/` linked to an empty folder, and `signoff run ... --record`; views and record committed as `1b9fd4c`; then `make release NUM_CORES=8` at `1b9fd4c` in the same clone, which redid no flow stage (how in the record) | SIGNOFF PASS under `--release`, 30 passed; lock (no locked limits beside the clone; 2 of 2 in the main checkout), frozen, antenna and levels not applicable; `rebuilt` 8 of 8, `faults` 18 of 18, `record` 36 of 36; release run 4,730 s at 8 threads; ECO `6_final.odb` SHA-256 `24b2528f...` | [runs/release1_3.rst](runs/release1_3.rst) |
| 1.4 | `74c1b51` (flow inputs as `296ade2`, RTL `44daa80`) | `make eco NUM_CORES=8` in a fresh clone of `44daa80`, `build/` linked to an empty folder, continued at `4b0b273` and `296ade2` (how in the record), and `signoff run ... --record`; views and record committed as `74c1b51`; then `make release NUM_CORES=8` at `74c1b51` in the same clone, which redid no flow stage | SIGNOFF PASS under `--release`, 30 passed; lock (no locked limits beside the clone; 2 of 2 in the main checkout), frozen, antenna and levels not applicable; `rebuilt` 8 of 8, `faults` 18 of 18, `record` 36 of 36; release run 3,951 s at 8 threads; ECO `6_final.odb` SHA-256 `be382f67...` | [runs/release1_4.rst](runs/release1_4.rst) |
| 1.5 | `232e3b5` (flow inputs as `02341ba`, RTL `c7f1cb1`) | `make eco NUM_CORES=8` in a fresh clone of `c7f1cb1`, `build/` linked to an empty folder, continued at `23eec68` and `02341ba` (how in the record), and `signoff run ... --record`; views and record committed as `232e3b5`; then `make release NUM_CORES=8` at `232e3b5` in the same clone, which redid no flow stage | SIGNOFF PASS under `--release`, 30 passed; lock (no locked limits beside the clone; 2 of 2 in the main checkout), frozen, antenna and levels not applicable; `rebuilt` 8 of 8, `faults` 19 of 19, `record` 38 of 38; release run 4,510 s at 8 threads; ECO `6_final.odb` SHA-256 `e08f9c81...` | [runs/release1_5.rst](runs/release1_5.rst) |
| 1.2 build | flow of `2c30f8f` (RTL `a3f2fc0`) | `make release NUM_CORES=8 SIGNOFF=true` in run 10's clone, continued from the clock trim after the ECO changes of `71651a5` and `2c30f8f`; then `signoff run ... --record` with every check but `rebuilt` and `faults` | Not signed off: the record run ended SIGNOFF FAIL, 26 passed, `goals` failed (`bench_prefetches_per_cycle` 1.469, at least 2); no `--release` run; views not committed; ECO `6_final.odb` SHA-256 `491f40f6...` | [runs/release1_2.rst](runs/release1_2.rst) |

A release is named by the commit that was built; git tags are not part of the repository.
The release record, the manifest of its views and the activity page were committed with or after the commit built, and change no input of the flow or the checks.
To rebuild an earlier release, clone the repository, check out its commit, link `build/` to an empty folder and run its command:

```
git clone <repository> osimo_ipf && cd osimo_ipf && git checkout 232e3b5
mkdir -p <empty folder> && ln -s <empty folder> build
make release NUM_CORES=8
```

`make release` runs the whole flow to the ECO database, the project's own checks, the power at each corner, the hand-off views, and `signoff run --release`, which adds the rebuild check of the committed views and the release-only fault to every check of `make signoff`. The thread count is part of the command: a run repeats bit for bit at the same count.

## Tools

The project needs the `signoff` command, which is its sign-off of record (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and tclsh.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with the project's floorplan, scan and SLVT checks, `signoff run --early` on the placed database, the scan flush and the four-state reset check on the placed database, and the tests of the project's own scripts |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | Flow stages. Each restarts from the saved database of the stage before it, and is redone when the content of its inputs changes |
| `make eco` | The ECO stage on the routed database, written as the flow variant `eco`, the database of record; it fails on any router marker |
| `make views` | Hand-off views from the database of record, the ECO stage's result: GDS, LEF, Liberty per mode and corner, SPEF per corner, netlists and flat SDC per mode, each read back, and the manifest ([doc/integration.rst](doc/integration.rst)) |
| `make views-commit` | Copies the abstract, the timing models, the constraints and the manifest from `build/views` to `views/` after a release run |
| `make power-corners` | Virus and workload power at SS, TT and FF, from the activity and parasitics of `make power-ratio` |
| `make ir-maps` | Drop maps of a sign-off IR run and of trial grids, one scale per pair ([runs/ir](runs/ir/README.rst)) |
| `make scan-flush`, `make reset-xcheck` | A shift through every scan chain of the final database, and a four-state run through reset |
| `make clock-tree` | Skew and insertion delay at SS, TT and FF on the routed database with its extraction |
| `make hold-split` | Every hold buffer by the path that it sits on, the hold slack at FF that it was inserted for, and extracted less estimated hold slack, into `runs/hold_split/$(SPLIT_LABEL).rst` |
| `make power-ratio` | Activity of the virus and workload runs on the final netlist, and their power ratio |
| `make power-classes` | Virus and workload power by register class (behind a clock gate, with a load enable, plain) and with the flops and tree buffers in RVT, from the files of `make power-ratio` |
| `make rtl-equiv`, `make rtl-equiv-tests` | Sequential equivalence of the lag estimator, the issue lanes and the register file with their version in release 1.3's RTL (`7b1b5f9`), by Yosys; the tests show it failing on a damaged copy. Needs the repository's history |
| `make release` | `make signoff` held to the release bars: `signoff run --release`, with nothing open |
| `make signoff` | The whole flow from a clean checkout to GDS and the ECO stage, the project's own checks (clock tree, scan flush, reset check, SLVT share, power ratio), then every sign-off check with `--record`, which writes `runs/signoff.csv` |

Build outputs go to `build/`, which may be a link to a cache folder.
