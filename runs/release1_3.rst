Release 1.3
===========

Release 1.3 is the layout of the RTL of commit ``7b1b5f9``, frozen for it. Against the RTL
of release 1.2's build (``a3f2fc0``) it repairs the stop at 16 lines ahead under early first uses, brings the
rate back to two prefetches per cycle under load, and removes the fetch's room and skip count from
per-context flops (section Tests of the RTL repairs of ``doc/plan.rst``).

Status: signed off. ``make release NUM_CORES=8`` at the release commit ``1b9fd4c`` redid no flow stage and ended
``SIGNOFF PASS osimo_ipf: 30 passed; not applicable: lock, frozen, antenna, levels`` under ``--release``, with
``rebuilt``, ``faults`` and ``record`` passed (section Release run). Release 1.3 was the design of record until release 1.4 (``runs/release1_4.rst``), with the same behaviour, was signed off.

.. image:: layout_release1_3.png
   :alt: Routed layout of the release 1.3 build's ECO database: cell and macro outlines, pins and supply straps

How it is made
--------------

- A fresh clone of the repository at ``7b1b5f9``, with ``build/`` linked to an empty folder, on a 15-core
  machine with 47 GB. Command: ``make eco NUM_CORES=8``, which runs synthesis, floorplan, placement, the clock
  tree, routing, the final stage, the clock trim and both ECO rounds: 13,585 s (3 h 46 min), 03:47 to 07:33 on
  the build machine's clock.
- Then, beside each other: ``make signoff SIGNOFF=true NUM_CORES=8`` (the project's checks, power at each corner
  and the views, without the final sign-off) and the record run ``signoff run signoff/osimo_ipf.toml -j 6 -D
  results=build/flow/results/asap7/osimo_ipf/eco -D final=6_final --record --only`` with every check but
  ``rebuilt`` and ``faults``. ``make views-commit`` copied the views; they, ``runs/signoff.csv`` and the activity
  files were committed from the clone.
- The ECO database ``6_final.odb`` has the SHA-256 ``24b2528f8c1dbdf1...``.
- The views, ``runs/signoff.csv``, the activity files and this record were committed as ``1b9fd4c``. Commits
  after ``7b1b5f9`` change no file that a flow stage reads, so the stages' content stamps did not change.
- In the same clone, brought to ``1b9fd4c``: ``make release NUM_CORES=8``, 4,730 s (1 h 19 min), 08:41 to 10:00 on
  the build machine's clock. It redid no flow stage, ran the project's checks, power and views again, and ended
  with ``signoff run signoff/osimo_ipf.toml -j 8 -D results=build/flow/results/asap7/osimo_ipf/eco -D
  final=6_final --release``.

RTL-level runs
--------------

Run ``build/signoff_rtl13`` (``signoff run --only lock,design,bench,coverage,mutants,rtl,levels,goals`` at
``7b1b5f9``): every bench run passed. The ``virus`` run sends 2.000 prefetches per cycle (2,000 requests in its
1,000-cycle window, both channels in all 1,000 cycles) and the ``contention`` run's two-leader load 2.000. The
lap cases' channels sent together in 1,315 of 1,339 and 1,059 of 1,072 cycles. Coverage 99.8% of lines and
99.6% of branches. Mutants 28 of 30 (all) and 20 of 20 (control); survivor #24 got the ``again_per_context``
case (commit ``fd5606b``). ``rtl`` and ``goals`` need the layout and failed there for want of it.
Run ``build/signoff_rtl13b`` (``--only lock,design,bench,coverage,mutants`` at ``fd5606b``): every check passed;
mutants 29 of 30 (all) and 20 of 20 (control), the survivor being #19 (``doc/plan.rst``, table of survivors).
Run ``build/signoff_faults13`` (``--only design,faults`` at ``c1ef915``, 1,987 s): 15 of the 17 planted faults that
are not release-only failed the runs their cases name, among them the redrawn ``s3_no_visit_frames``. The two
stuck macro bits (``mbist_stuck_256x64``, ``mbist_stuck_64x64``) name the gate-level run on the final netlist,
which did not exist yet, so they could not fail there.

Release run
-----------

