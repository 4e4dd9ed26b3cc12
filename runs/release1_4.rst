Release 1.4 build
=================

Release 1.4 is the layout of the frozen RTL ``44daa80`` (``doc/plan.rst``, section RTL freeze). That RTL has the
behaviour of release 1.3's RTL (``7b1b5f9``) with a new structure in ``ipf_lag_est``, ``ipf_issue_lane`` and
``ipf_regfile``, each proved sequentially equivalent to its ``7b1b5f9`` version by ``make rtl-equiv``. It is made
to give back the cells and power that the repairs of the distance counter added (``runs/release1_3.rst``, Open).

Status: **the build is not finished**. The stages listed below ran. ECO round 1 started at 13:19; it had
applied the clock trim and the Vt recovery (66 nets changed) and was in the second pass of its whole-block route
(27,174 violations after the first pass, as release 1.3's 25,092) when it was stopped at 13:56, unsaved, because
the session's time ran out. ECO round 2, the project's checks, the views and the sign-off have not run. Nothing of
this build is signed off. The routed database and the clock trim's choice are saved in the clone's build folder;
``make eco NUM_CORES=8`` there starts again at ECO round 1.

How it is made
--------------

- A fresh clone of the repository at ``44daa80`` in a cache folder, with ``build/`` linked to an empty folder,
  on a 15-core machine with 47 GB. Command: ``make eco NUM_CORES=8``, started at 10:49 on the build machine's
  clock.
- Synthesis, floorplan and placement ran. The tree stage stopped after 33 min in all with ``FLW-0062 The chain
  from scan_in[5] does not reach a scan output``: placement's repair had put a ``BUFx12f`` (``wire11042``)
  between the output of ``u_logger.wr_rec[118]``, which also drives functional loads, and the SI pin of the
  next flop of chain 5, and the scan restitch (``flow/scan_restitch.tcl``) followed a chain only from an output
  straight to an SI pin. So chain 5 read as 58 flops, whose last output reached no scan output.
- Commit ``4b0b273`` makes the restitch follow a chain through up to 8 buffers and remove a buffer that a moved
  SI pin leaves without a load. On the placed database it found 16 chains of 537, 538 and 53 flops, every
  functional pin kept its source, and 15 dead buffers were removed.
- The clone was brought to ``4b0b273`` (its later commits change only ``tb/``, ``doc/``, the planted faults and
  the restitch script) and ``make eco NUM_CORES=8`` was started again at 11:22. The stages before the tree kept
  their content stamps and were not redone; the tree stage ran again.

RTL-level runs
--------------

- ``make rtl-equiv`` at ``44daa80``: ``ipf_lag_est`` 5,495, ``ipf_issue_lane`` 1,112 and ``ipf_regfile`` 664
  points proven equal to ``7b1b5f9``, none unproven. ``make rtl-equiv-tests``: the proof fails on a copy whose open
  does not clear the accumulators (832 points unproven).
- Run ``build/signoff_rtl14`` (``signoff run --only lock,design,bench,coverage,mutants`` at ``44daa80``): bench 16
  of 16 with the figures of ``7b1b5f9`` (2.000 prefetches per cycle in the virus run and in the two-leader load),
  coverage 99.8% of lines and 99.6% of branches, mutants 28 of 30 and 20 of 20. Survivor #26 (bit 2 of context
  42's generation stuck at 0 in channel 1's drop check) got the ``duplicates_at_generation`` case (``9112cf8``).
- Run ``build/signoff_rtl14b`` (the same checks at ``9112cf8``): every check passed; mutants 29 of 30 and 20 of 20,
  the survivor being #19 (``doc/plan.rst``, table of survivors).
