Release 1.3 build
=================

Release 1.3 is the layout of the frozen RTL (``7b1b5f9``, ``doc/plan.rst``, section RTL freeze). Against the RTL
of release 1.2's build (``a3f2fc0``) it repairs the stop at 16 lines ahead under early first uses, brings the
rate back to two prefetches per cycle under load, and removes the fetch's room and skip count from
per-context flops (section Tests of the RTL repairs of ``doc/plan.rst``).

Status: the build ran to the ECO database, the project's checks and the views. Its record run (``signoff run
--record`` with every check but ``rebuilt`` and ``faults``) ended ``SIGNOFF PARTIAL`` with 27 checks passed and
none failed, ``goals`` included. **It is not signed off**: no ``signoff run --release`` of it has run, so
``rebuilt`` and ``faults`` (with the two stuck-bit faults on the final netlist) are not judged.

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
     - ``SIGNOFF PASS`` under ``--release``: **not yet run**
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

- ``signoff run --release`` of this build (with ``rebuilt`` and ``faults``) has not run; the build is not signed off.
- Standard cells 63,914 against release 1.1's target of 63,000 (its RTL gave 60,251); standard-cell power at TT
  25.028 mW (virus) and 17.188 mW (workload) against release 1.1's 23.3 and 15.6 mW; clock skew 26.8 ps at SS
  against release 1.1's 25 ps. The specification's limits (100,000 cells, 30 ps, 300 ps) are met.
- Hold at FF is +3.6 ps and insertion delay at SS 299.6 ps, the thinnest margins.
