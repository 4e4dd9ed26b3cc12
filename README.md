# Osimo-IPF

Osimo-IPF is the temporal instruction-stream prefetcher on the shared L2 of one server core cluster.
It logs the instruction misses of one or two leader threads, and when a trailing thread misses on a logged line it replays the leader's records ahead of the trailer as prefetch requests to the L2 fill arbiter.
The block is one flat level, `osimo_ipf`, in ASAP7 at 850 MHz, with 12 SRAM macros and about 64,500 cells after synthesis of the frozen RTL (64,495 in the release 1.3 build).

![Routed layout of the release 1.3 build](runs/layout_release1_3.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration are in [doc/integration.rst](doc/integration.rst).
Runs of the flow are recorded in [runs/runs.rst](runs/runs.rst); the latest layout with an ECO database is the release 1.2 build ([runs/release1_2.rst](runs/release1_2.rst)), of RTL `a3f2fc0`, which is not signed off. The release 1.3 build, of the frozen RTL, is recorded in [runs/release1_3.rst](runs/release1_3.rst).
The RTL is frozen at commit `7b1b5f9` (doc/plan.rst, section RTL freeze). It repairs three faults of the RTL of releases 1.0 and 1.1 (`4d8d6c4`) and three faults of the first repair of the distance counter (`a3f2fc0`), each with a test of its own.

## Status

The design of record is release 1.1, release commit `cc81c40` ([runs/release1_1.rst](runs/release1_1.rst)). It was built by `make release NUM_CORES=8` from a fresh clone with an empty `build/`, in two runs in that clone: the first built the design and wrote the views and the sign-off record, which were committed as `cc81c40`; the second, at `cc81c40`, redid no flow stage and held the build to the release bars. It is not signed off under `signoff run --release`: no verdict of a release run of it is recorded (releases table). It has release 1.0's RTL, function, constraints, outline and grid, with 6,090 fewer hold buffers, 4.9% less standard-cell area and 24.1 ps of clock skew at SS.
Two targets of release 1.1 are missed: the standard-cell power of the virus and of the workload at TT (open items below, and rows in `signoff/pending`, which `signoff` does not judge).
Its RTL has three faults that the frozen RTL repairs: a core reset during a register handshake makes the access a second time, a request leaves in the first cycle of BIST with `pfK_credit_ready` already low, and a stream of records of fewer than 9 lines stops at 8 lines ahead instead of 16.

The first repair of the distance counter (RTL `a3f2fc0`) was laid out as the release 1.2 build ([runs/release1_2.rst](runs/release1_2.rst)); it is not to be signed off. Its record run ended SIGNOFF FAIL on `goals` (1.469 prefetches per cycle in the virus run), a stream that reached 16 lines ahead fetched again after an early first use, and it had 67,622 cells after the ECO. The frozen RTL (`7b1b5f9`) repairs these: the room of each fetch counts the first uses up to the cycle before the record is expanded, a record that fills its room stops the stream whatever uses follow, a stream fetches a second record while a first one that can neither be cut nor reach 16 is in flight, and the fetch's room and skip count no longer sit in per-context flops. On the RTL (run `build/signoff_rtl13`) the virus run sends 2.000 prefetches per cycle, the two-leader load 2.000, and every bench, coverage and mutant check passes.

The layout of the frozen RTL is the release 1.3 build ([runs/release1_3.rst](runs/release1_3.rst), ECO database SHA-256 `24b2528f...`, built from a fresh clone of `7b1b5f9`). It routed with no router marker, and its record run (`signoff run --record`, every check but `rebuilt` and `faults`) ended SIGNOFF PARTIAL with 27 checks passed and none failed, `goals` included: setup +12.0 ps and hold +4.8 ps at SS, hold +3.6 ps at FF, IR drop VDD 1.346% at virus power, 2.0 prefetches per cycle in the virus run. **It is not signed off**: `signoff run --release` has not run on it. `views/` and `runs/signoff.csv` are this build's, committed from its clone. It misses three of release 1.1's own targets: 63,914 standard cells (target 63,000), standard-cell power at TT of 25.028 mW (virus) and 17.188 mW (workload) against 23.3 and 15.6 mW, and 26.8 ps of clock skew at SS against 25 ps; the specification's limits are met.

Every figure in the table comes from release 1.1's build of `cc81c40` (ECO database `6_final.odb`, SHA-256 `d98557cb4997a973...`): the sign-off figures from its record run (`runs/signoff.csv` as committed at `cc81c40`), the others from the project's scripts in its `make release`. The release 1.3 build's figures, from its record run (`runs/signoff.csv` now) and the same scripts, are in [runs/release1_3.rst](runs/release1_3.rst); the release 1.2 build's in [runs/release1_2.rst](runs/release1_2.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Records accepted per cycle (virus) | 2.0 | 2.0 | bench `test=virus`, `signoff` bench |
| Prefetches sent per cycle (virus) | 2.0 | 2.0 | bench `test=virus`, `signoff` bench |
| First prefetch after a miss, uncontended | at most 10 cycles | 8 | bench `test=latency` and `test=smoke` |
| Context update in one cycle with bypass | one cycle | one cycle, asserted in the RTL | bench, all runs |
| Setup at SS, 5% OCV, 35 ps | slack at least 0 (release 1.1: at least +10 ps) | +19.9 ps (func), +341.3 ps (shift, `scan_en` free) | `signoff` slack |
| Hold at SS, TT and FF, 8 ps | slack at least 0 | +11.9, +6.8 and +2.6 ps | `signoff` slack |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass (worst slew 0.2878 ns at SS) | `signoff` electrical |
| Clock skew among core registers | at most 30 ps (release 1.1: 25 ps at SS) | 24.1 ps at SS, 24.4 at TT, 26.1 at FF (routed, extracted) | `scripts/clock_tree.tcl` (`make clock-tree`) |
| Clock insertion delay | at most 300 ps | 287.7 ps at SS | `scripts/clock_tree.tcl` |
| SLVT share of cells | at most 28% (release 1.1: not above release 1.0's 12.6%) | 12.0% (7,227 of 60,251) | `scripts/slvt_share.tcl` |
| Outline | at most 30,900 um2 | 248.4 x 124.2 um, 30,851 um2 | `signoff` goals |
| Utilisation | 54% planned | 52.8%: standard cells 8,384.7 um2 and macros 7,490.6 um2 over the core's 30,051 um2 (release 1.0 by the same count: 54.3%) | `cell_area_um2` and `core_area_um2` of `runs/signoff.csv`; macro outlines from the database |
| Hold buffers; standard cells after the ECO | at most 3,500; at most 63,000 | 982; 60,251 | `scripts/cell_classes.tcl` |
| Standard-cell power at TT with SPEF, virus and workload | at most 23.3 and 15.6 mW | 24.048 and 16.425 mW: **missed** | `make power-ratio` |
| Virus power over workload power (cells) | at least 1.3 | 1.46 (24.05 over 16.43 mW at TT with SPEF) | `make power-ratio` |
| Static IR drop at 1.25 times the virus power, 256x64 macros at 1.5 mW, 64x64 at 1.0 mW | at most 3% on VDD and on VSS | VDD 1.67% (11.71 mV), VSS 1.05% (7.34 mV), scaled from the drop at virus power | `signoff` ir |
| Static IR drop at virus power (the same limit, since static drop is linear in current) | at most 2.4% | VDD 1.34% (9.37 mV), VSS 0.84% (5.87 mV) | `signoff` ir |
| DRC | no marker beyond a stock block's | 0 | `signoff` drc |
| Router markers, main route and ECO | none | 0 and 0 | `flow/eco.tcl` |
| LVS, routing | clean | pass | `signoff` |
| Gate-level simulation, equivalence, crossings | pass | pass | `signoff` |
| Scan chains flushed | every chain | 16 chains, 7,880 flops, 4 synchroniser first stages outside | `make scan-flush` |
| Control outputs known after reset (four-state) | all | pass on the synthesis netlist `1_2_yosys.v` and on the ECO netlist `6_final.v`, which carries the scan stitching and the repair buffers | `make reset-xcheck` in `make release` |
| Memory BIST on all 12 macros | all 12 pass, on the RTL and the final netlist | 12 of 12, one line per instance | `signoff` bench `test=mbist` and gatesim `final/test=mbist` |
| Planted faults of the high-severity review cases and of three mission behaviours, and a stuck bit in each macro kind | each fails the test that its case names | see the releases table | `signoff` faults ([doc/design_review.rst](doc/design_review.rst)) |
| Coverage, lines and branches | at least 90% | 99.8% and 99.4% | `signoff` coverage |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 (default seed); 29 of 30 at seeds 2 and 3 in run 6 (doc/plan.rst) | `signoff` mutants |

Open items:

- No `signoff run --release` of the release 1.3 build is recorded, so `rebuilt` and `faults` (among them the stuck macro bits on the final netlist) are not judged on it. Until then the design of record is release 1.1, whose RTL has the three faults above.
- The frozen RTL is larger than release 1.1's: 64,495 cells after synthesis against 61,106. The repairs of the distance counter add 64 `again` flags, a 2-bit record-end count and a `reached` flag per context, and the lanes' cut logic. So the size that release 1.1 gave is not kept; the first repair (`a3f2fc0`) had 68,162. After the ECO of the release 1.3 build: 63,914 standard cells (release 1.1's target: 63,000, missed) and 8,789.9 um2; standard-cell power at TT 25.028 mW (virus) and 17.188 mW (workload), above release 1.1's 24.048 and 16.425 mW; clock skew 26.8 ps at SS (release 1.1's target: 25 ps, missed; limit 30 ps, met).
- The ECO's round 1 now routes the whole block again after its changes (`2c30f8f`): an incremental route of the clock nets that the trim changes left router markers that did not clear ([runs/run10.rst](runs/run10.rst)). Round 1 takes about 78 min instead of about 30.
- Standard-cell power at TT with SPEF misses release 1.1's targets: virus 24.048 mW against at most 23.3 mW (-2.1% from release 1.0's 24.567 mW), workload 16.425 mW against at most 15.6 mW (-0.1%). Four attempts are measured in [runs/run9.rst](runs/run9.rst) and summarised in [runs/release1_1.rst](runs/release1_1.rst). The flops and the clock tree are most of the workload's power. Clock gates from synthesis (trial `exp_cg`, `flow/trials/clock_gates`, outside the build and CI, run at commit `2076636`) met both targets in estimate at global route, but the tree then ran to 341.8 ps at SS, past the 300 ps insertion limit. A tree that balances the new gates is the next step.
- Hold at FF is +2.6 ps after the ECO, the thinnest margin of the block (`miss1_tid[2]` to `u_intake1.rec_tid[2]`, an input port path).
- The planted fault `s3_no_visit_frames` is caught by the `contention` run's `lapped_under_events` case (idle stream freed within 267 cycles with events pending in every cycle). The stopped-stream half of review case S3 is not separated by it ([doc/design_review.rst](doc/design_review.rst)).
- The burst check of the latency run (five starts in five cycles, contended) reaches 10 cycles, the limit, for one of its starts; the model holds each start to that limit.
- Each of the three mutant seeds leaves survivors that no legal input shows; they are listed with the reason in doc/plan.rst (Testbench and mutants). One of them (`hold_we` loaded in every `reg_clk` cycle) is not strictly equivalent: it shows only when a master breaks the register port's protocol, which no test drives.

The drop maps at virus load are in [runs/ir](runs/ir/README.rst): release 1.0's sign-off against release 1.1's ([VDD](runs/ir/signoff_release1.0_release1.1_vdd.png), [VSS](runs/ir/signoff_release1.0_release1.1_vss.png)), run 3's grid against run 6's sign-off, and each grid change that landed as a trial on run 3's database, each pair on one scale in mV.
The activity files of release 1.1's virus and workload runs are in [runs/activity](runs/activity/README.rst); `make power-corners` gives their power at SS, TT and FF ([doc/integration.rst](doc/integration.rst), section Power).
The hand-off views are in [views/](views/README.rst): the abstract, the timing models per mode and corner and the flat constraints per mode, with a manifest of the GDS, SPEF, netlists and database by size and SHA-256.
`FILTER_DEPTH` is 16, the smallest allowed depth, because the block is over its planned size at every depth ([doc/plan.rst](doc/plan.rst), section Size).

### Release 1.1 against release 1.0

Release 1.1 gives back the area and power that release 1.0 spends on hold repair and narrows the clock skew, with the function of release 1.0 and the RTL frozen.

- The hold buffers were counted by the path they sit on ([runs/hold_split](runs/hold_split/release1.rst), `make hold-split`): 5,269 of release 1.0's 7,072 sat on scan shift paths that crossed leaf clock nets and were spent on the 20 ps repair margin, not on a hold miss.
- The flow stitches the scan chains again by leaf clock net after the tree (with a guard on every functional pin's source), repairs hold to 10 ps past the 8 ps uncertainty, hangs the SRAM clock pins one buffer stage above the leaves, gives the clock gates the LVT flavour, trims the clock tree on the routed extraction, gives SLVT cells with at least 300 ps of setup slack their LVT twin, and runs the ECO in two rounds, the second on the first one's extraction.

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
| 1.3 build | `7b1b5f9` | `make eco NUM_CORES=8` in a fresh clone, `build/` linked to an empty folder; then `make signoff SIGNOFF=true NUM_CORES=8` beside `signoff run ... --record` with every check but `rebuilt` and `faults` | Not signed off: the record run ended SIGNOFF PARTIAL, 27 passed, none failed; no `--release` run yet; views and `runs/signoff.csv` committed; ECO `6_final.odb` SHA-256 `24b2528f...` | [runs/release1_3.rst](runs/release1_3.rst) |
| 1.2 build | flow of `2c30f8f` (RTL `a3f2fc0`) | `make release NUM_CORES=8 SIGNOFF=true` in run 10's clone, continued from the clock trim after the ECO changes of `71651a5` and `2c30f8f`; then `signoff run ... --record` with every check but `rebuilt` and `faults` | Not signed off: the record run ended SIGNOFF FAIL, 26 passed, `goals` failed (`bench_prefetches_per_cycle` 1.469, at least 2); no `--release` run; views not committed; ECO `6_final.odb` SHA-256 `491f40f6...` | [runs/release1_2.rst](runs/release1_2.rst) |

A release is named by the commit that was built; git tags are not part of the repository.
The release record, the manifest of its views and the activity page were committed with or after the commit built, and change no input of the flow or the checks.
To rebuild an earlier release, clone the repository, check out its commit, link `build/` to an empty folder and run its command:

```
git clone <repository> osimo_ipf && cd osimo_ipf && git checkout cc81c40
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
| `make release` | `make signoff` held to the release bars: `signoff run --release`, with nothing open |
| `make signoff` | The whole flow from a clean checkout to GDS and the ECO stage, the project's own checks (clock tree, scan flush, reset check, SLVT share, power ratio), then every sign-off check with `--record`, which writes `runs/signoff.csv` |

Build outputs go to `build/`, which may be a link to a cache folder.
