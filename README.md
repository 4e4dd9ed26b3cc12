# Osimo-IPF

Osimo-IPF is the temporal instruction-stream prefetcher on the shared L2 of one server core cluster.
It logs the instruction misses of one or two leader threads, and when a trailing thread misses on a logged line it replays the leader's records ahead of the trailer as prefetch requests to the L2 fill arbiter.
The block is one flat level, `osimo_ipf`, in ASAP7 at 850 MHz, with 12 SRAM macros and about 61,000 cells after synthesis.

![Routed layout of run 6](runs/layout_run6.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review of the plan is in [doc/design_review.rst](doc/design_review.rst), and the notes for chip integration are in [doc/integration.rst](doc/integration.rst).
Runs of the flow are recorded in [runs/runs.rst](runs/runs.rst); the design of record is run 6 ([runs/run6.rst](runs/run6.rst)).
The RTL is frozen at commit `4d8d6c4` (doc/plan.rst, section RTL freeze).

## Status

The block is signed off, and release 1.0 is made ([runs/release1.rst](runs/release1.rst)): `make release NUM_CORES=8` in a fresh clone of commit `d50f24e` with an empty `build/` rebuilt run 6's ECO database bit for bit and ended with **SIGNOFF PASS** under `signoff run --release` (31 passed; frozen, antenna and levels not applicable; nothing open), in 11,584 s at 8 threads. Its figures equal run 6's, which the table gives.

Run 6 was built by the Makefile alone in a fresh clone with an empty `build/`, at 8 threads (`make gds`, then `make signoff`): synthesis, floorplan, placement with scan, clock tree, route, final stage, GDS, the ECO stage, the project's own checks and every sign-off check on the ECO database with `--record`. It ends with **SIGNOFF PASS** (27 passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable; `lock` is compared in the main checkout, where it passes) with an empty `signoff/pending`.
Every flow stage of run 6 comes from the inputs of commit `4adf4fe`, and every figure here and the sign-off record `runs/signoff.csv` come from a `make signoff` at that commit. How the run was started and restarted, and why it differs from run 5, is in [runs/run6.rst](runs/run6.rst).
The ECO stage added 13 buffers on 7 nets and resized 1 cell, which closed 12 slew misses at FF and took setup at SS from +6.8 to +11.1 ps. Its detailed route ended with no router marker, as the main route did; the stage fails on any marker.

Each figure names its run and commit. Release 1.0 at `d50f24e` measured run 6's figures again with the same values: sign-off's record (35 of 35 figures, within its 2%, all equal) and the project's clock-tree, SLVT, power-ratio, scan-flush and reset checks. The mutant runs at seeds 2 and 3 were not run again.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Records accepted per cycle (virus) | 2.0 | 2.0 | bench `test=virus`, run 6 (`4adf4fe`) and release 1.0 (`d50f24e`) |
| Prefetches sent per cycle (virus) | 2.0 | 2.0 | bench `test=virus`, run 6 (`4adf4fe`) and release 1.0 (`d50f24e`) |
| First prefetch after a miss, uncontended | at most 10 cycles | 8 | bench `test=latency` and `test=smoke`, run 6 (`4adf4fe`) |
| Context update in one cycle with bypass | one cycle | one cycle, asserted in the RTL | bench, all runs, run 6 (`4adf4fe`) and release 1.0 (`d50f24e`) |
| Setup at SS, 5% OCV, 35 ps | slack at least 0 | +11.1 ps (func), +349.7 ps (shift, `scan_en` free) | run 6 (`4adf4fe`), `signoff` slack |
| Hold at SS, TT and FF, 8 ps | slack at least 0 | +11.3 ps (FF) | run 6 (`4adf4fe`), `signoff` slack |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass (worst slew 0.2873 ns at SS) | run 6 (`4adf4fe`), `signoff` electrical |
| Clock skew among core registers | at most 30 ps | 29.4 ps at SS, 27.4 at TT, 28.4 at FF (routed, extracted) | run 6 (`4adf4fe`), `scripts/clock_tree.tcl` |
| Clock insertion delay | at most 300 ps | 286.5 ps at SS | run 6 (`4adf4fe`), `scripts/clock_tree.tcl` |
| SLVT share of cells | at most 28% | 12.6% | run 6 (`4adf4fe`), `scripts/slvt_share.tcl` |
| Outline | at most 30,900 um2 | 248.4 x 124.2 um, 30,851 um2 | run 6 (`4adf4fe`), `signoff` goals |
| Utilisation | 54% planned | 54.8% routed | run 6 (`4adf4fe`), `signoff` placement |
| Virus power over workload power (cells) | at least 1.3 | 1.49 (24.57 over 16.45 mW at TT with SPEF) | run 6 (`4adf4fe`), `make power-ratio` |
| Static IR drop at 1.25 times the virus power, 256x64 macros at 1.5 mW, 64x64 at 1.0 mW | at most 3% on VDD and on VSS | VDD 1.67% (11.72 mV), VSS 1.05% (7.34 mV), scaled from the drop at virus power | run 6 (`4adf4fe`), `signoff` ir |
| Static IR drop at virus power (the same limit, since static drop is linear in current) | at most 2.4% | VDD 1.34% (9.37 mV), VSS 0.84% (5.87 mV) | run 6 (`4adf4fe`), `signoff` ir |
| DRC | no marker beyond a stock block's | 0 | run 6 (`4adf4fe`), `signoff` drc |
| Router markers, main route and ECO | none | 0 and 0 | run 6 (`4adf4fe`), `flow/eco.tcl` |
| LVS, routing | clean | pass | run 6 (`4adf4fe`), `signoff` |
| Gate-level simulation, equivalence, crossings | pass | pass | run 6 (`4adf4fe`), `signoff` |
| Scan chains flushed | every chain | 16 chains, 7,880 flops, 4 synchroniser first stages outside | run 6 (`4adf4fe`), `make scan-flush` |
| Control outputs known after reset (four-state) | all | pass, on the synthesis netlist `1_2_yosys.v` | run 6 (`4adf4fe`), `make reset-xcheck`; since `1941b8f` a full build also runs it on the ECO netlist `6_final.v` (run 7: pass) |
| Memory BIST on all 12 macros | all 12 pass, on the RTL and the final netlist | 12 of 12, one line per instance | bench `test=mbist` at commit `3e59f4b`; `gatesim` `final/test=mbist` on run 6's netlist (`4adf4fe`) and in release 1.0 (`d50f24e`) |
| Planted faults of the high-severity review cases and of three mission behaviours, and a stuck bit in each macro kind | each fails the test that its case names | 18 of 18 caught: 15 by bench runs, 2 by `gatesim` `final/test=mbist`, and `r9_sparse_mesh` by `ir` (VDD 6.71%, 47.0 mV, against 1.34% without it) | release 1.0 at `d50f24e`, `signoff` faults, 1,832 s ([doc/design_review.rst](doc/design_review.rst)) |
| Coverage, lines and branches | at least 90% | 99.8% and 99.4% | run 6 (`4adf4fe`), `signoff` coverage |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 (default seed); 29 of 30 at seeds 2 and 3 (doc/plan.rst) | run 6 (`4adf4fe`), `signoff` mutants |

Open items (none of them is a sign-off check; release 1.0 passed every check):

- The planted fault `s3_no_visit_frames` is caught by the `contention` run's `lapped_under_events` case (idle stream freed within 267 cycles with events pending in every cycle). The stopped-stream half of review case S3 is not separated by it ([doc/design_review.rst](doc/design_review.rst)).

- Skew at SS is 0.6 ps inside its 30 ps limit after routing (21.9 ps after the tree; routing spreads it by 7.5 ps). It is the thinnest margin of the block.
- The burst check of the latency run (five starts in five cycles, contended) reaches 10 cycles, the limit, for one of its starts; the model holds each start to that limit.
- Each of the three mutant seeds leaves survivors that no legal input shows; they are listed with the reason in doc/plan.rst (Testbench and mutants). One of them (`hold_we` loaded in every `reg_clk` cycle) is not strictly equivalent: it shows only when a master breaks the register port's protocol, which no test drives.

The drop maps at virus load are in [runs/ir](runs/ir/README.rst): run 3's grid against run 6's sign-off ([VDD](runs/ir/signoff_run3_run6_vdd.png), [VSS](runs/ir/signoff_run3_run6_vss.png)), and each grid change that landed as a trial on run 3's database (M7 straps joining M6 to the mesh, the 5 um mesh pitch, M5 straps over the context macros), each pair on one scale in mV.
The activity files of the virus and workload runs are in [runs/activity](runs/activity/README.rst); `make power-corners` gives their power at SS, TT and FF ([doc/integration.rst](doc/integration.rst), section Power).
The hand-off views are in [views/](views/README.rst): the abstract, the timing models per mode and corner and the flat constraints per mode, with a manifest of the GDS, SPEF, netlists and database by size and SHA-256.
`FILTER_DEPTH` is 16, the smallest allowed depth, because the block is over its planned size at every depth ([doc/plan.rst](doc/plan.rst), section Size).

### Release 1.1, in progress

Release 1.1 gives back the area and power that release 1.0 spends on hold repair and narrows the clock skew, with the function of release 1.0 and the RTL frozen. It is not made yet, and the design of record stays release 1.0.

**Run 9 ([runs/run9.rst](runs/run9.rst)), the first build of release 1.1 from a fresh clone of `3b5a606`, is not signed off.** Its sign-off (every check but `rebuilt` and `faults`) failed only `slack`: setup -10.7 ps at func/SS (9 endpoints, `u_intake0.rec_line[34]` to `u_miss_filter.entry_line[60]`) and hold -3.4 ps at FF (1 scan shift endpoint). The ECO stage timed the nets that it changed from their global routes and read +17.1 ps in setup; its own extraction after routing read -10.75 ps, as sign-off did. The ECO now runs a second round on the first round's extraction (`flow/eco.tcl`, `flow/eco.mk`). On run 9's database, that second round took setup at func/SS to +19.9 ps and hold at FF to +2.6 ps in sign-off's `slack` check, with one slew buffer and one hold buffer; the function, layout and power checks were not rerun on that database, and a full build with both rounds has not been made. Every other check passed on run 9, among them `equiv`, `rtl` and `gatesim`, which failed on run 7.

- The hold buffers were counted by the path they sit on ([runs/hold_split](runs/hold_split/release1.rst), `make hold-split`): 5,269 of release 1.0's 7,072 sat on scan shift paths that crossed leaf clock nets and were spent on the 20 ps repair margin, not on a hold miss.
- The flow stitches the scan chains again by leaf clock net after the tree (with a guard on every functional pin's source), repairs hold to 10 ps past the 8 ps uncertainty, hangs the SRAM clock pins one buffer stage above the leaves, gives the clock gates the LVT flavour, and trims the clock tree on the routed extraction before the ECO.

| Target of release 1.1 | Limit | Release 1.0 (`d50f24e`) | Run 9 (`3b5a606`) | |
|---|---|---|---|---|
| Hold buffers | at most 3,500 | 7,072 | 981 | met |
| Standard cells after the ECO | at most 63,000 | 66,316 | 60,249 | met |
| Clock skew at SS, routed and extracted | at most 25 ps | 29.4 ps | 24.1 ps | met |
| Clock skew at TT and FF | at most 30 ps | 27.4 and 28.4 ps | 24.4 and 26.1 ps | met |
| Insertion delay at SS | at most 300 ps | 286.5 ps | 287.7 ps | met |
| Standard-cell power at TT with SPEF, virus | at most 23.3 mW | 24.567 mW | 24.080 mW (-2.0%) | missed |
| Standard-cell power at TT with SPEF, workload | at most 15.6 mW | 16.447 mW | 16.452 mW | missed |
| Virus-to-workload ratio | at least 1.3 | 1.494 | 1.464 | met |
| SLVT share | unchanged or better | 12.6% (8,369 cells) | 13.8% (8,316 cells) | fewer cells, higher share |
| Setup at SS, func mode | at least +10 ps | +11.1 ps | -10.7 ps (`signoff` slack) | missed, sign-off fails |
| Hold at SS, TT and FF | at least 0 | +11.3 ps (FF) | +11.9, +6.5, -3.4 ps | missed at FF, sign-off fails |
| Static IR drop at virus power | at most 2.4% | VDD 1.34% | VDD 1.34% | met |
| Function (equivalence, gate-level bench, MBIST on the final netlist) | as release 1.0 | pass | pass | met |

Power: four attempts are measured in [runs/run9.rst](runs/run9.rst). Fewer hold buffers (run 7), the SRAM clock one stage up with LVT gates (run 9), and RVT flops and tree buffers (on run 9's database: virus 23.765 mW, workload 16.190 mW) each miss both targets. Clock gates from synthesis (trial `exp_cg`, to global route only, scripts in `flow/trials/clock_gates`, not part of the flow) took the virus 4.4% and the workload 8.4% below run 9's flow at the same stage, which would meet both targets, but its tree ended at 341.8 ps, past the 300 ps insertion limit; it is not in the flow.

Each figure of the run 9 column comes from run 9's build of `3b5a606`: counts, skew, power and SLVT share from the project's scripts (`scripts/cell_classes.tcl`, `make clock-tree`, `make power-ratio`, `scripts/power_classes.tcl` with the settings of `make power-classes`, `scripts/slvt_share.tcl`), slack, IR drop and function from `signoff`. The release 1.0 column comes from the same scripts on release 1.0's build and from its release run.

## Releases

| Release | Commit built | Command | Result | Record |
|---|---|---|---|---|
| 1.0 | `d50f24e` | `make release NUM_CORES=8` in a fresh clone, `build/` linked to an empty folder | SIGNOFF PASS under `--release`, 31 passed; frozen, antenna and levels not applicable; `rebuilt` 8 of 8, `faults` 18 of 18, `record` 35 of 35; 11,584 s (3 h 13 min) at 8 threads on a 15-core machine with 47 GB; ECO `6_final.odb` SHA-256 `91e4d720...` as run 6's ([views/MANIFEST.csv](views/MANIFEST.csv)) | [runs/release1.rst](runs/release1.rst) |

A release is named by the commit that was built; git tags are not part of the repository.
The release record, the manifest of its views and the activity page were committed after the commit built, and change no input of the flow or the checks.
To rebuild an earlier release, clone the repository, check out its commit, link `build/` to an empty folder and run its command:

```
git clone <repository> osimo_ipf && cd osimo_ipf && git checkout d50f24e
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