``make release NUM_CORES=8`` in the build clone at ``1b9fd4c`` (log lines below as the run printed them; notes left
out; the build clone's ``build/signoff/osimo_ipf/report.json`` holds every item).

- Verdict: ``SIGNOFF PASS osimo_ipf: 30 passed; not applicable: lock, frozen, antenna, levels``.
- ``rebuilt``: the committed LEF, 5 Liberty files and 2 SDC files equal the ones that the run built (8 of 8).
- ``record``: every figure of ``runs/signoff.csv`` was measured again with the same value (36 of 36).
- ``faults``: 18 of 18 planted faults caught, in 2,705 s. The two stuck macro bits failed the gate-level
  ``mbist`` run on the final netlist (``mbist_stuck_64x64``: ``MBIST u_ctx_b FAIL``; ``mbist_stuck_256x64``:
  ``MBIST u_idx_m1 FAIL``), from seeds 1, 2, 3 and the all-ones pattern. The release-only fault ``r9_sparse_mesh``
  took the drop on ``VDD`` to 6.75% (47.3 mV) at ``u_ctx_a.u_ram``, against 2.4%. ``s3_no_visit_frames``, as
  redrawn for the frozen RTL, failed the ``contention`` run.
- ``mutants``: 29 of 30 (all) and 20 of 20 (control); the survivor is #19 (``doc/plan.rst``, table of survivors).
  ``coverage``: 99.8% of lines (1,130 of 1,132) and 99.6% of branches (544 of 546).
- ``lock``: not applicable in the clone, which has no locked limits beside it. In the main checkout at
  ``1b9fd4c``, ``signoff run signoff/osimo_ipf.toml --only lock --out build/signoff_lock13`` passed 2 of 2, so the
  limits file of the release equals the locked one.
- The project's checks gave the figures of the build's first run: skew 26.8, 24.7 and 28.3 ps at SS, TT and FF,
  insertion delay up to 299.6 ps at SS, SLVT share 10.4% (6,657 of 63,914 cells), power ratio 1.456 (25.028 over
  17.188 mW), 16 scan chains with 8,111 flops flushed (4 synchroniser first stages outside the chains), and the
  reset X check over 496 ``core_clk`` and 115 ``reg_clk`` cycles on both netlists. The two SAIF files in
  ``runs/activity`` are byte for byte the committed ones; their page now names the commit ``1b9fd4c``.

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  parasitics   3 of 3 items passed, 175 s
    PASS  electrical   13 of 13 items passed, 177 s
    PASS  slack        36 of 36 items passed, 180 s
    PASS  corners      11 of 11 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  crossings    10 of 10 items passed, 248 s
    PASS  lvs          7 of 7 items passed, 279 s
    PASS  exceptions   3 of 3 items passed, 467 s
    PASS  clocks       16 of 16 items passed, 467 s
    PASS  constrained  19 of 19 items passed, 467 s
    PASS  sdc          23 of 23 items passed, 468 s
    PASS  macros       11 of 11 items passed, 497 s
    PASS  bench        16 of 16 items passed, 535 s
    PASS  coverage     3 of 3 items passed, 735 s
    PASS  power        4 of 4 items passed, 858 s
    PASS  ir           2 of 2 items passed, 1001 s
    PASS  routing      5 of 5 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 1122 s
    PASS  rtl          6 of 6 items passed, 1130 s
    PASS  gatesim      24 of 24 items passed, 1132 s
    PASS  mutants      2 of 2 items passed, 1185 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       18 of 18 items passed, 2705 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS osimo_ipf: 30 passed; not applicable: lock, frozen, antenna, levels

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 64,495 cells, 15,332.0 um2 with the 12 macros (``a3f2fc0``: 68,162 cells, 15,769.4 um2)
   * - Placement
     - global placement at 49.7% utilisation of the core
   * - Clock tree and repair
     - 775 hold buffers; flow estimate after repair: setup +15.62 ps, hold +10.01 ps
   * - Global route
     - no overflow on any layer; 582,034 um of wire, 64,221 nets; flow estimate after repair: setup +15.25 ps
       (release 1.2 build: +11.69 ps)
   * - Detailed route
     - 0 violations after the last pass, 0 antenna violations; 466,013 um of wire, 765,301 vias; 67 min at 8
       threads, 27.7 GB peak
   * - Final stage
     - flow estimate on the routed database: setup +5.35 ps, no negative slack (release 1.2 build: -4.62 ps)
   * - Clock trim
     - 26 clock buffers resized; Vt recovery gave 621 SLVT cells their LVT twin
   * - ECO round 1
     - 4 buffers on 2 nets, 8 Vt swaps, 21 hold buffers; whole-block route of 64,336 nets, 0 router markers
       (466,057 um, 766,872 vias); after extraction: setup -6.36 ps at SS, hold +3.59 ps at FF
   * - ECO round 2
     - 38 Vt swaps; 0 router markers; after extraction: setup +11.96 ps at SS, hold +3.59 ps at FF

Results
-------

Sign-off figures come from the record run (``build/signoff_record`` of the build clone); counts, skew and power
from the project's scripts in the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``cc81c40``)
     - Release 1.3 build
     - Limit or target
   * - Record run
     - 28 passed
     - ``SIGNOFF PARTIAL``: 27 passed, none failed; lock (no locked limits beside the clone), frozen, antenna,
       levels and record (figures written, not compared) not applicable; rebuilt and faults not run
     -
   * - Release run (``--release``)
     - verdict not kept
     - ``SIGNOFF PASS``: 30 passed; lock (no locked limits beside the clone; 2 of 2 in the main checkout), frozen,
       antenna and levels not applicable
     - ``SIGNOFF PASS``: met
   * - Prefetches per cycle, virus run; two-leader load
     - 2.0; not run
     - 2.0; 2.0
     - at least 2: met
   * - First prefetch after a miss, uncontended
     - 8 cycles
     - 8 cycles
     - at most 10: met
   * - Standard cells after the ECO (``scripts/cell_classes.tcl``): logic, flops, clock tree, hold, repair
     - 60,251: 47,256, 7,884, 829, 982, 3,300
     - 63,914: 49,883, 8,115, 834, 962, 4,120
     - at most 63,000 (release 1.1's target): **missed**; at most 100,000: met
   * - Standard-cell area; utilisation
     - 8,384.7 um2
     - 8,789.9 um2; 54.7% with the macros (sign-off's count)
     -
   * - Setup slack, func at SS, TT, FF
     - +19.9, +305.9, +401.6 ps
     - +12.0, +282.9, +338.3 ps; worst at SS ``u_replay.pick_ctx[0]`` to ``u_replay.cur_ptr[92]``
     - at least 0 (release 1.1: +10 ps at SS): met
   * - Setup slack, shift at SS, TT, FF
     - +341.3, +563.2, +675.0 ps
     - +116.2, +371.5, +513.6 ps (``core_rst_n`` to ``u_index.victim[412]``)
     - at least 0: met
   * - Hold slack at SS, TT, FF
     - +11.9, +6.8, +2.6 ps
     - +4.8, +5.0, +3.6 ps (``u_regfile.stat[499]`` to the scan input of ``u_regfile.core_rdata[13]``)
     - at least 0: met
   * - Worst slew and capacitance
     - pass
     - 0 pins over; slew 0.3135 ns at SS (at most 0.32), capacitance 18.11 fF at FF (at most 23.04)
     - met
   * - Clock skew, core registers, routed and extracted (``make clock-tree``)
     - SS 24.1, TT 24.4, FF 26.1 ps
     - SS 26.8, TT 24.7, FF 28.3 ps (8,060 flops)
     - at most 30 ps: met; release 1.1's 25 ps at SS: **missed**
   * - Insertion delay
     - SS 263.6 to 287.7 ps
     - SS 272.8 to 299.6, TT 197.3 to 222.0, FF 154.1 to 182.4 ps
     - at most 300 ps: met, with 0.4 ps to spare
   * - SLVT cells (``scripts/slvt_share.tcl``)
     - 7,227 of 60,251 (12.0%)
     - 6,657 of 63,914 (10.4%)
     - at most 28%: met; not above release 1.0's 12.6%: met
   * - Standard-cell power at TT with SPEF, virus (internal, switching, leakage)
     - 24.048 mW
     - 25.028 mW (14.817, 10.106, 0.104)
     - at most 23.3 mW (release 1.1): **missed**
   * - Standard-cell power at TT with SPEF, workload
     - 16.425 mW
     - 17.188 mW (11.272, 5.805, 0.112)
     - at most 15.6 mW (release 1.1): **missed**
   * - Virus-to-workload ratio
     - 1.464
     - 1.456
     - at least 1.3: met
   * - Power with macros, virus, at SS, TT, FF
     - 53.80, 57.65, 64.84 mW
     - 54.54, 58.64, 66.11 mW
     -
   * - Static IR drop at virus power
     - VDD 1.338% (9.37 mV), VSS 0.839%
     - VDD 1.346% (9.42 mV at ``u_ctx_a.u_ram``), VSS 0.841% (5.88 mV)
     - at most 2.4% (3% at 1.25 times virus power): met
   * - Routed wire and vias after the ECO
     - 436,490 um, 720,197
     - 466,040 um, 766,872
     -
   * - Scan flush; reset four-state check
     - pass
     - pass: 16 chains, 8,115 flops (15 of 537 or 538 on ``core_clk``, 53 on ``reg_clk``); pass on
       ``1_2_yosys.v`` and ``6_final.v``
     - pass: met
   * - Function: ``equiv``, ``rtl``, ``gatesim``, ``bench``, ``coverage``, ``mutants``, ``lvs``, ``drc``, ``ir``
     - pass
     - pass (6 of 6, 6 of 6, 24 of 24, 16 of 16, 3 of 3, 2 of 2, 7 of 7, 3 of 3, 2 of 2)
     - pass: met

Open
----

- The repairs did not keep the size and power of release 1.1: 63,914 standard cells against its 60,251 (and
  against its target of 63,000); standard-cell power at TT 25.028 mW (virus) and 17.188 mW (workload) against its
  24.048 and 16.425 mW (and its targets of 23.3 and 15.6 mW); clock skew 26.8 ps at SS against its target of
  25 ps. The specification's limits (100,000 cells, 30 ps, 300 ps) are met.
- Hold at FF is +3.6 ps and insertion delay at SS 299.6 ps, the thinnest margins.
