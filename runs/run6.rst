Run 6: the release run from a clean checkout
============================================

Run 6 is the design of release 1.0 (``release1.rst``). It was built by the Makefile alone (``make gds``, then ``make signoff``) in a fresh clone of the repository, with ``build/`` linked to an empty cache folder, at 8 threads (``NUM_CORES=8``, the Makefile's default) on a 15-core machine with 47 GB.
It runs every level: synthesis, floorplan, placement with scan, clock tree, global and detailed route, final stage, GDS, the ECO stage, the project's own checks, and every sign-off check on the ECO database with ``--record``.

How the run was made
--------------------

- The clone started at commit ``1ef5f2c`` with ``make gds``, which built synthesis, floorplan and placement.
- Its clock tree was stopped once the clock-rule change below was committed (``740eb2f``). ``make gds`` was started again in the same clone after ``git pull``. The stage hashes found synthesis, floorplan and placement unchanged and redid the tree, global route, detailed route, final stage and GDS.
- ``make signoff`` then ran in the same clone at ``0e9ecbb``. It redid nothing before the ECO stage (same stage hashes), ran the ECO stage (new inputs, ``flow/eco.tcl`` and ``scripts/router_markers.tcl``), the project's checks and every sign-off check: **SIGNOFF PASS**, 27 passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable. ``lock`` is not applicable in the clone because the locked copy lies beside the main checkout only; ``signoff run`` in the main checkout compares it (``lock``: 2 of 2 passed).
- ``make signoff`` ran once more at ``0de3f9a``, after the bench gained the checks of ``doc/plan.rst`` (Testbench and mutants). No flow stage and no ECO was redone: SIGNOFF PASS. Against the run at ``0e9ecbb`` on the same database, only bench figures moved: mutants 29 of 30 and 20 of 20 (28 and 17 before), branch coverage 99.4% (99.0%), and the latency run's largest first-prefetch delay 10 cycles (8), because the new burst check of five starts in five cycles ran before the figure was printed.
- The latency run now prints its figure before the burst check, whose starts are contended and still held to 10 cycles by the model (commit ``4adf4fe``). ``make signoff`` ran a third time at ``4adf4fe``, again with no flow stage or ECO redone. That run wrote ``runs/signoff.csv`` and ``runs/activity/``, and its figures are the ones below. Every layout and timing figure was the same in all three sign-off runs.

Every flow stage of run 6 was therefore built from the inputs of commit ``4adf4fe``: the files that the stage hashes cover did not change between ``740eb2f`` and ``4adf4fe``, and those of synthesis, floorplan and placement did not change since ``1ef5f2c``.

Differences from run 5
----------------------

- Synthesis, floorplan and placement are bit for bit those of run 4, on which run 5 was built (the same ``1_2_yosys.v``, ``2_floorplan.odb`` and ``3_place.odb``, by checksum).
- The tree stage reports the same figures as run 5's (41 padding buffers, 6,741 hold buffers, setup +15.09 ps and hold +17.20 ps after repair with estimated wires), and global route adds the same 331 hold buffers. The only new input there is the clock-wire rule below, which acts in the detailed router.
- The detailed route differs: 447,486 um of wire and 756,338 vias, against 447,616 um and 757,177 in run 5. It ended with 0 router markers after 5 passes, in 66 min (run 5: 58 min).
- Before the ECO, the slow corner's setup slack was +6.84 ps (run 5: +9.78 ps) and the fast corner had 12 slew misses (run 5: 10). The thread count was the same (8).

Router markers of the ECO stage
-------------------------------

Run 5's ECO stage ended its detailed route with 264 markers of the router's own count, after the main route of run 5 had ended with none.
223 of them are metal-spacing markers of clock nets on M1 and M2 (184 on M2, 39 on M1), 176 against ``VDD`` or ``VSS`` and 47 against other nets; 122 of the marked nets carry one of the tree builder's 78 non-default rules.
The other 41 (21 end-of-line keep-out, 6 end-of-line spacing, 4 cut spacing, 4 metal spacing on M3 and 6 shorts) lie on signal nets, 34 of them around the ECO's new buffers near (195, 51) um and 5 near (89, 69) um.

Two comparisons found the cause:

- The ECO's wires against the main route's: of 66,852 routed nets, 178 had other wires after the ECO, 76 of them clock nets that the ECO had not changed. The router had ripped up and re-routed clock nets far from the changed ones, for example ``clknet_0_u_regfile.config_clk`` at (57.8, 34.0) um.
- The ECO's routing steps on run 5's unchanged routed database (read, incremental global route, one pass of ``detailed_route`` at 6 threads): the first pass already reported 223 markers. The markers come from reading a routed database back into the router, not from the ECO's edits.

The tree builder's rule doubles the spacing on every routing layer, M1 to M3 included (36 nm for 18 nm). The clock nets are routed on M4 to M7 (``MIN_CLK_ROUTING_LAYER``), so below M4 they only reach cell pins, between the M1 and M2 supply rails.
The main route left these pin pieces with no marker under the same rule. Read back from the routed database, they are judged under the double rule, found too close to the rails, and not repaired: the count stayed at 264 up to the 64th pass.
With the rule's M1, M2 and M3 layers set to the layers' own width and spacing, the same one-pass route on the same unchanged database reported 0 markers, with the wire length unchanged at 447,616 um.

What changed:

- ``flow/cts_post.tcl`` (CLOCK WIRE RULES) keeps double spacing from M4 up and gives M1 to M3 the layer's own width and spacing in every rule of the tree builder (234 layer rules in run 6). The reason is written there.
- ``flow/eco.tcl`` routes only when a net changed, with the main route's settings (64 passes at most, the flow's thread count). It reports the router's markers after the main route and after the ECO route, and stops with an error when the ECO route leaves any marker, after writing ``6_0_eco_failed.odb`` for inspection.
- ``scripts/router_markers.tcl`` counts the markers and fails on a missing report or a line it cannot read. ``make flow-tests`` (in CI) shows it failing on ``tests/cases/router_markers.rpt``, two markers typed in from run 5's ECO report.
- The ECO stage's inputs are hashed like the other stages', so it is redone when ``flow/eco.tcl`` or ``scripts/router_markers.tcl`` changes.

