# Osimo-IPF

Osimo-IPF is the temporal instruction-stream prefetcher on the shared L2 of one server core cluster.
It logs the instruction misses of one or two leader threads, and when a trailing thread misses on a logged line it replays the leader's records ahead of the trailer as prefetch requests to the L2 fill arbiter.
The block is one flat level, `osimo_ipf`, in ASAP7 at 850 MHz, with 12 SRAM macros and about 61,000 cells after synthesis.

![Routed layout of run 3](runs/layout_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review of the plan is in [doc/design_review.rst](doc/design_review.rst).
Runs of the flow are recorded in [runs/runs.rst](runs/runs.rst).

## Status

The block is **not signed off**. Run 3 is routed to GDS, and a whole sign-off run on it passes every check but setup slack (-13.1 ps), electrical (slew and scan-port buffers), DRC (power-grid markers) and static IR drop.
Bench figures come from commit `dbcc151`. Layout figures come from run 3 (RTL at commit `86254a2`; later commits changed one comment line of the RTL and nothing else), signed off with the configuration of commit `dbcc151`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Records accepted per cycle (virus) | 2.0 | 2.0 | bench `test=virus` |
| Prefetches sent per cycle (virus) | 2.0 | 2.0 | bench `test=virus` |
| First prefetch after a miss, uncontended | at most 10 cycles | 8 | bench `test=latency` |
| Context update in one cycle with bypass | one cycle | one cycle, asserted in the RTL | bench, all runs |
| Setup at SS, 5% OCV, 35 ps | slack at least 0 | -13.1 ps, 53 endpoints (miss) | run 3, `signoff` slack |
| Hold at SS and FF, 8 ps | slack at least 0 | +5.6 ps | run 3, `signoff` slack |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | 14 pins at most 0.333 ns against 0.32 ns; 12 scan ports unbuffered (miss) | run 3, `signoff` electrical |
| Clock skew among core registers | at most 30 ps | 57.2 ps at SS (miss) | run 3, `scripts/clock_tree.tcl` |
| Clock insertion delay | at most 300 ps | 344.1 ps at SS (miss) | run 3, `scripts/clock_tree.tcl` |
| SLVT share of cells | at most 28% | 14.0% at placement | run 3, `scripts/slvt_share.tcl` |
| Utilisation | 54% planned | 54.9% routed | run 3, `signoff` placement |
| Virus power over workload power (cells) | at least 1.3 | 1.50 (24.47 over 16.34 mW at TT with SPEF) | run 3, `make power-ratio` |
| Static IR drop at virus power | at most 2.4% | VDD 8.96%, VSS 11.34% (miss) | run 3, `signoff` ir |
| DRC | no marker beyond a stock block's | 194 markers, M6 strap width and V7 enclosure (miss) | run 3, `signoff` drc |
| LVS, routing, antennas | clean | pass | run 3, `signoff` |
| Gate-level simulation, equivalence, crossings | pass | pass | run 3, `signoff` |
| Coverage, lines and branches | at least 90% | 99.8% and 99.0% | `signoff` coverage |
| Mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `signoff` mutants |

Every open item has a row in [signoff/pending](signoff/pending). The drop maps are [runs/ir_vdd_run3.png](runs/ir_vdd_run3.png) and [runs/ir_vss_run3.png](runs/ir_vss_run3.png), and the activity files of both runs are in [runs/activity](runs/activity).
`FILTER_DEPTH` is 16, the smallest allowed depth, because the block is over its planned size at every depth ([doc/plan.rst](doc/plan.rst), section Size).
The hand-off views other than GDS (LEF, Liberty, SPEF) have no make target yet.

## Tools

The project needs the `signoff` command, which is its sign-off of record (only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with the project's floorplan, scan and SLVT checks, `signoff run --early` on the placed database, and the tests of the project's own scripts |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | Flow stages. Each restarts from the saved database of the stage before it, and is redone when the content of its inputs changes |
| `make clock-tree` | Skew and insertion delay at SS, TT and FF |
| `make power-ratio` | Activity of the virus and workload runs on the final netlist, and their power ratio |
| `make signoff` | The whole flow from a clean checkout to GDS, then every sign-off check |

Build outputs go to `build/`, which may be a link to a cache folder.
