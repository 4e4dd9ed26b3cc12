Release 1.2 build
=================

Release 1.2 is the layout of the repaired RTL (``a3f2fc0``, ``doc/plan.rst``, section RTL freeze). Its build
routed with no router marker, met timing at every mode and corner, and passed IR drop, DRC, LVS, equivalence
and the gate-level runs. It is **not signed off**: its record run ended ``SIGNOFF FAIL`` on one goal, the virus
run's prefetches per cycle, 1.469 against at least 2. The repair of the distance counter lowered that figure
from release 1.1's 2.0 (section Throughput under the virus load). No ``signoff run --release`` was made of it,
and its views were not committed: ``views/`` and ``runs/signoff.csv`` are still release 1.1's.

.. image:: layout_release1_2.png
   :alt: Routed layout of the release 1.2 build's ECO database: cell and macro outlines, pins and the M8 and M9 supply straps

How it was made
---------------

- The build is run 10 (``runs/run10.rst``) continued in the same clone. The clone was started at ``a3f2fc0`` as
  ``make release NUM_CORES=8 SIGNOFF=true`` on a 15-core machine with 47 GB; synthesis to the clock trim ran
  from 16:04 to 18:18 on the build machine's clock.
- ECO round 1 stopped twice on router markers (``runs/run10.rst``, sections Change made and Cause and second
  change). The clone was brought to ``71651a5`` and then to ``2c30f8f``. Those commits change only
  ``flow/eco.tcl``, which no stage before the ECO reads; ``make release NUM_CORES=8 SIGNOFF=true`` at
  ``2c30f8f`` redid the ECO stage and everything after it, from the saved trim list and the routed database.
- From 21:59 to 23:18 ECO round 1 (78 min, of which the whole-block route took about 60 min), to 23:55 round 2
  (37 min), then the final report, GDS, the project's checks, the power at each corner and the views.
- The record run, ``signoff run signoff/osimo_ipf.toml -j 8 -D results=build/flow/results/asap7/osimo_ipf/eco
  -D final=6_final --record --only`` with every check but ``rebuilt`` and ``faults``, started when the GDS was
  written and ran beside make's checks, in 1,308 s.
- The ECO database ``6_final.odb`` has the SHA-256 ``491f40f6c30fd144...``.

Stages
------

