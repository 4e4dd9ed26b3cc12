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
  ``build/``.

Results so far
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis (``1_synth``)
     - 61,627 cells, 15,085.7 um2 with the macros (release 1.4: 61,064 and 15,045.9 um2)
