Release 1.5
===========

Release 1.5 is the layout of the frozen RTL ``c7f1cb1`` (``doc/plan.rst``, section RTL freeze): release 1.4's RTL
(``44daa80``) with clock gates on the lag estimator's per-context accumulators and flags, one per thread, and the
repair of the estimator's visit slots.

Status: **signed off**. ``make release NUM_CORES=8`` at the release commit ``232e3b5`` ended ``SIGNOFF PASS``
(section Release run). Release 1.5 is the design of record.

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
- ECO round 1 (whole-block route) ended at 01:54 with 0 router markers. Round 2 started at 01:54 and was
  stopped unfinished at the end of the session. In the next session the clone was brought to ``23eec68`` (its
  commits after ``c7f1cb1`` change only ``tb/``, ``doc/``, ``runs/``, ``README.md`` and
  ``scripts/clock_arrivals.tcl``, no input of a flow stage) and ``make eco NUM_CORES=8`` started at 02:35. The
  stages up to round 1 kept their content stamps and were not redone. Rounds 2 and 3 ran to the end (04:06 with the
  final report and the GDS).
- After round 3 the flow's view read -3.13 ps of hold at the fast corner, at ``u_hist_b0.u_ram/wd_in[55]``
  (``u_logger.wr_rec[55]`` through ``hold11422``, ``_069396_`` and ``_069397_``; setup there +292.0 ps at SS).
  Round 2 had seen this endpoint at -2.97 ps, and its ``repair_timing -hold`` ended at +3.38 ps worst with 8 hold
  buffers on other paths and no change on this one. A repeat of that repair on round 3's database, in a session of
  its own, read the endpoint at +4.92 ps with 0 cells inserted or resized: the flop's output net and the buffer
  after it had taken the global-route estimate of a move that the repair tried and took back (clock-to-output
  46.88 to 50.28 ps, buffer 31.47 to 36.09 ps). The extraction read -3.13 ps again.
- Commit ``02341ba`` adds hold buffers to round 3 (``flow/eco_round3.tcl``, HOLD BUFFERS): each endpoint below
  2 ps of hold slack at the fast corner in round 2's extraction gets a ``BUFx2_ASAP7_75t_R`` at its pin, with
  50 ps of setup slack required there, and the round stops if its own extraction reads negative setup or hold
  slack at any corner. The clone was brought to ``02341ba`` and ``make eco NUM_CORES=8`` ran round 3 again from
  round 2's database (03:32 to 04:06), then the final report and the GDS.

Stages
------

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

ECO
---

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Route
     - Timing after the round (flow view, extracted)
   * - 1 (clock trim list)
     - 34 clock buffers resized, 795 SLVT cells to their LVT twin, 4 buffers on 2 nets for slew, 9 cells to a
       faster Vt, 36 hold buffers; 168 nets changed
     - whole block: 26,191 violations after the first pass, 0 after the seventh; 474,912 um; 72 min with the
       design's reading and extraction
     - setup +3.89 ps at SS, hold +0.01 ps at SS and -2.97 ps at FF, 10 slew misses at SS and 5 at FF
   * - 2
     - 3 buffers on 2 nets for slew, 4 cells resized (2 up, 2 to a faster Vt), 8 hold buffers; 41 nets changed
     - changed nets: 150 violations after the first pass, 0 after the fourth; 28 min with the design's reading
       and extraction
     - setup +12.02 ps at SS, hold +9.57 ps at SS and -3.13 ps at FF, 9 slew misses at SS and 4 at FF
   * - 3 (``02341ba``)
     - 22 leaf clock buffers to their RVT (12) or SLVT (10) twin; ``_062393_`` ``INVx1`` to ``INVx5`` (net
       ``_017848_``, slew at 78% of 320 ps before its route); one ``BUFx2_ASAP7_75t_R`` hold buffer at
       ``u_hist_b0.u_ram/wd_in[55]``; 4 nets changed
     - changed nets: 2 violations after the first pass, 0 after the second
     - setup +12.02 ps at SS, hold +9.57 ps at SS and +3.27 ps at FF, no slew miss; core_clk flops at 267.9 to
       288.6 ps at SS (skew 20.7 ps)

