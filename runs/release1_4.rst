Release 1.4 build
=================

Release 1.4 is the layout of the frozen RTL ``44daa80`` (``doc/plan.rst``, section RTL freeze). That RTL has the
behaviour of release 1.3's RTL (``7b1b5f9``) with a new structure in ``ipf_lag_est``, ``ipf_issue_lane`` and
``ipf_regfile``, each proved sequentially equivalent to its ``7b1b5f9`` version by ``make rtl-equiv``. It is made
to give back the cells and power that the repairs of the distance counter added (``runs/release1_3.rst``, Open).

Status: **signed off**. ``make release NUM_CORES=8`` at the release commit ``74c1b51`` ended ``SIGNOFF PASS``
(section Release run). Release 1.4 is the design of record.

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
- ECO round 1 started at 13:19 and was stopped at 13:56, unsaved, in the second pass of its whole-block route,
  because the session's time ran out. In the next session ``make eco NUM_CORES=8`` started again at round 1 from
  the saved routed database and clock trim list (14:31), and rounds 1 and 2 ran to the end (16:33).
- After round 2, ``make signoff`` stopped on ``scripts/clock_tree.tcl`` (skew 31.2 ps at SS, above 30 ps, and
  insertion 300.3 ps, above 300 ps), and the record run failed ``electrical`` on 4 load pins of net
  ``_015649_`` at 340.7 ps against 320 ps at SS. The clock trim had left 26.6 ps before round 1, whose
  whole-block route then moved the clock wires; round 2's ``repair_design`` times each net from its global route
  and found no slew miss on that net.
- Commit ``296ade2`` adds ECO round 3 (``flow/eco_round3.tcl``), on round 2's database and extraction: a leaf
  clock buffer whose flops all lie late takes its SLVT twin and one whose flops all lie early its RVT twin (same
  footprint, so no wire changes), and the driver of each net that misses a slew or capacitance limit in the
  extraction takes the smallest stronger cell of its function and Vt that brings the net within 80% of the
  limit. Round 2's output is now ``6_0_eco2``, and round 3 writes ``6_1_fill``.
- In the clone, round 2's output files were renamed to ``6_0_eco2`` (their content unchanged). Round 3 ran once
  at 8 threads from them, from the same script as ``296ade2``, in a scratch variant of the clone's build, and
  its outputs were copied to the ECO's results after ``make`` had written the round's stamp, so ``make eco`` then
  ran only the final report and the GDS (17:25). A fresh build runs round 3 itself.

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

ECO
---

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Route
     - Timing after the round (flow view, extracted)
   * - 1 (clock trim list)
     - 34 clock buffers resized, 788 SLVT cells to their LVT twin, 1 buffer on 1 net for slew, 5 hold buffers, 3
       cells to a faster Vt; 66 nets changed
     - whole block: 27,174 violations after the first pass, 0 after the seventh; 482,912 um; about 78 min
     - setup -23.78 ps at SS (``u_lag_est.stat_use_miss[0]``), hold +3.90 ps at FF, 4 slew misses at SS
   * - 2
     - 3 cells resized (1 up, 2 to a faster Vt); 13 nets changed
     - changed nets: 128 violations after the first pass, 0 after the third; 25.8 min
     - setup +9.15 ps at SS, hold +5.28 ps at FF, 4 slew misses at SS
   * - 3 (``296ade2``)
     - 79 leaf clock buffers to their RVT (37) or SLVT (42) twin; ``_059424_`` ``INVx1`` to ``INVx2`` (slew of
       net ``_015649_`` at 71% of 320 ps before its route); 2 nets changed
     - changed nets: 1 violation after the first pass, 0 after the second
     - setup +9.15 ps at SS, hold +5.71 ps at FF, no slew miss; core_clk flops at 273.4 to 295.2 ps at SS
       (skew 21.8 ps)

No router marker was left after the main route or after any round.

Standard cells of the ECO database (``scripts/cell_classes.tcl`` on ``eco/6_final.odb``): logic 46,949
(4,909.1 um2), flops 8,115 (2,964.2 um2), clock tree 841 (222.4 um2), hold buffers 973 (70.9 um2), setup and
electrical repair 4,083 (359.6 um2), in all 60,961 cells and 8,526.2 um2. Release 1.3 had 63,914 cells
(8,789.9 um2) after its ECO, and release 1.1 60,251 (8,384.7 um2).

