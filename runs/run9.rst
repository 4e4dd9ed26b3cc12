Run 9: first build of release 1.1
=================================

Run 9 is the first build of release 1.1 from a fresh clone: release 1.0's RTL, synthesis, floorplan and placement,
with the changed clock tree stage, hold repair and ECO stage. Its sign-off failed on slack (setup -10.7 ps at
func/SS, hold -3.4 ps at FF) and passed every other check that it ran, so release 1.1 is not made by it. The
design of record stays release 1.0.

.. image:: layout_run9.png
   :alt: Routed layout of run 9's ECO database: cell and macro outlines, pins and the M8 and M9 supply straps

How it was made
---------------

- A fresh clone of commit ``3b5a606``, beside the main checkout, with ``build/`` linked to an empty cache folder,
  on a 15-core machine with 47 GB, started as ``make release NUM_CORES=8``.
- Synthesis, floorplan, placement with scan, clock tree, route, final stage, GDS, the clock trim and the ECO
  stage, the project's checks (clock tree, reset X check on both netlists, scan flush, check tests, SLVT share,
  power ratio, power at each corner) and the hand-off views took 8,097 s (2 h 15 min). The detailed route took
  50 min.
- The ``make release`` sign-off run was stopped at its first checks, because the committed views and
  ``runs/signoff.csv`` are release 1.0's and the ``rebuilt`` and ``record`` checks must fail against them
  (``rebuilt`` had already failed 0 of 8). In its place, ``signoff run signoff/osimo_ipf.toml -j 8 -D
  results=build/flow/results/asap7/osimo_ipf/eco -D final=6_final --record --only`` with every check but
  ``rebuilt`` and ``faults`` ran in 939 s, so that a passing run would have renewed the record for the release
  run. It failed on ``slack``; its ``runs/signoff.csv`` and the views of run 9 are not committed.
- Synthesis, floorplan and placement gave release 1.0's databases byte for byte (``1_synth.odb``,
  ``2_floorplan.odb`` and ``3_place.odb`` have the SHA-256 of release 1.0's build).

Changes against release 1.0
---------------------------

Each change is in the flow, with its reason written beside the setting or step.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Reason (measurement)
   * - Scan chains stitched again by leaf clock net once the tree is built, before timing repair; only the scan
       output buffer's input moves; buffers left without a load are removed; a guard stops the stage when any
       functional input pin changes its source (``FLW-0066``)
     - ``flow/scan_restitch.tcl``, ``flow/netlist_guard.tcl``, called by ``flow/cts_post.tcl``
     - 5,269 of release 1.0's 7,072 hold buffers sat on shift paths that launched and captured under different
       leaf buffers (``runs/hold_split/release1.rst``). Leaf changes in the 16 chains: 3,435 before, 750 after.
   * - Hold repair margin 10 ps (was 20 ps) past the 8 ps hold uncertainty
     - ``flow/config.mk``, ``HOLD_SLACK_MARGIN``
     - Extracted less estimated hold slack on release 1.0's 6,640 repaired endpoints at FF: 1st percentile
       -10.7 ps.
   * - ECO hold margin 3 ps
     - ``flow/eco.tcl``
     - The ECO times the unchanged nets from the extraction that sign-off reads.
   * - Clock trim on the routed extraction, in a run of its own ahead of the ECO
     - ``flow/eco_clock_trim.tcl``
     - Routing spread release 1.0's skew at SS from 21.9 to 29.4 ps.
   * - SRAM clock pins one buffer stage above the leaf buffers (was: on the leaf net)
     - ``flow/cts_post.tcl``, section SRAM clock pins
     - The macro clock arrived about 76 ps after the flops at FF; 1,379 hold buffers sat on macro inputs. At the
       tree stage of the trial ``exp_sram``: 928 hold buffers against 1,335, setup after global route +15.2 ps
       against +15.0 ps.
   * - Clock gates ``ICGx1`` in LVT (the wrapper names RVT)
     - ``flow/cts_post.tcl``, section Gate flavour
     - Enable setup time at SS 41 to 54 ps in LVT, 57 to 67 ps in RVT; run 7's two worst functional paths at SS
       ended on such an enable (+7.9 and +11.4 ps).

Stages
------

- Tree stage: 68 ``ICGx1_ASAP7_75t_R`` gates took the LVT flavour (``FLW-0045``); 60 padding buffers; the guard
  passed (``FLW-0067``, 15 buffers left without a load removed); 793 hold buffers; setup +14.66 ps and hold
  +9.96 ps with placement parasitics.
