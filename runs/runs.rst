Runs
====

Each row is one run of the flow on the full design. Slack is at SS with ideal clocks before the clock tree and propagated clocks after it, from the flow's own estimate of wire parasitics unless marked.
Figures that rest on the SRAMs' typical-only Liberty view are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Cells
     - Std-cell area (um2)
   * - 1
     - 50ce855, FILTER_DEPTH 32
     - detailed placement, trial global route
     - -64.7
     - -9,741
     - not run
     - 0
     - not run
     - 66,115
     - 17,019 with macros
   * - 2
     - 86254a2 (the same netlist as run 3), FILTER_DEPTH 16
     - clock tree, global route (detailed route stopped)
     - +0.62
     - 0
     - +15.97
     - 0
     - not run
     - 69,479 after synthesis
     - not recorded
   * - 3
     - 86254a2, FILTER_DEPTH 16
     - GDS and a whole sign-off run
     - -13.1 (sign-off, func/SS)
     - -285
     - +5.6 (sign-off)
     - 0
     - 0 router markers; 194 deck markers beyond a stock block's
     - 66,778
     - 16,489 with macros

   * - 4
     - 4d8d6c4 (RTL freeze, the same netlist as run 3)
     - global route (detailed route stopped for run 5)
     - +14.6 (after the tree)
     - 0
     - +19.2 (after the tree)
     - 0
     - not run
     - 58,131 placed
     - not recorded
   * - 5
     - 4d8d6c4
     - GDS, ECO stage, whole sign-off runs before and after the ECO
     - +9.8 routed, +12.1 after the ECO (sign-off, func/SS)
     - 0
     - +10.7 (sign-off, func/FF)
     - 0
     - 0 router markers after routing, 264 after the ECO; 0 deck markers beyond a stock block's
     - 66,303 routed, 66,317 after the ECO
     - 16,310 with macros
   * - 6
     - 4d8d6c4, flow of 4adf4fe
     - GDS, ECO stage and a whole sign-off run, from a clean checkout by make
     - +6.8 routed (ECO stage's report), +11.1 after the ECO (sign-off, func/SS)
     - 0
     - +11.3 (sign-off, func/FF)
     - 0
     - 0 router markers after routing and after the ECO; 0 deck markers beyond a stock block's
     - 66,316 after the ECO
     - 16,312 with macros

   * - 7
     - 4d8d6c4, flow of 3543c6c (placement of release 1.0)
     - GDS, ECO stage and a whole sign-off run (``make signoff`` without ``--record``)
     - +5.6 routed, +7.9 after the ECO (sign-off, func/SS)
     - 0
     - +3.2 (sign-off, func/FF); sign-off failed equiv, rtl and gatesim (runs/run7.rst)
     - 0
     - 0 router markers after routing and after the ECO
     - 60,876 after the ECO
     - 15,916 with macros (8,426 without)
   * - 9
     - 4d8d6c4, flow of 3b5a606, from a fresh clone (first build of release 1.1)
     - GDS, ECO stage and sign-off without ``rebuilt`` and ``faults``
     - +2.97 before the ECO (ECO view), -10.7 after it (sign-off, func/SS); sign-off failed slack (runs/run9.rst)
     - -70.5 (sign-off, func/SS)
     - -3.4 (sign-off, func/FF)
     - 0
     - 0 router markers after routing and after the ECO
     - 60,249 after the ECO
     - 15,875 with macros (8,384 without)
   * - 1.1
     - 4d8d6c4, flow of aa4a17e, release commit cc81c40, from a fresh clone (release 1.1)
     - GDS, two ECO rounds, sign-off with ``--record`` (28 passed; ``rebuilt`` and ``faults`` left out), then ``--release``, whose verdict was not kept
     - +3.09 before the ECO (ECO view), +19.9 after it (sign-off, func/SS)
     - 0
     - +2.6 (sign-off, func/FF)
     - 0
     - 0 router markers after routing and after both ECO rounds
     - 60,251 after the ECO
     - 15,875 with macros (8,385 without)
   * - 10
     - a3f2fc0 (repaired RTL), flow of release 1.1, from a fresh clone (first build of release 1.2)
     - Detailed route, clock trim and Vt recovery; ECO round 1 stopped on 175 router markers (runs/run10.rst)
     - +11.69 at global route, -4.62 routed (flow view), -7.45 before the ECO (ECO view)
     - -22.71 routed (flow view)
     - +3.54 before the ECO (ECO view, FF)
     - 0 at global route
     - 0 router markers after the main route; 175 after ECO round 1, and 175 again after removing the wires of the nets they name
     - 67,617 before the ECO
     - 16,917 with macros (9,278 without)
   * - 1.2
     - a3f2fc0, flow of 2c30f8f, run 10's clone continued from the clock trim (release 1.2 build)
     - GDS, two ECO rounds (round 1 with a whole-block route), sign-off with ``--record`` (SIGNOFF FAIL: 26 passed, ``goals`` failed on prefetches per cycle under the virus, 1.469 against 2; runs/release1_2.rst)
     - -3.03 after ECO round 1 (ECO view), +10.1 after round 2 (sign-off, func/SS)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0 router markers after the main route and after both ECO rounds
     - 67,622 after the ECO
     - 16,769 with macros (9,278 without)
   * - 1.3
     - 7b1b5f9 (frozen RTL), from a fresh clone (release 1.3); release run at 1b9fd4c
     - GDS, two ECO rounds, project checks and views, sign-off with ``--record`` (SIGNOFF PARTIAL: 27 passed, none failed; rebuilt and faults not run), then ``make release`` at 1b9fd4c with no flow stage redone (SIGNOFF PASS: 30 passed; runs/release1_3.rst)
     - +15.25 at global route, +5.35 routed (flow view), -6.36 after ECO round 1, +12.0 after round 2 (sign-off, func/SS)
     - 0
     - +3.6 (sign-off, FF)
     - 0
     - 0 router markers after the main route and after both ECO rounds
     - 63,914 after the ECO
     - 16,280 with macros (8,790 without)
   * - 1.4
     - 44daa80 (frozen RTL), flow of 296ade2, from a fresh clone (release 1.4); release run at 74c1b51
     - GDS, three ECO rounds, project checks and views, sign-off with ``--record`` (SIGNOFF PARTIAL: 27 passed, none failed; rebuilt and faults not run), then ``make release`` at 74c1b51 with no flow stage redone (SIGNOFF PASS: 30 passed; runs/release1_4.rst)
     - +13.17 at global route, +2.82 routed (flow view), -23.78 after ECO round 1, +9.15 after rounds 2 and 3 (flow view); +9.2 (sign-off, func/SS)
     - 0
     - +5.7 (sign-off, FF)
     - 0
     - 0 router markers after the main route and after each ECO round
     - 60,961 after the ECO (61,064 after synthesis)
     - 16,017 with macros (8,526 without)
   * - 1.5
     - c7f1cb1 (frozen RTL), flow of 02341ba, from a fresh clone (release 1.5; a first build of e48f095 stopped in detailed route); release run at 232e3b5
     - GDS, three ECO rounds (round 3 again with hold buffers), project checks and views, sign-off with ``--record`` (SIGNOFF PARTIAL: 27 passed, none failed; rebuilt and faults not run), then ``make release`` at 232e3b5 with no flow stage redone (SIGNOFF PASS: 30 passed; runs/release1_5.rst)
     - +15.7 at global route, -8.8 routed (flow view), +3.89 after ECO round 1, +12.02 after rounds 2 and 3 (flow view); +12.0 (sign-off, func/SS)
     - 0
     - -3.13 after round 2 and the first round 3 (flow view, FF), +3.27 after round 3 with hold buffers; +3.3 (sign-off, FF)
     - 0
     - 0 router markers after the main route and after each ECO round
     - 62,015 after the ECO (61,627 after synthesis)
     - 16,123 with macros (8,633 without)
   * - 1.6 build
     - 3e89af8 (RTL frozen for release 1.6), flow of 02341ba, from a fresh clone
     - main route and ECO rounds 1 and 2; round 3 stopped with FLW-0093 on net12403 (122 loads on the strongest buffer); no record or release run (runs/release1_6.rst)
     - +14.7 at global route, -12.2 routed (flow view), -13.17 after ECO round 1, +9.61 after round 2 (flow view, SS)
     - 0
     - -1.53 after round 1, +3.55 after round 2 (flow view, FF)
     - 0
     - 0 router markers after the main route and after rounds 1 and 2
     - not measured after the ECO (61,529 after synthesis)
     - not measured

Records: ``run1.rst`` (size and the first long path), ``run2.rst`` (flow constraints and hold repair), ``run3.rst`` (the first full pass), ``run4.rst`` (runs 4 and 5: the power grid and the balanced tree), ``run6.rst`` (run 6: the release run from a clean checkout), ``release1.rst`` (release 1.0: run 6 rebuilt by ``make release`` at ``d50f24e`` and held to the release bars), ``run7.rst`` (run 7: hold buffers by path, scan chains by leaf, the clock trim, and the figures of release 1.1's targets), ``run9.rst`` (run 9: the first build of release 1.1 from a fresh clone, its sign-off failure on slack after the ECO, the second ECO round, and the attempts at the power targets, among them the clock-gate trial), ``release1_1.rst`` (release 1.1: the Vt recovery, the release build, its record run, and the before-and-after table against release 1.0; not signed off under ``--release``). ``run10.rst`` (run 10: the first build of the repaired RTL, stopped in ECO round 1 by router markers, and the cause), ``release1_2.rst`` (the release 1.2 build: run 10 continued with the whole-block route in ECO round 1, its record run and the throughput miss under the virus load; not signed off), ``release1_3.rst`` (release 1.3: the build of the RTL ``7b1b5f9``, its record run, and its release run at ``1b9fd4c``, signed off), ``release1_4.rst`` (release 1.4: the build of the RTL ``44daa80``, ECO round 3, its record run, and its release run at ``74c1b51``, signed off), ``release1_5.rst`` (release 1.5: the build of the RTL ``c7f1cb1``, the first build with a gate per context and its deeper clock tree, the build with a gate per thread, the hold buffers of ECO round 3, its record run, and its release run at ``232e3b5``; signed off; the design of record), ``release1_6.rst`` (the release 1.6 build of the RTL ``3e89af8``: main route and ECO rounds 1 and 2; round 3 stopped on a net that its strongest driver cannot repair; not signed off).