- Synthesis: 68,150 cells (sign-off's count ``synth_cells``).
- Main detailed route: 0 router markers, 493,035 um, 805,218 vias (run 10).
- Clock trim: 24 clock buffers resized; core flops at 264.3 to 286.1 ps at SS (21.9 ps), from 34.9 ps before the
  trim. Vt recovery: 650 SLVT cells took their LVT twin.
- ECO round 1 (``flow/eco.tcl`` at ``2c30f8f``): no slew or capacitance miss, so no buffer; 3 Vt swaps and 2 pin
  swaps for setup. 56 nets changed. The whole-block route removed the wires of 68,061 nets; its global route had
  no overflow (615,590 um), and the detailed route went from 26,418 violations after its first pass to 0 after
  its eighth (4,458, 3,485, 99, 9, 8, 8 between), with 493,138 um and 806,685 vias. In the ECO's own view after extraction: setup -3.03 ps
  at SS, hold -2.29 ps at FF.
- ECO round 2: 4 buffers, 9 cells resized (2 up, 7 Vt) and 1 pin swap for setup, 1 hold buffer; 30 nets routed
  again incrementally, 0 router markers (119 violations after the first pass, 0 after the fourth). In its view
  after extraction: setup +10.14 ps at SS, hold +6.05 ps at FF.

Results
-------

Sign-off figures come from the record run (``build/signoff_record`` of the build clone); counts, skew and power
from the project's scripts in the same ``make``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``cc81c40``)
     - Release 1.2 build
     - Limit or target
   * - Record run
     - 28 passed
     - ``SIGNOFF FAIL``: 26 passed, ``goals`` failed (4 of 5); lock (the build clone had no locked limits beside
       it to compare), frozen, antenna, levels and record (figures written, not compared) not applicable;
       rebuilt and faults not run
     - ``SIGNOFF PASS``: **missed**
   * - Prefetches per cycle, virus run (``bench_prefetches_per_cycle``)
     - 2.0
     - 1.469 (1,469 requests in 1,000 cycles, both channels in 580 cycles)
     - at least 2: **missed**
   * - Records per cycle, virus run
     - 2.0
     - 2.0
     - at least 2: met
   * - First prefetch after a miss, uncontended
     - 8 cycles
     - 8 cycles
     - at most 10: met
   * - Standard cells after the ECO (``scripts/cell_classes.tcl``): logic, flops, clock tree, hold, repair
     - 60,251: 47,256, 7,884, 829, 982, 3,300
     - 67,622: 52,770, 8,711, 885, 1,201, 4,055
     - at most 63,000 (release 1.1's target): missed; at most 100,000 (specification): met
   * - Standard-cell area
     - 8,384.7 um2
     - 9,278.5 um2
     -
   * - Setup slack, func at SS, TT, FF
     - +19.9, +305.9, +401.6 ps
     - +10.1, +242.9, +315.9 ps (TT and FF on the output path ``u_credit0.fill_line[12]`` to ``pf0_line[12]``);
       worst path at SS ``u_lag_est.ctxb_waddr[1]`` to ``u_lag_est.room[106]``
     - at least 0 (release 1.1: +10 ps at SS): met
   * - Setup slack, shift at SS, TT, FF
     - +341.3, +563.2, +675.0 ps
     - +59.0, +366.1, +539.3 ps (``core_rst_n`` to ``u_lag_est.acc_use[93]``)
     - at least 0: met
   * - Hold slack at SS, TT, FF
     - +11.9, +6.8, +2.6 ps
     - +21.2, +14.4, +5.8 ps (FF: input port ``miss0_line[6]`` to ``u_intake0.rec_line[6]``)
     - at least 0: met
   * - Worst slew and capacitance
     - pass
     - 0 pins over; slew 0.313 ns (at most 0.32), capacitance 20.44 fF at SS (at most 23.04)
     - met
   * - Clock skew, core registers, routed and extracted (``make clock-tree``)
     - SS 24.1, TT 24.4, FF 26.1 ps
     - SS 24.9, TT 24.8, FF 27.0 ps (8,656 flops)
     - at most 30 ps (release 1.1: 25 ps at SS): met
   * - Insertion delay
     - SS 263.6 to 287.7 ps
     - SS 260.3 to 285.1, TT 191.2 to 216.0, FF 150.8 to 177.8 ps
     - at most 300 ps: met
   * - SLVT cells (``scripts/slvt_share.tcl``)
     - 7,227 of 60,251 (12.0%)
     - 8,408 of 67,622 (12.4%)
     - at most 28%: met; not above release 1.0's 12.6%: met
   * - Standard-cell power at TT with SPEF, virus (internal, switching, leakage)
     - 24.048 mW
     - 26.698 mW (15.938, 10.635, 0.124)
     - at most 23.3 mW (release 1.1): missed
   * - Standard-cell power at TT with SPEF, workload
     - 16.425 mW
     - 18.598 mW (12.210, 6.259, 0.129)
     - at most 15.6 mW (release 1.1): missed
   * - Virus-to-workload ratio
     - 1.464
     - 1.436
     - at least 1.3: met
   * - Power with macros, virus, at SS, TT, FF
     - 53.80, 57.65, 64.84 mW
     - 56.04, 60.31, 68.25 mW
     -
   * - Static IR drop at virus power
     - VDD 1.338% (9.37 mV), VSS 0.839%
     - VDD 1.353% (9.47 mV at ``u_ctx_a.u_ram``), VSS 0.857% (6.00 mV)
     - at most 2.4% (3% at 1.25 times virus power): met
   * - Routed wire and vias after the ECO
     - 436,490 um, 720,197
     - 493,138 um, 806,685 (round 1's whole-block route)
     -
   * - Scan flush; reset four-state check
     - pass
     - pass: 16 chains, 8,707 flops, lengths 53 to 577; pass on ``1_2_yosys.v`` and ``6_final.v``
     - pass: met
   * - Function: ``equiv``, ``rtl``, ``gatesim``, ``bench``, ``coverage``, ``mutants``, ``lvs``, ``drc``, ``ir``
     - pass
     - pass (6 of 6, 6 of 6, 24 of 24, 16 of 16, 3 of 3, 2 of 2, 7 of 7, 3 of 3, 2 of 2)
     - pass: met

Throughput under the virus load
-------------------------------

The virus run (``tb/osimo_ipf_tests.svh``, ``test_virus``) keeps both miss channels busy: two leaders log new
records on lane 0, and four trailers miss on lane 1 with a demand miss every fourth cycle, a resynchronising
miss every 64 cycles and uses of lines that were sent in the other cycles. The run is the same as in release
1.1. It measures 2,000 records and 1,469 prefetch requests in its 1,000-cycle window, with both prefetch
channels sending in 580 cycles. Release 1.1's RTL sent 2 per cycle in the same run.

The repaired distance counter fills a stream to exactly 16 lines ahead: a fetch keeps the lines that fit under
16 (its room) and marks the rest of the record to be read again (``doc/plan.rst``, lag estimator). The stop, and
with it the wait until fewer than 8 lines are ahead, is decided only when no record of the stream is in flight.

A probe added to a copy of the bench (not kept) recorded every pick of the lag estimator in the virus run
(``test=virus``, seed 1, 1,066 cycles from the first to the last pick):

- 369 picks for 1,626 requests: 4.4 lines per pick. At this rate of picks, 0.35 per cycle, 2 lines per cycle
  would need about 6 lines per pick; whole records of 7 or 8 lines give that.
- The room of the picks: 237 of 369 (64%) had at most 4 lines of room, and 75 (20%) had the full 9.
- 204 of the 369 picks (55%) read again a record that an earlier pick had cut.
- Runnable streams, averaged per 100 cycles: 0.64 to 1.0 of the 4.

The trailers' uses lower a stream's distance while its last fetch is in flight. When the flight count returns
to 0 the stream is often at 13 to 15 lines (201 picks had a room of 1 to 3), below 16, so the stop is not set and the 8-line wait never starts. The
stream is then picked again with a room of 1 to 3 lines, cuts the record again, and stays near 16 with small
fetches. Release 1.1's RTL fetched whole records of 7 or 8 lines in that state. The requirement "issues two
prefetches every cycle" is therefore not met by the frozen RTL. A repair is a change of the RTL (for example, a
fetch that is cut at 16 sets the stop itself, so the stream waits for fewer than 8 lines ahead and its next fetch
has a room of 9), with tests and a new layout; none was made here, and the trials below show that this alone is
not enough.

Two trial changes of ``rtl/ipf_lag_est.sv`` were run on a copy of the RTL, with the bench of this commit, and
not kept:

- A fetch that was cut sets the stop at its landing (``stop_new`` also set by the read-again flag): the virus
  run rose to 1.812 prefetches per cycle and the workload run to 1.537, but two cases failed, ``distance``
  (straight line, round 2 from 7 ahead: 43 lines sent against 46) and ``contention`` (stream C from 7 ahead: 34
  against 41), because the flag read at a landing can still be the one of the record before.
- A stream with a record in flight is also runnable while it has at most 7 lines ahead: no change in the virus
  run (1.468), since its streams are rarely that low, and every run passed.
- Both together: 1.841, with the same two failures.

Neither reaches 2, so the repair needs more than the stop decision. The rate at which the virus run's trailers
lower the distance may bound the prefetch rate under an exact 16-line limit; that bound was not worked out.
Whether the virus stimulus or the RTL has to change is open.

Open
----

- ``goals``: ``bench_prefetches_per_cycle`` 1.469 against at least 2; the build is not signed off.
- Standard cells 67,622 against release 1.1's target of 63,000, and standard-cell power 26.698 mW (virus) and
  18.598 mW (workload) at TT against release 1.1's 23.3 and 15.6 mW.
- ``rebuilt`` and ``faults`` were not run on this build, and its views were not committed.
