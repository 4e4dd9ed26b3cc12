Release 1.1
===========

Release 1.1 gives back most of the cells that release 1.0 spent on hold repair and narrows the clock skew, with
the RTL, the function and the limits of release 1.0. It was built by ``make release NUM_CORES=8`` from a fresh
clone with an empty ``build/``. It is not signed off under ``signoff run --release``: the record run below passed
28 checks with ``rebuilt`` and ``faults`` left out, and no result of a ``--release`` run of it is recorded (section
Release run). Two targets of the release are missed and stay open: the standard-cell power of the virus and of
the workload at TT.

.. image:: layout_release1_1.png
   :alt: Routed layout of release 1.1's ECO database: cell and macro outlines, pins and the M8 and M9 supply straps

How it was made
---------------

- A fresh clone of commit ``2076636``, beside the main checkout, with ``build/`` linked to an empty cache folder,
  on a 15-core machine with 47 GB, started as ``make release NUM_CORES=8``.
- Synthesis, floorplan, placement with scan and the clock tree ran in 21 min. The first detailed route was
  stopped by the kernel's out-of-memory killer after 30 min, because a second detailed route (a test of the ECO
  on run 9's database, in another folder) ran beside it. ``make release`` was started again in the same clone; it
  redid the route stage from its saved tree database and went on.
- During that detailed route, the clone was brought to commit ``aa4a17e`` (Vt recovery in the clock trim run and
  the ECO). That commit changes only ``flow/eco_clock_trim.tcl`` and ``flow/eco.tcl``, which no stage before the
  clock trim reads, and both scripts were in place before their stages' content stamps were taken. A later
  ``make release`` at commit ``cc81c40`` redid no stage.
- From the restart: global route 8 min, detailed route 60 min, final stage 5 min, clock trim and Vt recovery
  11 min, ECO round 1 29 min, round 2 31 min, final report and GDS 4 min, the project's checks and the views
  21 min (18:49 to 21:38 on the build machine's clock).
- The make's own sign-off step was stopped as it started, because the committed views and ``runs/signoff.csv``
  were release 1.0's. ``signoff run signoff/osimo_ipf.toml -j 8 -D results=build/flow/results/asap7/osimo_ipf/eco
  -D final=6_final --record --only`` with every check but ``rebuilt`` and ``faults`` then ran on the build in
  1,041 s: 28 passed, nothing failed. ``make views-commit`` copied the views; the views, ``runs/signoff.csv`` and
  the activity files of ``runs/activity`` were committed as ``cc81c40``, the release commit.
- ``make release NUM_CORES=8`` was started again in the same clone at ``cc81c40``. It redid no flow stage and ran
  the project's checks, the power at each corner and the views. Its ``signoff run --release`` started; its
  verdict was not recorded (section Release run).
- Synthesis, floorplan and placement gave release 1.0's databases byte for byte (``1_synth.odb``, ``2_floorplan.odb``,
  ``3_place.odb``), and the routed database ``5_route.odb`` is run 9's byte for byte. The ECO database ``6_final.odb`` has the SHA-256 ``d98557cb4997a973...``
  (``views/MANIFEST.csv``).

Changes against release 1.0
---------------------------

The RTL, synthesis, floorplan and placement are release 1.0's: ``1_synth.odb``, ``2_floorplan.odb`` and
``3_place.odb`` have the SHA-256 of release 1.0's build. Each change is in the flow, with its reason written
beside the setting or step.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason (measurement)
   * - Scan chains stitched again by leaf clock net once the tree is built, before timing repair; a guard stops
       the stage when any functional input pin changes its source (``FLW-0066``)
     - ``flow/scan_restitch.tcl``, ``flow/netlist_guard.tcl``, called by ``flow/cts_post.tcl``
     - 5,269 of release 1.0's 7,072 hold buffers sat on shift paths that launched and captured under different
       leaf buffers (``runs/hold_split/release1.rst``).
   * - Hold repair margin 10 ps (was 20 ps) past the 8 ps hold uncertainty
     - ``flow/config.mk``, ``HOLD_SLACK_MARGIN``
     - Extracted less estimated hold slack on release 1.0's 6,640 repaired endpoints at FF: 1st percentile
       -10.7 ps.
   * - SRAM clock pins one buffer stage above the leaf buffers
     - ``flow/cts_post.tcl``, section SRAM clock pins
     - 1,379 of release 1.0's hold buffers sat on macro inputs; the macro clock arrived about 76 ps after the
       flops at FF.
   * - Clock gates ``ICGx1`` in LVT
     - ``flow/cts_post.tcl``, section Gate flavour
     - Enable setup time at SS 41 to 54 ps in LVT against 57 to 67 ps in RVT; run 7's worst functional path at
       SS ended on such an enable.
   * - Clock trim on the routed extraction, in a run of its own ahead of the ECO
     - ``flow/eco_clock_trim.tcl``
     - Routing spread release 1.0's skew at SS from 21.9 to 29.4 ps.
   * - Vt recovery in the same run: SLVT cells with at least 300 ps of setup slack at SS take their LVT twin, with
       their places and wires kept
     - ``flow/eco_clock_trim.tcl``, section VT RECOVERY; ``flow/eco.tcl``
     - Run 9 had 8,316 SLVT cells of 60,249 (13.8%) against release 1.0's 12.6%.
   * - ECO in two rounds; round 2 repairs round 1's result on its extraction; ECO hold margin 3 ps
     - ``flow/eco.tcl``, ``flow/eco.mk``
     - Run 9's single round read +17.13 ps of setup in its own view and -10.75 ps on its extraction after routing.