No router marker was left after the main route or after any round. The ECO database has 474,926 um of wire and
761,982 vias (sign-off's ``routing`` figures).

Standard cells of the ECO database (``scripts/cell_classes.tcl`` on ``eco/6_final.odb``): logic 47,298
(4,929.5 um2), flops 8,118 (2,965.9 um2), clock tree 971 (257.3 um2), hold buffers 1,224 (89.2 um2), setup and
electrical repair 4,404 (390.7 um2), in all 62,015 cells and 8,632.7 um2. Release 1.4 had 60,961 cells
(8,526.2 um2) after its ECO, and release 1.1 60,251 (8,384.7 um2).

Project checks of ``make signoff SIGNOFF=true NUM_CORES=8`` in the clone at ``02341ba`` (``checks.log``), on the
ECO database (``SIGNOFF=true`` puts ``true`` in place of the ``signoff`` command, so this run makes the project's
checks and the views only):

- ``scripts/clock_tree.tcl``: 8,063 core_clk flops; SS 267.9 to 288.6 ps (skew 20.7 ps), TT 193.2 to 216.1 ps
  (22.9 ps), FF 152.6 to 177.9 ps (25.3 ps); limits 30 ps and 300 ps. Release 1.4: 21.8, 23.2 and 25.5 ps.
- ``scripts/slvt_share.tcl``: 5,121 SLVT cells of 62,015 (8.3%), LVT 14,802, RVT 42,092. Release 1.4: 9.5%.
- ``make reset-xcheck`` on the synthesis and ECO netlists (496 core_clk and 115 reg_clk cycles), ``make
  scan-flush`` (16 chains, 8,114 flops, lengths 53 to 538) and the checks' own failure tests: pass.
- ``make power-ratio`` (standard cells at TT with SPEF): virus 22.741 mW (internal 13.313, switching 9.337,
  leakage 0.090), workload 15.562 mW (internal 10.118, switching 5.346, leakage 0.097), ratio 1.461.
  Release 1.4: 23.935 and 16.782 mW; release 1.1: 24.048 and 16.425 mW.
- ``make power-corners``: virus 19.013, 22.741 and 29.461 mW of standard cells at SS, TT and FF; workload
  13.305, 15.562 and 20.089 mW.
- ``make views``: abstract, timing models and constraints written and read back; pass.

Record run
----------

``signoff run signoff/osimo_ipf.toml -j 6 -D results=build/flow/results/asap7/osimo_ipf/eco -D final=6_final
--record`` with every check but ``rebuilt`` and ``faults`` (which ``make release`` runs), in the clone at
``02341ba`` (folder ``build/signoff_record``, 1,425 s): ``SIGNOFF PARTIAL``, 27 passed, none failed; ``lock``,
``frozen``, ``antenna``, ``levels`` and ``record`` not applicable. Figures:

- slack: setup +12.0 ps (func, SS; ``u_lag_est.acc_rel[23]`` to the read address of ``u_ctx_b.u_ram``), +224.7
  ps (shift, SS); hold +9.6, +5.9 and +3.3 ps at SS, TT and FF (at FF ``u_mbist.checkerboard`` to the scan
  input of ``u_logger.seq1[0]``).
- electrical: worst slew 0.3095 ns at SS (limit 0.32 ns), worst capacitance 16.6 fF at FF (limit 23.04 fF).
- clocks: pass, 16 of 16; ``clock_skew`` 25.3 ps, ``port_skew`` 13.4 ps, clock slew 29.2 ps.
- ir: ``VDD`` 1.33% (9.32 mV), ``VSS`` 0.84% (5.86 mV) at virus power, limit 2.4%.
- power: 65.73 mW at TT on the virus run with the specification's macro figures.
- goals: 2 records and 2 prefetches per cycle under the virus, first prefetch in 8 cycles, die 30,851 um2,
  12 of 12 macros pass BIST.
- bench 16 of 16 (two-leader load 1.998 prefetches per cycle, waiting stream resumed within 26 cycles, lapped
  stream freed within 317 cycles), coverage 99.8% of lines and 99.6% of branches, mutants 29 of 30 and 20 of 20,
  gate-level simulation 24 of 24, DRC 0, LVS pass.

Against release 1.1's size and power
------------------------------------

Release 1.1 (RTL ``4d8d6c4``) is the size and power that the block had before the repairs of the distance counter.
Figures of release 1.1 and 1.4 are from their records (``runs/release1_1.rst``, ``runs/release1_4.rst``); those of
release 1.5 are from this build after its ECO, by the same scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.4
     - Release 1.5
     - Release 1.5 against 1.1
   * - Cells after synthesis (ORFS)
     - 61,106
     - 61,064
     - 61,627
     - +521 (+0.9%), **over**
   * - Standard cells after the ECO
     - 60,251
     - 60,961
     - 62,015
     - +1,764 (+2.9%), **over**
   * - of which logic, flops, clock tree, hold, repair
     - 47,256, 7,884, 829, 982, 3,300
     - 46,949, 8,115, 841, 973, 4,083
     - 47,298, 8,118, 971, 1,224, 4,404
     - +42, +234, +142, +242, +1,104
   * - Standard-cell area after the ECO (um2)
     - 8,384.7
     - 8,526.2
     - 8,632.7
     - +248.0 (+3.0%), **over**
   * - Standard-cell power at TT with SPEF, virus (mW)
     - 24.048
     - 23.935
     - 22.741
     - -1.307 (-5.4%), within; release 1.1's target of 23.3 mW met
   * - Standard-cell power at TT with SPEF, workload (mW)
     - 16.425
     - 16.782
     - 15.562
     - -0.863 (-5.3%), within; release 1.1's target of 15.6 mW met
   * - Setup at SS, func (ps)
     - +19.9
     - +9.2
     - +12.0
     - release 1.1's target of +10 ps met
   * - Clock skew of the core_clk flops at SS (ps)
     - 24.1
     - 21.8
     - 20.7
     - -3.4

The power is within release 1.1's figures and meets its targets: the 8 thread clock gates stop 1,152 lag-estimator
flops in the cycles without an event of their thread. The size is not. After synthesis the frozen RTL has 563 more
cells than release 1.4's, for the visit-slot repair (the waiting-context vector, its round-robin choice and the
sweep's valid check) and the 8 gates, and so 521 more than release 1.1's. After the ECO it has 1,764 more standard cells: the gated branch of the clock tree (+142 clock cells), 242
more hold buffers and 1,104 more setup and electrical repair cells. No attempt at the size has been made on this
RTL beyond the flow's own repair settings.

Release run
-----------

The views, ``runs/signoff.csv``, the activity files and the layout picture of this build were committed as
``232e3b5``, which changes no input of a flow stage. In the same clone, brought to ``232e3b5``, ``make release
NUM_CORES=8`` ran from 04:51 for 4,510 s and redid no flow stage (no stage's inputs changed). It ran the project's
checks again (clock tree, reset check on both netlists, scan flush of 16 chains and 8,114 flops, SLVT share,
power ratio 1.461, power at each corner, views) with the figures above, and then ``signoff run --release``:

``SIGNOFF PASS osimo_ipf: 30 passed; not applicable: lock, frozen, antenna, levels``

with ``rebuilt`` 8 of 8, ``faults`` 19 of 19 (2,703 s; both stuck macro bits failed the gate-level run on the final
netlist, and ``state_gate_no_use1`` failed the smoke run) and ``record`` 38 of 38. ``lock`` is not applicable in
the clone, which has no locked limits beside it; ``signoff run --only lock --out build/signoff_lock15`` in the main
checkout at ``232e3b5`` passed 2 of 2. The ECO database ``6_final.odb`` has SHA-256 ``e08f9c81...``
(``views/MANIFEST.csv``). The release run wrote ``runs/activity/README.rst`` again with the commit ``232e3b5``; the
activity files are unchanged.

A clean clone of ``232e3b5`` passed ``.ci/run`` (``make ci``) with an empty ``HOME`` at ``NUM_CORES=4`` in 2,261 s.

Open
----

- Size: 62,015 standard cells after the ECO against release 1.1's 60,251 (section Against release 1.1's size and
  power), and over the requirements' size of about 50,000.
- The two-leader load sends 1.998 prefetches per cycle at the bench's default start (3,995 requests in 2,000
  cycles) against 2.000 (3,999) on release 1.4's RTL, with the bench's bound at 1.95. A probe of the contention
  run with the load's start delayed by 0 to 15 cycles (bench copies outside the repository, seed 1) gave 3,994 to
  4,000 requests on both RTLs, 3,997.6 on average on each. A lane idles when all four trailer streams are stopped
  or have two records in flight after its last fetches went to the other lane.
- The same probe found that with some start delays the two-leader load's lines-ahead check fails after the load
  ends, against 16 (frozen RTL: delays 1, 3 and 14; release 1.4's RTL: delays 4, 6, 10, 12, 13 and 14); the
  default start passes. On the frozen RTL, seed 1: at delay 1 a line of thread 2 leaves in cycle 30,091 with 17
  lines ahead, an RTL fault by doc/interface.rst's rule: a first use that comes at D = 0 is taken in the same
  update as the next reservation (D = max(0, D + reserved - used), doc/plan.rst) instead of being dropped, so the
  next room is one line larger and the stream does not stop at 16. At delays 3 and 14 the bench's count is at
  fault: it counts lines of a record queued before a recovering miss, which the RTL forgets as specified. No test
  in the repository holds these inputs yet.
- Hold at FF is +3.3 ps, the thinnest margin (``u_mbist.checkerboard`` to the scan input of ``u_logger.seq1[0]``).
- ECO round 2's ``repair_timing -hold`` can read an endpoint as met after a move that it takes back (section How it
  is made). Round 3's hold buffers repair what the extraction then shows; round 2 is not changed.