- The planted faults ``r1_use_lost_with_release`` and ``r2_use_to_current`` were drawn again for the new
  structure (``8a348db``); they undo the same fixes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 61,064 cells, 15,045.9 um2 with the 12 macros (release 1.3: 64,495 cells, 15,332.0 um2; release 1.1's RTL:
       61,106 cells)
   * - Placement
     - global placement at 48.2% utilisation of the core (release 1.3: 49.7%); after detailed placement, setup
       -50.9 ps at SS with ideal clocks, on ``u_replay.pick_ctx[2]`` to the read address of ``u_ctx_b.u_ram``
       (release 1.3: -27.1 ps, on an input port)
   * - Clock tree and repair
     - 16 chains restitched by leaf clock net: leaf changes 3,881 before and 831 after, flop-to-flop length
       22,492 um before and 16,552 um after; 361 hold buffers (release 1.3: 775); flow estimate after repair:
       setup +15.22 ps, hold +10.00 ps
   * - Global route
     - no overflow on any layer; 595,961 um of wire; 4 repair buffers and 197 hold buffers; flow estimate after
       repair: setup +13.17 ps, no negative slack (release 1.3: +15.25 ps, 582,034 um)
   * - Detailed route
     - 0 violations after the last pass (27,285 after the first); 483,032 um of wire, 768,495 vias; 67.6 min at 8
       threads, 26.9 GB peak (release 1.3: 466,013 um, 765,301 vias, 67 min)
   * - Final stage
     - flow estimate on the routed database: setup +2.82 ps, no negative slack (release 1.3: +5.35 ps)
   * - Clock trim
     - 5 rounds on the routed extraction at SS: flops at 259.5 to 298.0 ps (38.5 ps) before and 268.6 to 295.1 ps
       (26.6 ps) after; 34 clock buffers resized (release 1.3: 26, to 25.4 ps); Vt recovery gave 788 SLVT cells
       their LVT twin (release 1.3: 621)

Standard cells of the routed database before the ECO (``scripts/cell_classes.tcl`` on ``base/6_final.odb``), against
release 1.3's routed database by the same script:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3 (``7b1b5f9``)
     - Release 1.4 build (``44daa80``)
   * - Logic
     - 49,883 (5,156.9 um2)
     - 46,949 (4,909.0 um2)
   * - Flops
     - 8,115 (2,966.2 um2)
     - 8,115 (2,964.2 um2)
   * - Clock tree
     - 834 (218.1 um2)
     - 841 (222.1 um2)
   * - Hold buffers
     - 941 (68.6 um2)
     - 968 (70.6 um2)
   * - Setup and electrical repair
     - 4,116 (378.8 um2)
     - 4,082 (359.3 um2)
   * - Total
     - 63,889 (8,788.6 um2)
     - 60,955 (8,525.2 um2)

Release 1.1 had 60,251 cells after its ECO, of which 47,256 logic, 7,884 flops and 3,300 repair cells. The
flops that the repairs of the distance counter added (231) are still there: the size cut keeps every register.

Standard-cell power at TT with SPEF before the ECO: ``scripts/power_activity.sh`` and ``scripts/power_ratio.tcl``,
as ``make power-ratio`` runs them, on ``base/6_final.odb`` (folder ``build/power_base`` of the build clone). The
virus run draws 23.949 mW (internal 14.088, switching 9.757, leakage 0.104) and the workload 16.783 mW, ratio 1.427.
Release 1.3 draws 25.028 and 17.188 mW after its ECO, and release 1.1 24.048 and 16.425 mW. So before its ECO the
build is below release 1.1 on the virus and 0.358 mW (2.2%) above it on the workload. The ECO has not run, and
it applies the Vt recovery that the clock trim chose (788 cells), which lowers leakage most.

Run ``build/signoff_faults14`` (``signoff run --only design,faults`` at ``8a348db``, 1,493 s): 15 of the 17 planted
faults that are not release-only failed the runs their cases name, among them the redrawn
``r1_use_lost_with_release`` (the ``contention`` run's ``rel_bound`` assertion) and ``r2_use_to_current`` (the
``distance`` run). The two stuck macro bits name the gate-level run on the final netlist, which does not exist
yet, so they could not fail there; the check reports ``FAIL`` for them.