- Global route: 188 hold buffers, 32 setup repairs; setup +15.36 ps, hold +10.03 ps.
- Detailed route: 0 router markers, 436,458 um of wire and 719,881 vias.
- Clock trim: 12 clock buffers resized in three rounds, flops at 263.5 to 283.8 ps at SS (20.2 ps) on the routed
  extraction before the ECO.
- ECO: 14 buffers and 1 resize for 8 slew misses, 1 Vt swap and 1 pin swap for setup, no hold buffer. Its own
  view went from setup +2.97 ps and hold (FF) +3.26 ps before the repair to +17.13 ps setup after it; on its own
  extraction after routing it read setup -10.75 ps at SS and hold -3.41 ps at FF, as sign-off did.

Results
-------

Figures of run 9 beside release 1.0's (commit ``d50f24e``), from the same scripts on each build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 9
     - Target of release 1.1
   * - Hold buffers (``hold<N>``)
     - 7,072 (6,741 after the tree, 331 at global route)
     - 981 (793 after the tree, 188 at global route, 0 in the ECO)
     - at most 3,500: met
   * - Standard cells after the ECO (``scripts/cell_classes.tcl``)
     - 66,316
     - 60,249
     - at most 63,000: met
   * - Cells by class: logic, flops, clock tree, hold, repair (of which the ECO's)
     - 47,255, 7,884, 810, 7,072, 3,295 (13)
     - 47,256, 7,884, 829, 981, 3,299 (14)
     -
   * - Standard-cell area
     - 8,821.2 um2
     - 8,384.2 um2
     -
   * - Clock skew, core registers, routed and extracted (``make clock-tree``)
     - SS 29.4, TT 27.4, FF 28.4 ps
     - SS 24.1, TT 24.4, FF 26.1 ps
     - at most 25 ps at SS and 30 ps at TT and FF: met
   * - Insertion delay at SS, earliest to latest flop
     - 257.0 to 286.5 ps
     - 263.6 to 287.7 ps
     - at most 300 ps: met
   * - Standard-cell power at TT with SPEF, virus (internal, switching, leakage)
     - 24.567 mW (14.573, 9.875, 0.119)
     - 24.080 mW (14.303, 9.658, 0.118), -2.0%
     - at most 23.3 mW: missed
   * - Standard-cell power at TT with SPEF, workload (internal, switching, leakage)
     - 16.447 mW (10.796, 5.523, 0.128)
     - 16.452 mW (10.818, 5.507, 0.127), +0.03%
     - at most 15.6 mW: missed
   * - Virus-to-workload ratio
     - 1.494
     - 1.464
     - at least 1.3: met
   * - Power at SS, TT, FF, virus (standard cells and macros' Liberty, ``make power-corners``)
     - 54.27, 58.17, 65.50 mW
     - 53.88, 57.68, 64.88 mW
     -
   * - SLVT cells (``scripts/slvt_share.tcl``)
     - 8,369 of 66,316, 12.6%
     - 8,316 of 60,249, 13.8%
     - unchanged or better: fewer SLVT cells, higher share
   * - Setup slack, func at SS, TT, FF (``signoff`` slack)
     - +11.1 ps at SS
     - -10.7 ps at SS (9 endpoints miss), +270.1 ps at TT, +401.6 ps at FF
     - at least +10 ps at SS: missed, and sign-off fails
   * - Setup slack, shift at SS
     - not recorded here
     - +340.6 ps
     -
   * - Hold slack at SS, TT, FF
     - +11.3 ps at FF
     - +11.9, +6.5, -3.4 ps (1 endpoint misses at FF)
     - at least 0: missed at FF, and sign-off fails
   * - Static IR drop at virus power
     - VDD 1.34%, VSS 0.84%
     - VDD 1.338% (9.37 mV), VSS 0.839% (5.87 mV)
     - at most 2.4%: met
   * - Router markers after the main route and the ECO
     - 0 and 0
     - 0 and 0
     - 0: met
   * - Routed wire and vias (main route)
     - 447,486 um, 756,338
     - 436,458 um, 719,881
     -
   * - Scan flush, 16 chains; reset four-state check
     - pass; pass on the synthesis netlist
     - pass (7,880 flops, lengths 53 to 522); pass on the synthesis and the ECO netlist
     - pass: met
   * - Function: ``equiv``, ``rtl``, ``gatesim`` (with ``final/test=mbist``, 12 of 12 macros)
     - pass
     - pass (6 of 6, 6 of 6, 24 of 24)
     - as release 1.0: met
   * - Time to the views at 8 threads
     - 7,720 s to the ECO's GDS
     - 8,097 s to the views, checks included
     -

Sign-off
--------

``signoff run ... --record --only`` (every check but ``rebuilt`` and ``faults``) on run 9's ECO database:
**SIGNOFF FAIL**, 27 passed; failed ``slack``; ``frozen``, ``antenna``, ``levels`` not applicable; ``record``
wrote its figures instead of comparing them. The check lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  crossings    10 of 10 items passed, 138 s
    PASS  parasitics   3 of 3 items passed, 143 s
    PASS  electrical   13 of 13 items passed, 144 s
    FAIL  slack        33 of 36 items passed, 145 s
            fail setup/func/SS: -0.010748 ns (at least 0), u_intake0.rec_line[34]$_DFF_P_/QN to u_miss_filter.entry_line[60]$_DFFE_PP_/D; 9 of 16735 endpoints miss, by 0.07051 ns in all
            fail hold/func/FF: -0.003409 ns (at least 0), u_lag_est.last_word[29]$_DFF_P_/QN to u_lag_est.queue[1][16]$_DFF_P_/SI; 1 of 16731 endpoints miss, by 0.003409 ns in all
            fail hold/shift/FF: -0.003409 ns (at least 0), u_lag_est.last_word[29]$_DFF_P_/QN to u_lag_est.queue[1][16]$_DFF_P_/SI; 1 of 24686 endpoints miss, by 0.003409 ns in all
    PASS  corners      11 of 11 items passed, 145 s
    PASS  lvs          7 of 7 items passed, 193 s
    PASS  macros       11 of 11 items passed, 267 s
    PASS  exceptions   3 of 3 items passed, 427 s
    PASS  clocks       16 of 16 items passed, 427 s
    PASS  constrained  19 of 19 items passed, 427 s
    PASS  sdc          23 of 23 items passed, 428 s
    PASS  bench        16 of 16 items passed, 619 s
    PASS  coverage     3 of 3 items passed, 672 s
    PASS  power        4 of 4 items passed, 718 s
    PASS  routing      5 of 5 items passed, 781 s
    PASS  ir           2 of 2 items passed, 848 s
    PASS  gatesim      24 of 24 items passed, 856 s
    PASS  rtl          6 of 6 items passed, 875 s
    PASS  drc          3 of 3 items passed, 906 s
    PASS  mutants      2 of 2 items passed, 933 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       33 figures were written to runs/signoff.csv, not compared

The worst setup path at SS (sign-off's ``timing/func/SS/setup.rpt``): launch clock at the flop 302.1 ps,
data 1,086.4 ps, capture clock 254.9 ps through the gate ``u_miss_filter.g_group[0]`` (``ICGx6p67DC``), 35 ps
uncertainty, 18.1 ps setup time. Two wires set it: ``place7993`` (``BUFx6f``, 20 loads, 39.2 fF) feeds the
first gate with 132.9 ps, and ``place5491`` (``BUFx10``, 81 loads, 67.6 fF) feeds ``_092226_`` with 202.0 ps.
In run 7 the path from the same launch flop to ``u_miss_filter.entry_line[71]`` had +13.0 ps.

Cause: the ECO times each net that it changes from its global route. On run 9 its setup repair started from
+2.97 ps at ``u_miss_filter.entry_line[50]``; one pin swap moved the worst endpoint to a macro pin at +7.14 ps,
and one Vt swap took it to +17.13 ps, all in its own view. After the detailed route of the changed nets, its own
extraction read -10.75 ps at ``u_miss_filter.entry_line[60]``. The hold miss at FF,
a scan shift path, moved by 6.7 ps the same way (+3.26 ps before the ECO, -3.41 ps after it).

Fix in the flow: a second ECO round
-----------------------------------

``flow/eco.tcl`` now runs twice (``flow/eco.mk``): round 1 as before, from the routed stage with the clock
trim, writing ``6_0_eco1``; round 2 from round 1's database and its extraction, writing ``6_1_fill``, the
database that the final stage reads. Round 2 sees every net that round 1 changed as extracted, and only its own
few changes as global routes.

Test of round 2 on run 9, with the flow of this commit: round 1's result (run 9's ECO database, its SPEF and
router report) was copied in as ``6_0_eco1`` and round 2 run alone at 8 threads (36 min, 22 of them in the
detailed route), then the final stage.

- Before round 2, on round 1's extraction: setup -10.75 ps at SS, hold -3.41 ps at FF, as sign-off read.
- Round 2 buffered one net for slew (its 10% margin), found no setup miss in its view after that, and put one
  hold buffer on the scan shift endpoint ``u_lag_est.queue[1][16]``. 4 nets changed; 0 router markers after its
  route.
- After round 2, on its own extraction: setup +19.85 ps at SS, hold +3.24 ps at FF.
- ``signoff run ... --only slack,electrical,routing,parasitics,clocks,corners`` on that database: all 6 pass
  (``SIGNOFF PARTIAL``, the other checks not run). Setup at func/SS +19.9 ps (``u_regfile.leader1_en`` to
  ``u_hist_b5.u_ram/addr_in[7]``), at TT +305.9 ps, at FF +401.6 ps; hold at SS, TT and FF +11.9, +6.8 and
  +2.6 ps (``miss1_tid[2]`` to ``u_intake1.rec_tid[2]``); shift setup at SS +340.6 ps.
- Not run on it: the function checks, DRC, LVS, IR, power and the project's own checks. A full build with both
  rounds, from a fresh clone, is the next release run.

Attempts at the missed targets
------------------------------

Standard-cell power (at most 23.3 mW virus and 15.6 mW workload, 5% below release 1.0):

1. Fewer hold buffers (run 7): all 7,072 of release 1.0's hold buffers drew 1.087 mW of the virus's 24.567 mW,
   less than the 1.27 mW asked. Run 7 left 1,620 (0.608 mW).
2. SRAM clock one stage up and LVT clock gates (run 9): 981 hold buffers; virus 24.080 mW (-2.0%), workload
   16.452 mW (+0.03%). The workload's flops (7.014 mW) and clock tree (5.669 mW) are 77% of its power.
3. RVT flops and tree buffers, measured on run 9's routed database with its SPEF and activity
   (``scripts/power_classes.tcl``, run with the settings of ``make power-classes``; masters swapped in the timer
   only): virus 23.873 mW
   with RVT flops and 23.765 mW with RVT flops and ``BUFx12f`` tree buffers (-3.3% from release 1.0); workload
   16.294 and 16.190 mW (-1.6%). It misses both targets and would slow every flop's clock to output and the
   tree, so it was not taken into the flow.
4. Clock gates from synthesis (trial ``exp_cg``, to global route only, not routed): Yosys ``clockgate`` ahead of
   ``dfflibmap`` gives each group of at least 8 flops with one load enable an ``ICGx1_ASAP7_75t_L``
   (``flow/trials/clock_gates/``: the synthesis wrapper, its two settings, and the step that ties the new gates'
   ``SE`` to ``scan_en``). 60 gates; 58,601 cells after synthesis against 61,094; flops behind a gate 3,984
   against 3,576. With placement parasitics on the global-route databases, each with its own netlist's activity
   from the same bench windows (``scripts/power_activity.sh``, ``scripts/power_ratio.tcl``): virus 22.009 mW
   against 23.017 mW for run 9's flow (-4.4%), workload 14.196 mW against 15.492 mW (-8.4%), ratio 1.550; the
   bench passed on both netlists. Scaled to run 9's routed figures that is about 23.0 mW and 15.1 mW, within both
   targets. But the tree stage ended with the flops at 276.1 to 341.8 ps at SS, past the 300 ps insertion limit
   and with 66 ps of skew, and hold repair then needed 1,420 buffers after the tree and 396 at global route
   (1,816); setup after global route was +21.5 ps. It is not taken until the tree meets its limits with the new
   gates.

Power by register class on run 9 (``scripts/power_classes.tcl``), virus and workload at TT with SPEF:

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - Virus (mW)
     - Workload (mW)
   * - Behind a clock gate
     - 3,576
     - 2.475
     - 2.074
   * - Ungated, with a load enable from synthesis (``$_DFFE_``, ``$_SDFFE_``, ``$_SDFFCE_``)
     - 1,677
     - 1.801
     - 1.781
   * - Ungated, without an enable
     - 2,631
     - 4.365
     - 3.158

The 1,677 ungated flops with an enable draw 1.07 uW each in both runs, almost all of it internal power at their
clock pins, while their data rarely changes (0.020 mW of switching at the virus). They and the tree buffers that
clock them are what attempt 4 gates.

Setup at SS (at least +10 ps):

1. Run 7: +7.9 ps, on the enable of the RVT clock gate ``u_lag_est.g_page[8]``.
2. Run 9: the gates in LVT took those enables off the worst paths, but the ECO's changes left -10.7 ps on
   ``u_miss_filter.entry_line``.
3. The second ECO round, tested on run 9's database: +19.9 ps at func/SS in sign-off's ``slack`` check.

Open after run 9
----------------

- Release 1.1 is not made; the design of record stays release 1.0.
- The second ECO round is tested on run 9's round-1 database only (setup +19.9 ps, hold +2.6 ps at FF in
  sign-off); a full build with it, then the release run, are next.
- Standard-cell power misses its targets in every routed attempt; the clock-gate trial meets them in estimate
  but not the tree's limits.
- Skew at SS is 24.1 ps, 0.9 ps inside release 1.1's 25 ps.
