Run 7: hold buffers, clock skew and standard-cell power
=======================================================

Run 7 rebuilds release 1.0's design with a changed clock tree stage, hold repair and ECO stage, to give back the
area and power that release 1.0 spends on hold repair and to bring the clock skew at SS below 25 ps.
The RTL, synthesis, floorplan and placement are those of release 1.0 (the same stage hashes; their databases were
copied from release 1.0's build, and the stages were not run again). The clock tree, global and detailed route,
final stage and ECO were run from the flow of commit ``3543c6c`` at 8 threads; ``make signoff`` without ``--record``
then ran the project's checks, the views and every sign-off check. It is not a release run: release 1.1 is made by
``make release`` from a fresh clone.

The hold buffers of release 1.0
-------------------------------

Method
~~~~~~

``scripts/hold_split.tcl`` finds every hold buffer of a database (the cells that the timing repair names
``hold<N>``), follows each through further hold buffers to the pins that it finally drives, and times the worst hold
path into each such pin at FF. The path's endpoint and startpoint give the class:

- scan shift: the endpoint is a scan flop's ``SI`` pin; split by whether launch and capture flops hang on one leaf
  clock net;
- scan input port: the startpoint is a ``scan_in`` port;
- macro: the endpoint is an SRAM macro pin;
- input port: the startpoint is another input port;
- crossing, reset, register port and functional paths: by launch and capture clock and by startpoint.

A buffer whose pins fall in several classes takes the class of its worst pin.
The script times each endpoint twice on the global-route database with placement parasitics: as it is, and with
every hold buffer removed (``remove_buffers``), which gives the slack that the repair started from.
It splits that slack into the launch-to-pin delay, the skew (capture clock latency less launch clock latency and the
reconvergence credit), the library hold time and the reconvergence credit; the 8 ps hold uncertainty applies to every
path. A second run on the ECO database with its extracted SPEF times the same endpoints.
``scripts/hold_split_table.py`` writes the tables; ``make hold-split`` runs both steps on a build.

The tables of release 1.0 are in ``runs/hold_split/release1.rst`` (generated). Release 1.0's hold repair aimed
20 ps past the 8 ps uncertainty (``HOLD_SLACK_MARGIN = 20``), after the tree at FF and SS with placement
parasitics and again after global route.

Findings
~~~~~~~~

- All 7,072 hold buffers are ``BUFx2_ASAP7_75t_R``; together 515.5 um2.
- Scan shift: 5,269 buffers on 4,637 endpoints. 4,635 of those shift paths launch and capture on different leaf
  clock nets. Placement stitches each chain through a stripe of flops before the tree exists, so the chain order
  ignores the leaves: on run 7's tree the 16 chains changed leaf net 3,435 times in 7,864 links.
- A shift path from ``QN`` to the next flop's ``SI`` needed no buffer for hold itself: without the buffers the median
  slack at FF was +16.0 ps after the 8 ps uncertainty (launch to pin 32.7 ps, skew +4.3 ps, hold time 5.5 ps,
  reconvergence credit 19.8 ps). Only 279 of the 4,637 shift endpoints were below 0; 4,534 were below the 20 ps
  margin. The scan class was set by the repair margin, and its tail by the skew between leaves (up to +38 ps).
- Macro pins: 1,379 buffers on 1,659 endpoints, median slack without buffers -9.0 ps. The SRAM Liberty view has a
  flat 50 ps hold time on every input, and the macro clock pins hang on a leaf through their own ``BUFx4`` and a
  wire of 26 to 57 um, so they capture about 76 ps after the launching flops at FF. Moving the macro clocks earlier
  would take setup slack from the paths into the macros, whose worst is +11.7 ps at SS in release 1.0
  (``u_regfile.leader1_en`` to ``u_hist_b5.u_ram``), so this class stays.
- Input ports: 277 buffers, 158 in ``u_intake1`` and 107 in ``u_intake0``. The port's minimum input delay is counted
  from the clock port, and the capturing flop's clock arrives about 180 ps later at FF.
- Functional paths between flops of one clock: 124 buffers; register port: 2; scan input ports: 21.
- Extracted less estimated hold slack on the same 6,640 endpoints: median +0.2 ps, 5th percentile -3.4 ps,
  1st percentile -10.8 ps, minimum -37.6 ps (a macro pin). By class the 1st percentile is -9.6 ps for scan shift,
  -14.1 ps for macro pins and -10.5 ps for functional paths.

Changes
-------

- Scan chains by leaf (``flow/scan_restitch.tcl``, called by ``flow/cts_post.tcl`` once the tree is built and before
  timing repair): each chain keeps its flops, scan input and scan output; its flops are taken leaf net by leaf net,
  groups ordered north along the west half of the stripe and south along the east half, and within a group the
  nearest flop next.
- Hold repair margin 10 ps (``flow/config.mk``, ``HOLD_SLACK_MARGIN``), from the estimate-to-extraction difference
  above: 10 ps keeps 99% of the repaired endpoints at 0 or above after extraction, and the ECO repairs the rest on
  extracted parasitics. The ECO's own hold margin is 3 ps (``flow/eco.tcl``): the unchanged nets are timed from the
  extraction that sign-off reads.
- Clock trim in the ECO stage (``flow/eco_clock_trim.tcl``): buffers of the core_clk tree whose flops all lie on one
  side of a 20 ps window at SS are resized, on the routed wires' extraction.

Candidates not taken, with the measurement that decided:

- A tree balanced on global-route parasitics: on release 1.0's tree, global-route parasitics tracked the extracted
  flop latency with 5.2 ps of deviation, placement parasitics with 3.6 ps. A single clock wire resistance and
  capacitance of another layer (M3, M4, M6, M7) or M5 scaled tracked it with 3.8 to 6.7 ps.
- Smaller leaf buffers (``-sink_clustering_buffer`` of ``BUFx8`` or ``BUFx6f`` in place of ``BUFx12f``), tried at the
  tree stage of run 7: with ``BUFx8`` the latest flop arrived at 309.1 ps at SS, past the 300 ps insertion limit;
  with ``BUFx6f`` the tree met it (276.6 to 297.7 ps), but the design's power with default activity at TT rose from
  58.83 to 59.33 mW (clock group -0.49 mW, flops and logic +0.99 mW).
- Power recovery by the repair (``repair_timing -recover_power 100``) on run 7's global-route database: 3,800 cells
  resized in 40 min at 3 threads with the worst setup slack held at +18.3 ps, far from done; stopped as too slow
  for the flow.
- The kit's delay cells: their names hold ``xp`` (``HB1xp67`` to ``HB4xp67``), which the flow's cell list keeps out
  with the other fractional-drive cells; not tried.

Results
-------

Figures of run 7 beside release 1.0's (commit ``d50f24e``, the same scripts run on release 1.0's build).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 7
     - Target of release 1.1
   * - Hold buffers (``hold<N>``)
     - 7,072 (6,741 after the tree, 331 at global route)
     - 1,620 (1,335 after the tree, 284 at global route, 1 in the ECO)
     - at most 3,500: met
   * - Standard cells after the ECO (``scripts/cell_classes.tcl``)
     - 66,316
     - 60,876
     - at most 63,000: met
   * - Cells by class: logic, flops, clock tree, hold, repair
     - 47,255, 7,884, 810, 7,072, 3,295
     - 47,255, 7,884, 810, 1,620, 3,307
     -
   * - Standard-cell area
     - 8,821.2 um2
     - 8,425.6 um2
     -
   * - Clock skew, core registers, routed and extracted (``make clock-tree``)
     - SS 29.4, TT 27.4, FF 28.4 ps
     - SS 23.9, TT 26.9, FF 29.0 ps
     - at most 25 ps at SS and 30 ps at TT and FF: met
   * - Latest flop (insertion delay) at SS
     - 286.5 ps
     - 288.6 ps
     - at most 300 ps: met
   * - Standard-cell power at TT with SPEF, virus (internal, switching, leakage)
     - 24.567 mW (14.573, 9.875, 0.119)
     - 24.287 mW (14.357, 9.811, 0.118)
     - at most 23.3 mW: missed
   * - Standard-cell power at TT with SPEF, workload (internal, switching, leakage)
     - 16.447 mW (10.796, 5.523, 0.128)
     - 16.323 mW (10.725, 5.472, 0.127)
     - at most 15.6 mW: missed
   * - Virus-to-workload ratio
     - 1.494
     - 1.488
     - at least 1.3: met
   * - SLVT cells (``scripts/slvt_share.tcl``)
     - 8,369 of 66,316, 12.6%
     - 8,355 of 60,876, 13.7%
     - unchanged or better: fewer cells, higher share (the 5,452 hold buffers that left were RVT)
   * - Routed wire and vias (main route)
     - 447,486 um, 756,338
     - 440,080 um, 724,534
     -
   * - Scan flush, 16 chains
     - pass
     - pass (7,880 flops, lengths 53 to 522)
     - pass: met
   * - Reset four-state check
     - pass (synthesis netlist)
     - pass on the synthesis netlist and on the ECO netlist
     - pass: met