Stages
------

- Tree stage: 793 hold buffers; setup +14.66 ps and hold +9.96 ps with placement parasitics (as run 9).
- Global route: 188 hold buffers; setup +15.36 ps, hold +10.03 ps.
- Detailed route: 0 router markers, 436,458 um of wire and 719,881 vias.
- Clock trim: 12 clock buffers resized, flops at 263.5 to 283.8 ps at SS (20.2 ps) on the routed extraction.
- Vt recovery (``FLW-0079``, ``FLW-0081``): 1,089 SLVT cells had at least 300 ps of setup slack and all took
  their LVT twin in one batch; setup at SS went from +2.97 to +3.09 ps and hold at FF from +3.26 to +4.83 ps in
  that run's view.
- ECO round 1: 14 buffers for slew, 47 nets routed again, 0 router markers; on its extraction after routing,
  setup -10.63 ps at SS and hold -3.41 ps at FF.
- ECO round 2: 1 slew buffer and 1 hold buffer, 4 nets routed again, 0 router markers; on its extraction,
  setup +19.85 ps at SS and hold +4.85 ps at FF.

Results
-------

Release 1.1 beside release 1.0 (commit ``d50f24e``). Counts, area, skew, power and SLVT share come from the
project's scripts on each release's build (``scripts/cell_classes.tcl``, ``make clock-tree``, ``make
power-ratio``, ``make power-corners``, ``scripts/slvt_share.tcl``); slack, IR drop, wire and function from
``signoff`` (release 1.0's release run, release 1.1's record run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Target of release 1.1
   * - Hold buffers (``hold<N>``)
     - 7,072 (6,741 after the tree, 331 at global route)
     - 982 (793 after the tree, 188 at global route, 1 in the ECO)
     - at most 3,500: met
   * - Standard cells after the ECO
     - 66,316
     - 60,251
     - at most 63,000: met
   * - Cells by class: logic, flops, clock tree, hold, setup and electrical repair (of which the ECO's)
     - 47,255, 7,884, 810, 7,072, 3,295 (13)
     - 47,256, 7,884, 829, 982, 3,300 (16, with the ECO's hold buffer)
     -
   * - Standard-cell area
     - 8,821.2 um2
     - 8,384.7 um2 (-4.9%)
     -
   * - Clock skew, core registers, routed and extracted
     - SS 29.4, TT 27.4, FF 28.4 ps
     - SS 24.1, TT 24.4, FF 26.1 ps
     - at most 25 ps at SS and 30 ps at TT and FF: met
   * - Insertion delay, earliest to latest flop
     - SS 257.0 to 286.5, TT 188.6 to 216.0, FF 149.2 to 177.6 ps
     - SS 263.6 to 287.7, TT 191.6 to 216.0, FF 151.7 to 177.8 ps
     - at most 300 ps: met
   * - Standard-cell power at TT with SPEF, virus (internal, switching, leakage)
     - 24.567 mW (14.573, 9.875, 0.119)
     - 24.048 mW (14.284, 9.657, 0.108), -2.1%
     - at most 23.3 mW: missed
   * - Standard-cell power at TT with SPEF, workload (internal, switching, leakage)
     - 16.447 mW (10.796, 5.523, 0.128)
     - 16.425 mW (10.803, 5.507, 0.116), -0.1%
     - at most 15.6 mW: missed
   * - Virus-to-workload ratio
     - 1.494
     - 1.464
     - at least 1.3: met
   * - Power with macros at SS, TT, FF, virus
     - 54.27, 58.17, 65.50 mW
     - 53.80, 57.65, 64.84 mW
     -
   * - Power with macros at SS, TT, FF, workload
     - 47.80, 50.04, 54.83 mW
     - 47.72, 50.02, 54.81 mW
     -
   * - SLVT cells
     - 8,369 of 66,316 (12.6%)
     - 7,227 of 60,251 (12.0%)
     - unchanged or better: met
   * - Setup slack, func at SS, TT, FF
     - +11.1, +301.5, +403.0 ps
     - +19.9, +305.9, +401.6 ps
     - at least +10 ps at SS: met
   * - Setup slack, shift at SS, TT, FF
     - +349.7, +561.4, +672.0 ps
     - +341.3, +563.2, +675.0 ps
     -
   * - Hold slack at SS, TT, FF (func and shift alike)
     - +16.7, +15.3, +11.3 ps
     - +11.9, +6.8, +2.6 ps
     - at least 0: met
   * - Static IR drop at virus power
     - VDD 1.339% (9.37 mV), VSS 0.839% (5.87 mV)
     - VDD 1.338% (9.37 mV), VSS 0.839% (5.87 mV)
     - at most 2.4%: met
   * - Outline
     - 248.4 x 124.2 um
     - 248.4 x 124.2 um
     - unchanged: met
   * - Router markers after the main route and the ECO
     - 0 and 0
     - 0 and 0
     - 0: met
   * - Routed wire and vias (main route; after the ECO)
     - 447,486 um, 756,338
     - 436,458 um, 719,881; 436,490 um, 720,197
     -
   * - Scan flush of 16 chains; reset four-state check
     - pass; pass on the synthesis netlist
     - pass (7,880 flops, lengths 53 to 522); pass on the synthesis and the ECO netlist
     - pass: met
   * - Function: ``equiv``, ``rtl``, ``gatesim`` (with ``final/test=mbist``, 12 of 12 macros), ``bench``
     - pass
     - pass (6 of 6, 6 of 6, 24 of 24, 16 of 16); every bench figure of ``runs/signoff.csv`` as release 1.0's
     - as release 1.0: met
   * - Time, fresh clone to the end of ``make release`` at 8 threads
     - 11,584 s
     - see How it was made: 21 min to the tree, 2 h 49 min from the restart to the views, 1,041 s of record
       sign-off, and the release run below
     -

The hold slack at FF, +2.6 ps, is the thinnest margin of the release. Its path runs from the input port
``miss1_tid[2]`` to ``u_intake1.rec_tid[2]``; the ports' input delays come from ``constraints/ports.sdc``.

The drop maps of release 1.0's sign-off and release 1.1's, one scale in mV per net, are
``runs/ir/signoff_release1.0_release1.1_vdd.png`` and ``..._vss.png``, made by ``scripts/ir_maps_release.sh``.
The worst pin is the same in both (``u_ctx_a.u_ram``, 9.37 mV).

Timing exceptions
-----------------

Sign-off reports ``exceptions=13`` and ``excepted_endpoints=23358`` against ``timed_endpoints=41707`` for
release 1.1, the same figures as release 1.0's. ``doc/exceptions.rst`` gives each exception by mode, the
endpoints that it covers and the bound that still applies to them, counted on release 1.0's database by
``scripts/exception_endpoints.tcl``; it was not run again on release 1.1's database. No SDC file changed
between the releases.

Attempts at the power targets
-----------------------------

Standard-cell power at TT with SPEF must fall 5% below release 1.0's: at most 23.3 mW for the virus and 15.6 mW
for the workload. Four attempts, each measured (``runs/run9.rst`` has the method and figures of each):

1. Fewer hold buffers (run 7): all 7,072 of release 1.0's hold buffers drew 1.087 mW of the virus's 24.567 mW,
   less than the 1.27 mW asked.
2. SRAM clock one stage up and LVT clock gates (run 9): virus 24.080 mW, workload 16.452 mW.
3. RVT flops and tree buffers, on run 9's routed database: virus 23.765 mW, workload 16.190 mW. Not taken: it
   misses both targets and slows every flop's clock to output.
4. Clock gates from synthesis (trial ``exp_cg``, to global route): virus -4.4% and workload -8.4% against run 9's
   flow at the same stage, but the tree ended at 341.8 ps at SS, past the 300 ps insertion limit, with 66 ps of
   skew and 1,816 hold buffers. Not taken.

Release 1.1 itself (attempts 1 and 2 with the Vt recovery) draws 24.048 mW and 16.425 mW. The flops (about
7.0 mW of the workload) and the clock tree (about 5.7 mW) are what limit it; attempt 4 is the one that reaches
them, and needs a clock tree that balances the new gates within the insertion and skew limits. Both targets
stay open in ``signoff/pending`` and in the README.

Release run
-----------

Release 1.1 has no recorded result under ``signoff run --release``, so it is not signed off.

- The record run (``--record``, every check but ``rebuilt`` and ``faults``) passed 28 checks with none failed. It
  shows neither that the committed views rebuild from the ECO database (``rebuilt``) nor that the planted faults
  are still caught (``faults``), among them the release-only IR fault and the stuck macro bits on the final netlist.
- The second ``make release`` in the build clone reached ``signoff run --release``. The working session ended
  before that run did, and its build folder and log were gone in the next session, so its verdict and its
  ``rebuilt``, ``faults`` and ``record`` figures are not known.
- The release run was not repeated for release 1.1: the RTL of releases 1.0 and 1.1 (``4d8d6c4``) has three faults,
  repaired at ``a3f2fc0`` (``doc/plan.rst``, section RTL freeze), and the release run is made on the build of the
  repaired RTL instead.

Open after release 1.1
----------------------

- Standard-cell power at TT misses both targets (virus 24.048 mW against 23.3 mW, workload 16.425 mW against
  15.6 mW); rows in ``signoff/pending`` and in the README.
- Hold at FF is +2.6 ps, on the input port path ``miss1_tid[2]`` to ``u_intake1.rec_tid[2]``.
- The release was built in two ``make release`` runs in one clone, as described above, not in one run from an
  empty folder at the release commit, and its ``signoff run --release`` result is not recorded (section Release
  run).
- The open items of release 1.0 that this release does not touch stand as before (README, Open items).
