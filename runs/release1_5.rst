Release 1.5 build
=================

Release 1.5 is the layout of the frozen RTL ``c7f1cb1`` (``doc/plan.rst``, section RTL freeze): release 1.4's RTL
(``44daa80``) with clock gates on the lag estimator's per-context accumulators and flags, one per thread, and the
repair of the estimator's visit slots.

Status: **in progress, not signed off.** Release 1.4 stays the design of record until this build is signed off.

How it is made
--------------

- A fresh clone of the repository in a cache folder, with ``build/`` linked to an empty folder, on a 15-core
  machine with 47 GB. Command: ``make eco NUM_CORES=8``.
- First build, RTL ``e48f095`` (one clock gate per context), started at 21:48 on the build machine's clock.
  Synthesis gave 62,300 cells and 15,160.8 um2. After the tree stage the core_clk flops arrived from 274.3 to
  353.7 ps at SS (``FLW-0042`` of ``flow/cts_post.tcl``), against 276.5 to 313.8 ps in release 1.4's build. ``scripts/clock_arrivals.tcl`` on
  ``4_cts.odb`` at SS (placement parasitics, midway between early and late) put the latest flops in the miss filter's gated
  groups (mean 343.4 ps against 306.3 ps in release 1.4), the issue lane 1 (332.7 against 284.6 ps) and the
  page tags (312.7 against 288.7 ps). The path to the latest flop, ``u_miss_filter.entry_line[472]``, passes
  five buffers of the gated branch before its group gate; in release 1.4 it passed four. The 64 new gates, 132
  gate clock pins in all against 68, took that branch one level deeper. Global route then gave +15.1 ps setup
  and +9.9 ps hold with 68,200 standard cells. No ECO clock trim closes 80 ps of skew, so the build was stopped
  in detailed route.
- Commit ``c7f1cb1`` groups the gates by thread (8 gates, 76 gate clock pins in all). The clone was brought to
  ``c7f1cb1``, its first ``build/`` was set aside, and ``make eco NUM_CORES=8`` started at 22:41 in an empty
  ``build/``. After the tree stage the flops arrived from 276.5 to 315.7 ps at SS (release 1.4: 276.5 to 313.8).
- Detailed route ended at 00:23 with 0 router markers after 5 iterations (55.7 min). The ECO's clock trim then
  started on the routed database: five trim rounds took the core_clk flops from 256.2 to 297.9 ps (skew 41.7 ps)
  to 270.2 to 294.3 ps (24.1 ps) at SS with 34 clock buffers resized, and Vt recovery gave 795 SLVT cells their
  LVT twin.
- ECO round 1 (whole-block route) ended at 01:54 with 0 router markers. In the flow's view: setup -2.08 ps and
  hold -0.74 ps at slow, hold -7.76 ps at fast before it; setup +3.89 ps, hold +0.01 ps at slow and -2.97 ps at
  fast after it, with 10 slew misses at slow and 5 at fast for round 2 (release 1.4 after round 1: -23.78 ps
  setup). Round 2 started at 01:54 and was stopped unfinished at the end of the session; ``make eco`` continues
  from round 1's saved database (``eco/6_0_eco1.odb``).

Results so far
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis (``1_synth``)
     - 61,627 cells, 15,085.7 um2 with the macros (release 1.4: 61,064 and 15,045.9 um2)
   * - Tree stage (``4_1_cts``, flow view after its repair)
     - setup +15.25 ps, hold +9.76 ps; 65,834 standard cells, 987 hold buffers
   * - Global route (``5_1_grt``)
     - setup +15.7 ps, hold +10.0 ps (flow view); no overflow; 67,044 standard cells with the tap and fill
       cells, 8,776.3 um2 (release 1.4: +13.2 and +10.0 ps, 66,036 cells)
   * - Detailed route (``5_2_route``)
     - 0 router markers; 474,908 um of wire, 762,202 vias (release 1.4: 482,916 um and 768,773 vias after the ECO)
   * - Routed database (``6_final`` of the base variant, flow view)
     - setup -8.8 ps, hold +1.4 ps; the ECO repairs these (release 1.4: +2.8 ps setup at this stage)
   * - Cells of the routed database (``scripts/cell_classes.tcl`` on ``base/6_final.odb``)
     - 61,963 cells, 8,628.2 um2: logic 47,297, flops 8,118, clock tree 971, hold 1,180, setup and electrical
       repair 4,397 (release 1.4 at this stage: 60,955 cells, 8,525.2 um2; logic 46,949, flops 8,115, clock 841,
       hold 968)
   * - Standard-cell power of the routed database at TT with SPEF (``scripts/power_activity.sh`` and
       ``scripts/power_ratio.tcl`` on ``base/6_final.odb``, into ``build/power_base``)
     - workload 15.568 mW (internal 10.108, switching 5.354, leakage 0.105), virus 22.736 mW (13.290, 9.347,
       0.098), ratio 1.460. Release 1.4 by the same run on its routed database: 16.783 and 23.949 mW; release 1.1
       after its ECO: 16.425 and 24.048 mW; release 1.1's targets: 15.6 and 23.3 mW.

The picture of the routed database is ``runs/layout_release1_5_routed.png`` (``scripts/write_def.tcl`` and
``scripts/layout_picture.py``).

Open
----

- ECO rounds 2 and 3, ``make signoff`` and ``make release`` of this build have not run. The figures above
  are of the routed database before the ECO; the sign-off figures come from the ECO database.

