Release 1.3 build
=================

Release 1.3 is the layout of the frozen RTL (``7b1b5f9``, ``doc/plan.rst``, section RTL freeze). Against the RTL
of release 1.2's build (``a3f2fc0``) it repairs the stop at 16 lines ahead under early first uses, brings the
rate back to two prefetches per cycle under load, and removes the fetch's room and skip count from
per-context flops (section Tests of the RTL repairs of ``doc/plan.rst``).

Status: **the build is not finished and nothing of it is signed off.** The sections below say which stages ran.

How it is made
--------------

- A fresh clone of the repository at ``7b1b5f9``, with ``build/`` linked to an empty folder, on a 15-core
  machine with 47 GB. Command: ``make eco NUM_CORES=8``, which runs synthesis, floorplan, placement, the clock
  tree, routing, the final stage, the clock trim and both ECO rounds. Started at 03:47 on the build machine's
  clock.
- The sign-off record run and ``make release`` follow on the ECO database.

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