Equivalence failure and its fix
-------------------------------

Sign-off's ``equiv`` check failed on run 7 (5 of 6 items): 4 of 1,038 macro inputs differ from the synthesised
netlist, ``wd_in[13]`` of ``u_hist_b2``, ``u_hist_b3``, ``u_hist_b6`` and ``u_hist_b7``.
The cause is the first version of ``flow/scan_restitch.tcl``. Placement's repair had put two buffers on the long
wire from chain 5's last flop (``u_logger.wr_rec[13]``) to its scan output; the second of them (``wire8420``) also
drove four functional pins, the write data of the four history banks. The first restitch looked for the chain's end
as the first pin on the way to the scan output, found that buffer's input, and moved it to the chain's new last
flop, with the four functional pins behind it.

The restitch now moves only the scan output buffer's own input (or the ``scan_out`` port), removes buffers that are
left driving nothing (15 on release 1.0's placement), and compares the source of every functional input pin, traced
through buffers and inverters, before and after (``flow/netlist_guard.tcl``). It stops with ``FLW-0066`` when one
changed. On release 1.0's placement the guard passes the new restitch; with the first version's move of ``wire8420``
it stops and names the four pins (``_068079_/A1``, ``_068485_/A1``, ``_069230_/A``, ``_069476_/A1``, each driven by
``u_logger.wr_rec[13]`` before). ``make flow-tests`` holds the guard to a bad edit of the placed database
(``tests/cases/scan_restitch_fault.tcl``). Run 7's database keeps the fault; the next full run starts at the tree.

Power
-----

Virus power by cell group at TT with SPEF (``report_power -instances``, each build's own activity and extraction):

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.0
     - Run 7
   * - Hold buffers
     - 7,072 cells, 1.087 mW (internal 0.516, switching 0.571)
     - 1,620 cells, 0.608 mW (internal 0.238, switching 0.370)
   * - Clock buffers (``clkbuf_*``)
     - 671 cells, 4.983 mW
     - 671 cells, 4.982 mW
   * - Flops
     - 7,884 cells, 8.542 mW
     - 7,884 cells, 8.571 mW

The 5,452 hold buffers that left drew 0.48 mW: a scan shift buffer switches only when its flop's output does.
Of the 1,620 that stay, 1,112 sit on macro pins; their share of the 0.608 mW was not measured apart.
All of release 1.0's hold buffers drew 1.087 mW of the virus's 24.567 mW, less than the 1.27 mW (5%) that the
target asks. The target therefore needs power from the clock tree (4.98 mW in its buffers) or the flops (8.57 mW),
not from hold repair alone. It stays open after this first attempt.

Trial toward the next attempt, at the tree and global route only (build ``exp_sram``, not routed): the SRAM clock
pins hung one level up the tree, on the net that feeds the nearest leaf buffer, so that the macros capture one
buffer stage earlier. The tree stage inserted 928 hold buffers and global route 262 (run 7: 1,335 and 284), with
setup at +15.2 ps after global route (run 7: +15.0 ps). Its power is not measured.

Run 8 (fixed restitch), tree and global route only so far (build ``run8``): the guard passed, 15 dead repair
buffers were removed, 1,335 hold buffers after the tree and 244 at global route, setup +15.06 ps and hold +10.0 ps
with global-route parasitics.

Sign-off
--------

``make signoff`` (without ``--record``) on run 7's ECO database: **SIGNOFF FAIL**, 25 passed; failed gatesim, equiv,
rtl, rebuilt, faults and record; frozen, antenna and levels not applicable.

- ``equiv`` and ``rtl``: the 4 history-bank write-data pins above (``rtl`` also lists 7 registers whose next state
  is undecided, with those differences elsewhere).
- ``gatesim``: 16 of 24; every ``final/test=...`` run fails (for example ``final/test=smoke``: 599 errors, first a
  line that the model does not expect), from the same pins.
- ``faults``: 15 of 17; ``mbist_stuck_64x64`` and ``mbist_stuck_256x64`` are not separated, because
  ``gatesim final/test=mbist`` already fails without them.
- ``rebuilt``: 0 of 8; the committed views are release 1.0's.
- ``record``: 34 of 35; the standard-cell area (8,425.6 um2) is outside 2% of release 1.0's record (8,821.2 um2).
- ``slack`` passes: setup +7.9 ps in func/SS (``u_credit1.fill_ctx[0]`` to the clock gate enable of
  ``u_lag_est.g_page[8]``; release 1.0: +11.1 ps), +350.1 ps in shift/SS; hold +3.2 ps at FF
  (``u_logger.wr_rec[121]`` to ``u_hist_b0.u_ram/wd_in[57]``; release 1.0: +11.3 ps), +17.0 ps at SS, +10.5 ps at TT.
  The setup figure is below release 1.1's target of +10 ps. The same path had +5.6 ps before the ECO on the routed
  extraction; the ECO's setup repair moved the worst endpoint elsewhere but found no move on this one (the enable of
  an ``ICGx1`` in RVT, 67.7 ps of setup time, with two gates slowed by long wires of high-fanout nets,
  ``place7386`` with 48 loads and ``place5810`` with 41).
- ``ir`` passes: VDD 1.339% (9.37 mV), VSS 0.839% (5.87 mV) at ``u_ctx_a.u_ram``, as release 1.0.
- ``drc``, ``lvs``, ``routing``, ``electrical``, ``corners``, ``parasitics``, ``power``, ``bench``, ``coverage``,
  ``mutants``, ``crossings``, ``exceptions`` (13, 23,358 excepted endpoints, as release 1.0) and ``goals`` pass.
- The project's checks pass: clock tree at SS, TT and FF, scan flush of 16 chains, the four-state reset check on
  the synthesis and on the ECO netlist, SLVT share, power ratio.

Open after run 7
----------------

- The fixed restitch (``8b849b2``) is confirmed through the tree and global route only; the full run (run 8) and
  its sign-off are not done.
- Setup at SS is +7.9 ps against release 1.1's +10 ps.
- Standard-cell power is 1.1% (virus) and 0.8% (workload) below release 1.0, against 5%.
- Skew at FF is 29.0 ps, 1.0 ps inside its 30 ps limit: the trim works at SS only.
