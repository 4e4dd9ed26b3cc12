Run 10: first build of the repaired RTL
=======================================

Run 10 is the first layout of the RTL frozen at ``a3f2fc0`` (``doc/plan.rst``, section RTL freeze), with the
flow of release 1.1. It stopped in ECO round 1 with 175 router markers, so it has no ECO database and no
sign-off here. The ECO route was changed at ``b2335ab``, ``71651a5`` and ``2c30f8f`` (sections Change made and Cause
and second change), and the build went on from the clock trim's database to the release 1.2 build
(``runs/release1_2.rst``).

How it was made
---------------

- A fresh clone of commit ``a3f2fc0`` with ``build/`` linked to an empty cache folder, on a 15-core machine
  with 47 GB, started as ``make release NUM_CORES=8 SIGNOFF=true``: the whole flow, the project's checks and the
  views, with the final ``signoff run`` replaced by ``true``, so that the views and the sign-off record can be
  committed before ``signoff run --release``.
- Stage times on the build machine's clock: synthesis 16:04 to 16:08, floorplan 16:09, placement with scan to
  16:28, the tree 16:35, global route 16:45, detailed route 17:54 (63 min), final report 18:00, clock trim and Vt
  recovery 18:18, ECO round 1 stopped at 19:03. From the start to the stop: 10,511 s.
- Bench, coverage and mutants ran on the same RTL in run ``build/signoff_cm`` (``doc/plan.rst``, Tests of the
  RTL repairs).

Stages
------

- Synthesis: 68,162 cells in Yosys's count, 15,769.4 um2 with the macros.
- Tree stage: 888 hold buffers; after the tree's repair, setup +16.49 ps and hold +6.63 ps with placement
  parasitics. 16 chains restitched by leaf clock net (3,842 leaf changes before, 859 after).
- Global route: 312 hold buffers; setup +11.69 ps; no overflow; 67,786 nets, 613,839 um.
- Detailed route: 0 router markers, 493,035 um of wire and 805,218 vias (release 1.1: 436,458 um, 719,881 vias).
  The flow's final report read setup -4.62 ps (TNS -22.71 ps) at SS; design area 16,917 um2, 56%.
- Cells of the routed database (``scripts/cell_classes.tcl``): logic 52,770, flops 8,711, clock tree 885, hold
  1,200, repair 4,051; 67,617 cells and 9,278.2 um2 in all (release 1.1 after its ECO: 60,251 cells,
  8,384.7 um2; 47,256 logic and 7,884 flops).
- Clock trim: 24 clock buffers resized in five rounds; flops at 264.3 to 286.1 ps at SS, 21.9 ps apart.
- Vt recovery: 650 SLVT cells with at least 300 ps of setup slack take their LVT twin; setup -7.45 ps at SS and
  hold +3.54 ps at FF in that run's view.
- ECO round 1: 8 buffers in 6 nets for slew and 3 Vt swaps for setup; 70 nets changed, 40 of them with wires,
  which were removed. The first route attempt stopped on a pin without an access point (DRT-1231, the scan
  enable pin of ``u_lag_est.again_skip[120]``), so the wire of that pin's net was removed too; the second attempt
  ended with 175 router markers: 105 shorts, 50 end-of-line keep-outs, 7 metal spacings, 6 cut spacings, 6
  end-of-line spacings and 1 cut short. Most lie along the core's lower edge, on M6 between a round-1 buffer net
  and a net beside it, and the rest on nets next to the new buffers. The ECO stops on any marker, as it should.

Change made
-----------

``flow/eco.tcl`` now removes the wires of every signal net that a marker names and routes again, three times at
most, before it judges the markers (``FLW-0083``, commit ``b2335ab``). ECO round 1 was run again with it in the
same clone from the trim's database. It made the same changes and ended its route with the same 175 markers.
Retry 1 removed the wires of the 102 signal nets that the markers name; the router's first pass left 1,112
markers and its later passes came back to the same 175. The run was stopped during retry 2, since the markers
do not depend on the wires being removed. The cause is not yet found: the repeated shorts on M6 along the core's
lower edge, between the round's buffer net ``net11392`` and ``_008632_``, point at the new buffers' places or pins
rather than at the wires.

Cause and second change
-----------------------

The failed database and the marker report were read net by net (``6_0_eco1_failed.odb`` written out as DEF).

- The 8 buffers of round 1 were wire buffers of ``repair_design``: 4 slew and 2 capacitance cases that met their
  limits but not the 10% margin, on the register request synchroniser's output and on a scan enable tree.
  Three of them (``wire11061``, ``wire11062``, ``wire11395``) went to the core's bottom row, and the new nets
  between them (``_008632_``, ``net11060``, ``net11392``) each took M6 from x = 45 to 146 um in the bottom routing
  row, below the first M6 supply strap at y = 1.59 um; ``net11392`` left the core on M6 and M7 at y = 1.04 um.
  Those nets account for the 39 markers below y = 2 um; other markers lay on the new nets of the scan enable
  tree's buffers (``net11386`` to ``net11391``).
- Commit ``71651a5``: the ECO's ``repair_design`` runs without margins, since the unchanged nets are timed from
  the extraction that sign-off reads, and the marker retry stops at the first retry that does not reduce the
  markers. ECO round 1 run again from the trim's database inserted no buffer (0 slew and 0 capacitance misses),
  changed 56 nets and ended its route with 85 markers, most of them at the places of run 10's markers that were
  not on the new buffer nets. They lie on the clock nets that the trim's 24 resized buffers drive (``clknet_1_0_0_core_clk``,
  ``clknet_3_2_0_core_clk_regs``, ``clknet_5_15_0_core_clk_regs`` and others) and on nets beside them, mostly
  in short overlaps of 20 to 100 nm spaced about 4 um apart along one track (7 global routing cells of 0.57 um).
  The count stayed at 85 through the router's later passes. The retry that reroutes the 68 nets they name was
  stopped before it ended, for the change below.
- Commit ``2c30f8f``: ECO round 1 routes the whole block again. After its repairs it removes every signal and
  clock wire, runs pin access and a global route with the main route's settings and no overflow allowed, and
  routes in detail from that. The main route of the same placement had ended with 0 markers. Round 2 stays
  incremental and falls back to the whole-block route if its retries leave markers.

Open
----

- The standard cells grew by 7,366 against release 1.1 (60,251 to 67,617 before the ECO), over release 1.1's
  target of 63,000. The repairs' per-context state (the room, the read-again flag and skip count, the record-end
  count and the read-again bit of each reservation: 768 flops in the lag estimator, and about 45 more in the
  replay step and the lanes) and its selection and update logic account for the growth (827 flops, 5,514 logic
  cells); the limit of the specification, 100,000 cells, is met. Power grows with them.
- With ``2c30f8f`` the build went on in the same clone from the trim's database: ECO round 1's whole-block route
  and round 2's incremental route both ended with 0 markers. The result, its record run and its failure on the
  virus run's prefetches per cycle are in ``runs/release1_2.rst``.
