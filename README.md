# Osimo-IPF

Osimo-IPF is the temporal instruction-stream prefetcher on the shared L2 of one server core cluster.
It logs the instruction misses of one or two leader threads, and when a trailing thread misses on a logged line it replays the leader's records ahead of the trailer as prefetch requests to the L2 fill arbiter.
The block is one flat level, `osimo_ipf`, in ASAP7 at 850 MHz, with 12 SRAM macros.

![Placed layout](runs/layout_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review of the plan is in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **not signed off**. The figures below come from commit `FIGURES_COMMIT`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Records accepted per cycle (virus) | 2.0 | 2.0 | bench `test=virus` |
| Prefetches sent per cycle (virus) | 2.0 | 2.0 | bench `test=virus` |
| First prefetch after a miss, uncontended | at most 10 cycles | 8 | bench `test=latency` |
| Setup at SS 0.63 V 100 C, 5% OCV, 35 ps | slack at least 0 | open | |
| Hold at SS and FF, 8 ps | slack at least 0 | open | |
| Context update in one cycle with bypass | one cycle | one cycle (RTL, asserted) | bench, all runs |
| SLVT share of cells | at most 28% | open | |
| Virus power over workload power (cells) | at least 1.3 | open | |
| Static IR drop, VDD and VSS, at virus power | at most 2.4% | open | |
| Coverage, lines and branches | at least 90% | passes | `signoff --only coverage` |
| Mutants, all and control | 85% and 70% | open | `signoff --only mutants` |

## Tools

The project needs the `signoff` command (the sign-off of record: only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks, the flow through global placement, the early constraint check and the project's own script tests |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | Flow stages. Each restarts from the saved database of the stage before it |
| `make signoff` | The whole flow from a clean checkout and every sign-off check |

Build outputs go to `build/`, which may be a link to a cache folder.
