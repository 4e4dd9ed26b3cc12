# Osimo-IPF

Osimo-IPF is the temporal instruction-stream prefetcher on the shared L2 of one server core cluster.
It logs the instruction misses of one or two leader threads, and when a trailing thread misses on a logged line it replays the leader's records ahead of the trailer as prefetch requests to the L2 fill arbiter.
The block is one flat level, `osimo_ipf`, in ASAP7 at 850 MHz, with 12 SRAM macros and about 61,600 cells after synthesis of the frozen RTL (61,627 in the release 1.5 build; release 1.4's RTL gave 61,064 and release 1.3's 64,495).

![Routed layout of the release 1.4 build](runs/layout_release1_4.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration are in [doc/integration.rst](doc/integration.rst).
Runs of the flow are recorded in [runs/runs.rst](runs/runs.rst). The design of record is release 1.4 ([runs/release1_4.rst](runs/release1_4.rst)), the layout of the RTL `44daa80`, signed off. Release 1.3 ([runs/release1_3.rst](runs/release1_3.rst)), the layout of the RTL `7b1b5f9`, was signed off before it.
The RTL is frozen at commit `c7f1cb1` (doc/plan.rst, section RTL freeze). It is release 1.4's RTL (`44daa80`) with two changes in the lag estimator: clock gates on the per-context accumulators and flags, one gate per thread (`7549c78` and `c7f1cb1`, each proved equivalent to the RTL before it by `make rtl-equiv`), to cut the clock power of 1,152 flops that loaded in every cycle; and a repair of the visit slots (`e48f095`): in release 1.4's RTL a fetch in nearly every cycle took every visit, so a stream waiting at the newest record resumed up to 2,480 cycles late and a lapped stream was freed up to 1,618 cycles late (bench cases `wake_under_fetches` and `lapped_under_fetches`, which fail on `44daa80` and pass on the frozen RTL). The RTL of release 1.3, and so the frozen RTL, repairs three faults of the RTL of releases 1.0 and 1.1 (`4d8d6c4`) and three faults of the first repair of the distance counter (`a3f2fc0`), each with a test of its own.
The layout of the frozen RTL, the release 1.5 build, is in progress ([runs/release1_5.rst](runs/release1_5.rst)); until it is signed off, release 1.4 stays the design of record, with the visit-slot fault of its RTL.
The build of release 1.4 needed a third ECO round (`296ade2`): after round 2 the clock skew at SS was 31.2 ps, above the 30 ps limit, and one net missed the slew limit by 20.7 ps at SS, which round 2's repair did not see. Round 3 trims the skew by the Vt of 79 leaf clock buffers, with no wire change, and gave that net's driver the next size up.

## Status

The release 1.5 build, the layout of the frozen RTL `c7f1cb1`, is in progress ([runs/release1_5.rst](runs/release1_5.rst)): it is routed with 0 router markers and ECO round 1 is done (0 markers); rounds 2 and 3, `make signoff` and `make release` have not run to the end. Before the ECO its routed database has 61,963 standard cells (8,628.2 um2) and draws 15.568 mW (workload) and 22.736 mW (virus) at TT with SPEF, against 16.783 and 23.949 mW for release 1.4's routed database by the same scripts. Those are not sign-off figures; the table below is release 1.4's.

The design of record is release 1.4, release commit `74c1b51` ([runs/release1_4.rst](runs/release1_4.rst)). **It is signed off**: `make release NUM_CORES=8` at `74c1b51` ended `SIGNOFF PASS osimo_ipf: 30 passed; not applicable: lock, frozen, antenna, levels` under `signoff run --release`, with `rebuilt` 8 of 8, `faults` 18 of 18 and `record` 36 of 36 (3,951 s at 8 threads).
It was built by `make eco NUM_CORES=8` from a fresh clone of its RTL `44daa80` with an empty `build/`, with the flow of `296ade2` (no router marker; ECO database SHA-256 `be382f67...`). Its views, `runs/signoff.csv`, activity files and layout picture were committed as `74c1b51`, which changes no input of a flow stage, and the release run in the same clone redid no flow stage.
`lock` is not applicable in that clone, which has no locked limits beside it; `signoff run --only lock` in the main checkout at `74c1b51` passed 2 of 2.
Every figure in the table below comes from that build: the sign-off figures from its runs (`runs/signoff.csv`), the others from the project's scripts in its `make signoff` and `make release`.

Against the size and power that release 1.1 gave before the repairs of the distance counter, release 1.4 is within on the cells after synthesis (61,064 against 61,106) and on the virus power (23.935 against 24.048 mW), and over on the standard cells after the ECO (60,961 against 60,251, +1.2%), their area (8,526.2 against 8,384.7 um2, +1.7%) and the workload power (16.782 against 16.425 mW, +2.2%) ([runs/release1_4.rst](runs/release1_4.rst), section Against release 1.1's size and power).
Release 1.4 misses three targets that release 1.1 set for itself: standard-cell power at TT of 23.935 mW (virus) and 16.782 mW (workload) against 23.3 and 15.6 mW, and setup at SS of +9.2 ps against +10 ps. The specification's limits are met. These are open items below and rows in `signoff/pending`, which `signoff` does not judge.

Release 1.3 (`1b9fd4c`, [runs/release1_3.rst](runs/release1_3.rst)) was the design of record before; it is signed off, with the same behaviour as release 1.4 and 63,914 standard cells after its ECO.
Release 1.1 (`cc81c40`, [runs/release1_1.rst](runs/release1_1.rst)) is not signed off under `--release`, and its RTL has the three faults that the RTL of release 1.3 repairs: a core reset during a register handshake makes the access a second time, a request leaves in the first cycle of BIST with `pfK_credit_ready` already low, and a stream of records of fewer than 9 lines stops at 8 lines ahead instead of 16.
The first repair of the distance counter (RTL `a3f2fc0`) was laid out as the release 1.2 build ([runs/release1_2.rst](runs/release1_2.rst)); it is not to be signed off. Its record run ended SIGNOFF FAIL on `goals` (1.469 prefetches per cycle in the virus run), a stream that reached 16 lines ahead fetched again after an early first use, and it had 67,622 cells after the ECO. The RTL of release 1.3 repairs these: the room of each fetch counts the first uses up to the cycle before the record is expanded, a record that fills its room stops the stream whatever uses follow, a stream fetches a second record while a first one that can neither be cut nor reach 16 is in flight, and the fetch's room and skip count no longer sit in per-context flops.

| Target | Limit | Measured (release 1.4) | Source |
|---|---|---|---|
| Records accepted per cycle (virus) | 2.0 | 2.0 | bench `test=virus`, `signoff` bench |
| Prefetches sent per cycle (virus; two-leader load) | 2.0 | 2.0; 2.0 | bench `test=virus` and `test=contention`, `signoff` bench |
| First prefetch after a miss, uncontended | at most 10 cycles | 8 | bench `test=latency` and `test=smoke` |
| Context update in one cycle with bypass | one cycle | one cycle, asserted in the RTL | bench, all runs |
| Setup at SS, 5% OCV, 35 ps | slack at least 0 (release 1.1: at least +10 ps) | +9.2 ps (func; **release 1.1's +10 ps missed**), +270.5 ps (shift, `scan_en` free) | `signoff` slack |
| Hold at SS, TT and FF, 8 ps | slack at least 0 | +19.8, +10.7 and +5.7 ps | `signoff` slack |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass (worst slew 0.3082 ns at SS, limit 0.32 ns) | `signoff` electrical |
| Clock skew among core registers | at most 30 ps (release 1.1: 25 ps at SS) | 21.8 ps at SS, 23.2 at TT, 25.5 at FF (routed, extracted) | `scripts/clock_tree.tcl` (`make clock-tree`) |
| Clock insertion delay | at most 300 ps | 295.2 ps at SS | `scripts/clock_tree.tcl` |
| SLVT share of cells | at most 28% (release 1.1: not above release 1.0's 12.6%) | 9.5% (5,776 of 60,961) | `scripts/slvt_share.tcl` |
| Outline | at most 30,900 um2 | 248.4 x 124.2 um, 30,851 um2 | `signoff` goals |
| Utilisation | 54% planned | 53.3%: standard cells 8,526.2 um2 and macros 7,490.6 um2 over the core's 30,051 um2 | `cell_area_um2` and `core_area_um2` of `runs/signoff.csv`; macro outlines from the database |
| Hold buffers; standard cells after the ECO | at most 3,500; at most 63,000 (release 1.1's target) | 973; 60,961 | `scripts/cell_classes.tcl` |
| Standard-cell power at TT with SPEF, virus and workload | at most 23.3 and 15.6 mW (release 1.1's targets) | 23.935 and 16.782 mW: **missed** | `make power-ratio` |
| Virus power over workload power (cells) | at least 1.3 | 1.43 (23.94 over 16.78 mW at TT with SPEF) | `make power-ratio` |
| Static IR drop at 1.25 times the virus power, 256x64 macros at 1.5 mW, 64x64 at 1.0 mW | at most 3% on VDD and on VSS | VDD 1.75% (12.27 mV), VSS 1.05% (7.35 mV), scaled from the drop at virus power | `signoff` ir |
| Static IR drop at virus power (the same limit, since static drop is linear in current) | at most 2.4% | VDD 1.40% (9.82 mV), VSS 0.84% (5.88 mV) | `signoff` ir |
| DRC | no marker beyond a stock block's | 0 | `signoff` drc |
| Router markers, main route and ECO | none | 0, and 0 after each of the three rounds | `flow/eco.tcl`, `flow/eco_round3.tcl` |
| LVS, routing | clean | pass | `signoff` |
| Gate-level simulation, equivalence, crossings | pass | pass | `signoff` |
| Scan chains flushed | every chain | 16 chains, 8,111 flops, 4 synchroniser first stages outside | `make scan-flush` |
| Control outputs known after reset (four-state) | all | pass on the synthesis netlist `1_2_yosys.v` and on the ECO netlist `6_final.v`, which carries the scan stitching and the repair buffers | `make reset-xcheck` in `make release` |
| Memory BIST on all 12 macros | all 12 pass, on the RTL and the final netlist | 12 of 12, one line per instance | `signoff` bench `test=mbist` and gatesim `final/test=mbist` |
| Planted faults of the high-severity review cases and of three mission behaviours, and a stuck bit in each macro kind | each fails the test that its case names | 18 of 18 in the release run | `signoff` faults ([doc/design_review.rst](doc/design_review.rst)) |
| Coverage, lines and branches | at least 90% | 99.8% and 99.6% | `signoff` coverage |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 (default seed) | `signoff` mutants |

Open items:

- The release 1.5 build of the frozen RTL `c7f1cb1` has not finished its ECO, sign-off and release run. Release 1.4 stays the design of record; its RTL has the visit-slot fault that `c7f1cb1` repairs (a waiting stream resumed up to 2,480 cycles late and a lapped stream was freed up to 1,618 cycles late in the bench's cases with a fetch in nearly every cycle).
- Size: the frozen RTL gives 61,627 cells after synthesis (release 1.1's RTL: 61,106) and its routed database 61,963 standard cells before the ECO (release 1.4's: 60,955). The visit-slot repair and the clock gates add logic, the gates more hold and clock-tree cells.
- Release 1.4 does not fully keep the size and power that release 1.1 gave: 60,961 standard cells after the ECO against 60,251 (+710: the repairs' 231 flops and 783 more setup and electrical repair cells, with 307 fewer logic cells), 8,526.2 um2 against 8,384.7 um2, and 16.782 mW of workload power at TT against 16.425 mW. Its cells after synthesis (61,064 against 61,106) and its virus power (23.935 against 24.048 mW) are within. Release 1.3's RTL (`7b1b5f9`), of the same behaviour, had 64,495 cells after synthesis and 63,914 after the ECO.
- Standard-cell power at TT with SPEF misses release 1.1's targets of 23.3 mW (virus) and 15.6 mW (workload) in every release since: 24.048 and 16.425 mW in release 1.1, 25.028 and 17.188 mW in release 1.3, 23.935 and 16.782 mW in release 1.4. Four attempts on release 1.1's RTL are measured in [runs/run9.rst](runs/run9.rst) and summarised in [runs/release1_1.rst](runs/release1_1.rst). The flops and the clock tree are most of the workload's power. Clock gates from synthesis (trial `exp_cg`, `flow/trials/clock_gates`, outside the build and CI, run at commit `2076636`) met both targets in estimate at global route, but the tree then ran to 341.8 ps at SS, past the 300 ps insertion limit. A tree that balances the new gates is the next step.
- The ECO's round 1 routes the whole block again after its changes (`2c30f8f`): an incremental route of the clock nets that the trim changes left router markers that did not clear ([runs/run10.rst](runs/run10.rst)). Round 1 takes about 78 min instead of about 30, and its new clock wires undo part of the trim (release 1.4: 26.6 ps of skew at SS after the trim, 31.2 ps after round 2), which round 3 then trims by Vt.
- The thinnest margins of release 1.4 are hold at FF, +5.7 ps (`u_credit1.fill_line[35]` to the scan input of `u_dup_filter.entry_line[313]`), and setup at SS, +9.2 ps (`u_miss_filter.out_tid[2]` to `u_lag_est.stat_use_miss[0]`), below release 1.1's own target of +10 ps.
- The planted fault `s3_no_visit_frames` is caught by the `contention` run's `lapped_under_events` case (idle stream freed within 267 cycles with events pending in every cycle). The stopped-stream half of review case S3 is not separated by it ([doc/design_review.rst](doc/design_review.rst)).
- The burst check of the latency run (five starts in five cycles, contended) reaches 10 cycles, the limit, for one of its starts; the model holds each start to that limit.
- Each of the three mutant seeds leaves survivors that no legal input shows; they are listed with the reason in doc/plan.rst (Testbench and mutants). One of them (`hold_we` loaded in every `reg_clk` cycle) is not strictly equivalent: it shows only when a master breaks the register port's protocol, which no test drives.

The drop maps at virus load are in [runs/ir](runs/ir/README.rst): release 1.0's sign-off against release 1.1's ([VDD](runs/ir/signoff_release1.0_release1.1_vdd.png), [VSS](runs/ir/signoff_release1.0_release1.1_vss.png)), run 3's grid against run 6's sign-off, and each grid change that landed as a trial on run 3's database, each pair on one scale in mV.
The activity files of release 1.4's virus and workload runs are in [runs/activity](runs/activity/README.rst); `make power-corners` gives their power at SS, TT and FF ([doc/integration.rst](doc/integration.rst), section Power).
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
| 1.5 build | `c7f1cb1` (frozen RTL) | `make eco NUM_CORES=8` in a fresh clone of `c7f1cb1`, `build/` linked to an empty folder | In progress: routed, ECO round 1 done (0 markers), rounds 2 and 3 not finished; not signed off | [runs/release1_5.rst](runs/release1_5.rst) |
| 1.2 build | flow of `2c30f8f` (RTL `a3f2fc0`) | `make release NUM_CORES=8 SIGNOFF=true` in run 10's clone, continued from the clock trim after the ECO changes of `71651a5` and `2c30f8f`; then `signoff run ... --record` with every check but `rebuilt` and `faults` | Not signed off: the record run ended SIGNOFF FAIL, 26 passed, `goals` failed (`bench_prefetches_per_cycle` 1.469, at least 2); no `--release` run; views not committed; ECO `6_final.odb` SHA-256 `491f40f6...` | [runs/release1_2.rst](runs/release1_2.rst) |

A release is named by the commit that was built; git tags are not part of the repository.
The release record, the manifest of its views and the activity page were committed with or after the commit built, and change no input of the flow or the checks.
To rebuild an earlier release, clone the repository, check out its commit, link `build/` to an empty folder and run its command:

```
git clone <repository> osimo_ipf && cd osimo_ipf && git checkout 74c1b51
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