The ECO of run 6
~~~~~~~~~~~~~~~~

::

    Timing before the ECO
    corner    setup WNS    setup TNS   hold WNS  slew misses
    slow           6.84         0.00      18.83            0
    fast         308.87         0.00      11.27           12
    repair_design: 7 slew violations, 13 buffers inserted in 7 nets
    repair_timing -setup: 1 endpoint, 1 instance resized; repair_timing -hold: no violation
    24 nets changed
    Router markers: 0 after the main route, 0 after the ECO route (1 attempt)
    Timing after the ECO (re-extracted)
    slow          11.12         0.00      18.82            0
    fast         308.96         0.00      11.27            0

The ECO route went from 211 markers after its first pass to 0 after its second, in 22 min at 8 threads (28.9 GB at peak). It did not stop at a pin without access point (DRT-1231), which run 5's ECO route did once, while the router was re-routing clock nets in the lag estimator. The stage keeps its handling of that stop (the net's wire is removed and the route runs again).

Scan enable in the shift mode
-----------------------------

``constraints/shift.sdc`` no longer holds ``scan_en`` at 1. It has an input delay of 40% of the shift period (4.0 ns, minimum 0) against each clock, because it reaches the scan flops and clock-gate test enables of both clocks. So its buffer tree to all 7,955 SE pins and the capture cycles between shifts are timed at 100 MHz. ``scan_mode`` stays at 1 by case analysis.
``common.sdc`` bounds every path between the two clocks by 1.176 ns, which a change of ``scan_en`` 4 ns into the cycle cannot meet at the registers of the other clock (-3.79 ns at ``u_reg_rst.stage[1]`` on run 5's ECO database).
In shift mode both clocks and ``scan_en`` come from the tester's cycle, so ``shift.sdc`` takes the setup bounds between the clocks off (``unset_path_exceptions -setup``) and restates them between the registers of the two clocks, where the data crossings are. The hold cuts between the clocks stay.
Cutting only the cross-clock paths of ``scan_en`` with false paths was tried first: sign-off's ``constrained`` check then failed, because a false path removes the bound of a crossing, and ``exceptions`` found that the two false paths matched no path.

Shift-mode slack on the same database (run 5's ECO database) before and after the change, from ``signoff --only slack,sdc,constrained,exceptions``::

                     scan_en held at 1        scan_en free
    setup SS         +348.4 ps                +348.4 ps    core_rst_n -> u_lag_est.victim_key[57]
    setup TT         +566.2 ps                +566.2 ps
    setup FF         +676.6 ps                +676.6 ps
    hold SS/TT/FF    +15.7 / +15.9 / +10.7    +15.7 / +15.9 / +10.7
    exceptions       13                        13 (23,358 endpoints excepted, 23,282 before)

The worst shift paths lie elsewhere, so the mode's figures did not move. The paths from ``scan_en`` alone, from ``scripts/scan_enable_timing.tcl`` on run 6's ECO database with the flow's extraction::

    scan_en reaches 7955 of 7955 SE pins (scan flops and clock-gate test enables)
    SS  setup +5178.1 ps at u_lag_est.g_page[45].u_clkgate.u_icg/SE   hold +45.5 ps at u_lag_est.g_page[2].tag[11]/SE
    TT  setup +5389.0 ps at u_miss_filter.g_group[1].u_clkgate.u_icg/SE hold +42.1 ps
    FF  setup +5485.1 ps at u_miss_filter.g_group[1].u_clkgate.u_icg/SE hold +41.1 ps

Run 6 in shift mode (sign-off): setup +349.7 ps at SS, +561.4 ps at TT, +671.9 ps at FF; hold +16.7 ps at SS, +15.3 ps at TT, +11.3 ps at FF.

Sign-off of run 6
-----------------

``make signoff`` ends with ``signoff run signoff/osimo_ipf.toml -D results=build/flow/results/asap7/osimo_ipf/eco -D final=6_final --record``: **SIGNOFF PASS**::

    slack       setup/func  SS +11.1 ps  u_credit1.fill_ctx[0] -> u_lag_est.g_page[9] clock-gate enable
                            TT +244.9 ps, FF +306.5 ps
                hold/func   SS +16.7 ps, TT +15.3 ps, FF +11.3 ps  u_regfile.insert_drop_q[1] -> u_regfile.stat[193]
                setup/shift SS +349.7 ps, TT +561.4 ps, FF +671.9 ps; hold/shift as func
    electrical  no pin over a limit; worst slew 0.2873 ns at SS, 0.2698 ns at FF (limit 0.32 ns)
    clocks      port skew 14.9 ps at SS (limit 58.8 ps), clock slew 33.8 ps at TT (limit 60 ps)
    ir          drop/VDD 1.34% (9.37 mV), drop/VSS 0.84% (5.87 mV), limit 2.4%, both at u_ctx_a.u_ram (175.6, 109.0 um)
    power       67.46 mW at TT on the virus run, 50.60 mW of it in the macros
    routing     0 opens, 0 shorts, 0 rule violations; drc: 0 markers beyond a stock block's (70,043 in stock rules)
    placement   utilisation 54.8%, 66,316 cells; die 248.4 x 124.2 um = 30,851 um2 (goal at most 30,900)
    goals       2.0 records and 2.0 prefetches per cycle on the virus run, first prefetch after 8 cycles
                (latency and smoke runs), die area 30,851 um2
    bench       12 of 12 runs; coverage 99.8% of lines, 99.4% of branches; mutants 29 of 30 and 20 of 20

The project's own checks in the same ``make signoff``::

    scripts/clock_tree.tcl, routed, extracted
    SS  7829 flops, insertion 257.0 to 286.5 ps, skew 29.4 ps
    TT  7829 flops, insertion 188.6 to 216.0 ps, skew 27.4 ps
    FF  7829 flops, insertion 149.2 to 177.6 ps, skew 28.4 ps
    SLVT share       8,369 of 66,316 cells, 12.6%
    power ratio      virus 24.567 mW over workload 16.447 mW (standard cells, TT, SPEF): 1.494
    scan flush       16 chains, 7,880 flops, lengths 53 to 522, 4 synchroniser first stages outside: pass
    reset X check    496 core_clk and 115 reg_clk cycles: pass
    check tests      clock, scan_input, scan_enable and reset_xcheck each fail on their damaged copies

Skew is 0.6 ps inside the plan's 30 ps at SS, against 0.9 ps in run 5. Routing spread the tree by 7.5 ps, as in run 5 (21.9 ps after the tree).
That margin is the thinnest of the block. It is left as it is in run 6; a wider one needs the tree balanced again with global-routed clock wires, and a new route.

Pictures: ``layout_run6.png`` (routed layout), ``ir/signoff_run3_run6_vdd.png`` and ``ir/signoff_run3_run6_vss.png`` (drop maps at virus load, run 3's sign-off above run 6's on one scale in mV, drawn by ``scripts/ir_maps.sh`` from the sign-offs' voltage files; ``ir/README.rst`` lists every map).

Mutants by seed
---------------

``signoff run signoff/osimo_ipf.toml --only mutants`` with the default seed (0) and seeds 2 and 3, before and after the bench gained the checks listed in ``doc/plan.rst`` (Testbench and mutants), on the frozen RTL::

    seed  before (all, control)          after (all, control)   survivors left
    0     28 of 30, 17 of 20             29 of 30, 20 of 20     #19 (equivalent)
    2     26 of 30, 17 of 20             29 of 30, 19 of 20     #17 (protocol breach only), #98 (equivalent)
    3     21 of 30, 15 of 20 (fails)     29 of 30, 19 of 20     #18, #102 (equivalent)

The runs are ``build/mut_seed0_before`` to ``build/mut_seed3``; each survivor's reasoning is in ``doc/plan.rst``. Seeds 2 and 3 ran before the latency run's figure print was moved (``4adf4fe``), which changes no check; they were not run again. The sign-off run of run 6 (default seed) caught 29 of 30 and 20 of 20.