Project checks of ``make signoff SIGNOFF=true NUM_CORES=8`` in the clone (``checks.log``), on the ECO database:

- ``scripts/clock_tree.tcl``: 8,060 core_clk flops; SS 273.4 to 295.2 ps (skew 21.8 ps), TT 197.6 to 220.8 ps
  (23.2 ps), FF 155.7 to 181.2 ps (25.5 ps); limits 30 ps and 300 ps. Release 1.3: 26.8, 24.7 and 28.3 ps.
- ``scripts/slvt_share.tcl``: 5,776 SLVT cells of 60,961 (9.5%), LVT 14,373, RVT 40,812. Release 1.3: 10.4%.
- ``make reset-xcheck`` on the synthesis and ECO netlists, ``make scan-flush`` (16 chains, 8,111 flops) and the
  checks' own failure tests: pass.
- ``make power-ratio`` (standard cells at TT with SPEF): virus 23.935 mW (internal 14.101, switching 9.738,
  leakage 0.096), workload 16.782 mW (internal 11.076, switching 5.601, leakage 0.104), ratio 1.426.
  Release 1.3: 25.028 and 17.188 mW; release 1.1: 24.048 and 16.425 mW.
- ``make power-corners``: virus 20.03, 23.94 and 30.97 mW of standard cells at SS, TT and FF; workload 14.34,
  16.78 and 21.64 mW.
- ``make views``: abstract, timing models and constraints written and read back; pass.

Record run
----------

``signoff run signoff/osimo_ipf.toml -j 6 -D results=build/flow/results/asap7/osimo_ipf/eco -D final=6_final
--record`` with every check but ``rebuilt`` and ``faults`` (which ``make release`` runs), in the clone at
``296ade2`` (folder ``build/signoff_record``): ``SIGNOFF PARTIAL``, 27 passed, none failed; ``lock``, ``frozen``,
``antenna``, ``levels`` and ``record`` not applicable. Figures:

- slack: setup +9.2 ps (func, SS), +270.5 ps (shift, SS); hold +19.8, +10.7 and +5.7 ps at SS, TT and FF.
- electrical: worst slew 0.3082 ns at SS (limit 0.32 ns), worst capacitance 16.11 fF (limit 23.04 fF).
- clocks: pass, 16 of 16; the record's ``clock_skew`` figure is 25.5 ps, ``port_skew`` 14.1 ps and the clock slew 44.0 ps.
- ir: ``VDD`` 1.40% (9.82 mV), ``VSS`` 0.84% (5.88 mV) at virus power, limit 2.4%.
- power: 67.09 mW at TT on the virus run with the specification's macro figures.
- goals: 2 records and 2 prefetches per cycle under the virus, first prefetch in 8 cycles, die 30,851 um2,
  12 of 12 macros pass BIST.
- bench 16 of 16, coverage 99.8% of lines and 99.6% of branches, mutants 29 of 30 and 20 of 20, gate-level
  simulation 24 of 24, DRC 0, LVS pass, 482,916 um of wire and 768,773 vias.

An earlier record run on round 2's database had failed only ``electrical`` (4 pins over at SS, 0.3407 ns).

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
build is below release 1.1 on the virus and 0.358 mW (2.2%) above it on the workload. After the ECO the figures
are 23.935 and 16.782 mW (section ECO).

Run ``build/signoff_faults14`` (``signoff run --only design,faults`` at ``8a348db``, 1,493 s): 15 of the 17 planted
faults that are not release-only failed the runs their cases name, among them the redrawn
``r1_use_lost_with_release`` (the ``contention`` run's ``rel_bound`` assertion) and ``r2_use_to_current`` (the
``distance`` run). The two stuck macro bits name the gate-level run on the final netlist, which does not exist
yet, so they could not fail there; the check reports ``FAIL`` for them.

Release run
-----------

The views, ``runs/signoff.csv``, the activity files and the layout picture of this build were committed as
``74c1b51``, which changes no input of a flow stage. In the same clone, brought to ``74c1b51``, ``make release
NUM_CORES=8`` ran from 17:50 for 3,951 s and redid no flow stage (no stage's inputs changed). It ran the project's
checks again (clock tree, reset check on both netlists, scan flush of 16 chains and 8,111 flops, SLVT share,
power ratio 1.43, power at each corner, views) and then ``signoff run --release``:

``SIGNOFF PASS osimo_ipf: 30 passed; not applicable: lock, frozen, antenna, levels``

with ``rebuilt`` 8 of 8, ``faults`` 18 of 18 (2,360 s; both stuck macro bits failed the gate-level run on the final
netlist) and ``record`` 36 of 36. ``lock`` is not applicable in the clone, which has no locked limits beside it;
``signoff run --only lock --out build/signoff_lock14`` in the main checkout at ``74c1b51`` passed 2 of 2. The ECO
database ``6_final.odb`` has SHA-256 ``be382f67...`` (``views/MANIFEST.csv``).

Against release 1.1's size and power
------------------------------------

Release 1.1 (RTL ``4d8d6c4``) is the size and power that the block had before the repairs of the distance counter.
Figures of release 1.1 and 1.3 are from their records (``runs/release1_1.rst``, ``runs/release1_3.rst``); those of
release 1.4 are from this build after its ECO, by the same scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
     - Release 1.4
     - Release 1.4 against 1.1
   * - Cells after synthesis (ORFS)
     - 61,106
     - 64,495
     - 61,064
     - -42, within
   * - Standard cells after the ECO
     - 60,251
     - 63,914
     - 60,961
     - +710 (+1.2%), **over**
   * - of which logic, flops, clock tree, hold, repair
     - 47,256, 7,884, 829, 982, 3,300
     - 49,883, 8,115, 834, 941, 4,116 (before the ECO)
     - 46,949, 8,115, 841, 973, 4,083
     - -307, +231, +12, -9, +783
   * - Standard-cell area after the ECO (um2)
     - 8,384.7
     - 8,789.9
     - 8,526.2
     - +141.5 (+1.7%), **over**
   * - Standard-cell power at TT with SPEF, virus (mW)
     - 24.048
     - 25.028
     - 23.935
     - -0.113, within
   * - Standard-cell power at TT with SPEF, workload (mW)
     - 16.425
     - 17.188
     - 16.782
     - +0.357 (+2.2%), **over**
   * - Clock skew of the core_clk flops at SS (ps)
     - 24.1
     - 26.8
     - 21.8
     - -2.3

The size after synthesis and the virus power are within release 1.1's. The cells after the ECO, their area and
the workload power are not. The 231 flops that the repairs add (the ``again`` flags, the record-end counts and the
``reached`` flags of the 64 contexts) are kept, and the setup and electrical repair has 783 more cells than release
1.1's. The workload run sends 1.555 prefetches per cycle against release 1.1's 1.549, and drops 264 duplicates
against 226 (``bench_workload_*`` figures of the records). No attempt at the workload power has been made on this
RTL beyond the Vt recovery of the flow.

Power by register class (``make power-classes`` in the build clone, ``scripts/power_classes.tcl``, workload at TT
with SPEF), against run 9, the build of release 1.1's RTL in ``runs/run9.rst``:

.. list-table::
   :header-rows: 1

   * - Flops
     - Run 9 (``4d8d6c4``): count, workload (mW)
     - Release 1.4 (``44daa80``): count, workload (mW)
   * - Behind a clock gate
     - 3,576, 2.074
     - 3,576, 2.081
   * - Ungated, with a load enable from synthesis
     - 1,677, 1.781
     - 1,750, 1.858
   * - Ungated, without an enable
     - 2,631, 3.158
     - 2,789, 3.302

The 231 flops that the repairs add are all ungated, and the ungated flops draw 0.221 mW more in the workload run.
That is most of the 0.357 mW by which release 1.4 is over release 1.1. In the same run, RVT flops and ``BUFx12f``
tree buffers, swapped in the timer only, would give 16.523 mW (virus 23.627 mW), still over release 1.1's 16.425
mW, and they slow every flop's clock to output and the tree.
