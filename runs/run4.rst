Runs 4 and 5: power grid and clock tree
=======================================

RTL at the freeze (commit ``4d8d6c4``, the same netlist as run 3: 61,106 cells after synthesis), ORFS with the project's hooks, 8 threads.
Run 4 (``build/flow/run4``) brought the new power grid, the scan-port buffers and the repair margins through global route.
Run 5 (``build/flow/run5``) starts from run 4's placement with the balanced clock tree, and is the one routed.

Power grid
----------

Run 3 joined M5 to the M8 mesh through M6 and M7 pads at each crossing. The pads were as tall as the 1.6 um M8 straps, which broke the deck's 640 nm limit on M6 (M6.W.2, 181 markers), and the M7 pads missed the V7 enclosure (V7.M7.EN.1, 13 markers).
The current from the macros also had to leave through the 0.288 um M6 straps, and the mesh fed each 16 um bump pad at one M9 strap.
Grids were compared on run 3's routed database, with the grid redrawn and OpenROAD's ``analyze_power_grid`` fed at the instance powers and bump points of run 3's sign-off run.
These are trials on a database whose signal wires were not redrawn, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - Run 3: M5 to M8 pads, mesh 1.6 um every 10 um per rail
     - 8.99%
     - 11.36%
   * - M7 straps 0.544 um every 10.8 um, joined to M6 and M8
     - 2.94%
     - 2.03%
   * - The same, mesh 2.0 um every 10 um
     - 2.57%
     - 1.78%
   * - M7 straps, mesh 1.6 um every 5 um
     - 1.66%
     - 1.09%
   * - M7 straps, mesh 1.8 um every 5 um
     - 1.56%
     - 1.05%
   * - The same, with M5 every 1.08 um over the context macros (chosen)
     - 1.36%
     - 0.85%
   * - The same, with M7 every 5.4 um and M5 every 1.08 um over all macros
     - 1.29%
     - 0.78%

The mesh pitch gave the most, because each bump pad now lands on three or four straps of its rail and the mesh conducts twice as well.
The last row was not taken, since it doubles the M7 straps for 0.07% more.
The chosen grid takes 10% of the M7 tracks. Global route of run 4 used 1.0% of M7, against 1.0% in run 3.

Placement and the first tree (run 4)
------------------------------------

- Detailed placement: 58,131 cells, 52% utilisation, SLVT 14.0% of cells. 31 scan ports got a buffer of their own after stitching.
- ``signoff run --early`` on ``3_place.odb``: lock, placement, exceptions, constrained and sdc pass.
- Clock tree with run 3's hooks: setup +14.6 ps and hold +19.2 ps after repair (estimated wires), 5,394 hold buffers; ``scripts/clock_tree.tcl`` at SS: skew 63.2 ps, insertion 344.7 ps.
- Global route: no overflow. Run 4 stopped in detailed route once the balanced tree was ready.

Clock tree (run 5)
------------------

The tree builder's delay buffers, timed before the clock nets had parasitics, put the ungated flops about 30 ps behind the gated ones.
``flow/cts_post.tcl`` now removes the delay buffers with a single load, sizes up the gates of groups over 100 flops, bypasses the buffer behind a gate that is still late, and pads early subtrees with ``BUFx12f`` (41 buffers in run 5).
``CTS_ARGS`` splits the sinks evenly at every level of the tree.

::

    scripts/clock_tree.tcl on 4_cts.odb
                   run 4 (old hooks)              run 5
    SS  skew       63.2 ps                        21.9 ps
        insertion  344.7 ps                       276.1 to 298.0 ps
    TT  skew                                      21.6 ps, insertion 200.2 to 221.7 ps
    FF  skew                                      22.3 ps, insertion 158.2 to 180.5 ps
    after repair   setup +14.6 ps, hold +19.2 ps  setup +15.1 ps, hold +17.2 ps
    hold buffers   5,394                          6,741

Global route of run 5: no overflow, 331 more hold buffers in its repair.

Detailed route and final stage (run 5)
--------------------------------------

The router's violations fell from 3,272 after the second pass to 119 after the fourth and to 0 in the end, in 58 min at 8 threads (28.3 GB). The antenna checker found no violation.
Wire length is 447,616 um, 2,906 um of it on M7, with 757,177 vias.
After routing, with the flow's extraction, ``scripts/clock_tree.tcl`` gives::

    SS  insertion 257.9 to 287.0 ps, skew 29.2 ps
    TT  insertion 188.4 to 216.7 ps, skew 28.3 ps
    FF  insertion 149.1 to 178.1 ps, skew 28.9 ps

Routing spread the tree by about 7 ps, so the skew is 0.8 ps inside its 30 ps limit.
SLVT cells are 12.6% of 66,303 (``scripts/slvt_share.tcl``).

Sign-off of the routed database (run 5)
---------------------------------------

``signoff run signoff/osimo_ipf.toml -D results=build/flow/run5/results/asap7/osimo_ipf/base -D final=6_final`` passed every check but one::

    electrical  slew/func/FF: 10 pins over; worst _080820_/C 0.3264 ns (at most 0.32)
                slew/shift/FF: the same 10 pins

    slack       setup/func/SS  +9.8 ps   u_regfile.leader1_en -> u_hist_b5.u_ram/addr_in[4]
                hold/func/FF  +10.7 ps   u_regfile.insert_drop_q[1] -> u_regfile.stat[193]
    ir          drop/VDD 1.34% (9.37 mV), drop/VSS 0.84% (5.87 mV), both at u_ctx_a.u_ram (175.6, 109.0 um)
    drc         0 markers beyond a stock block's (70,087 in 18 stock rules)
    clocks      port skew 15.3 ps at SS, clock slew 33.9 ps at TT
    power       67.46 mW at TT on the virus run, 50.60 mW of it in the macros
    placement   utilisation 54.8%, 66,303 cells

Run 3's setup miss at the page-tag gates is gone: the balanced tree no longer clocks those gates 114 ps ahead of their launching flops, and repair aimed 15 ps past zero.
The drop maps of each grid change, as trials on run 3's database, are in ``ir/`` (``ir/README.rst``). Run 6 has run 5's grid and the same drop; its sign-off map is drawn against run 3's in ``ir/signoff_run3_run6_vdd.png`` and ``ir/signoff_run3_run6_vss.png``.
The drop still peaks over the context macros, now 9.4 mV against 62.7 mV.

Power ratio (scripts/power_activity.sh and scripts/power_ratio.tcl on run 5's 6_final.odb with its SPEF, TT)::

    standard-cell power: workload 16.450 mW, virus 24.568 mW, ratio 1.494
    PASS the virus draws 1.49 times the workload's standard-cell power, at least 1.3

ECO stage on run 5
------------------

The ten slew misses at FF are the loads of one net, ``net5861``, which a ``BUFx10`` drives to 61 loads. At SS the same pins read 0.3149 ns, inside the limit.
``make eco`` (``flow/eco.tcl``) read run 5's routed database with its extraction at both corners and repaired it::

    Timing before the ECO
    corner    setup WNS    setup TNS   hold WNS  slew misses
    slow           9.78         0.00      17.38            0
    fast         309.01         0.00      10.69           10
    repair_design: 8 slew violations, 14 buffers inserted in 8 nets
    repair_timing -setup: 2 instances resized; repair_timing -hold: no violation
    Timing after the ECO (re-extracted)
    slow          12.13         0.00      17.99            0
    fast         309.37         0.00      10.71            0

Its detailed route stopped once at a pin without an access point (DRT-1231) and was run again with that net's wire removed.
The second route ended with 264 markers of the router's own count (227 metal spacing, 21 end-of-line keep-out, 6 shorts). 223 of them lie between clock wires, which carry a double-spacing rule, and the M1 and M2 supply rails, mostly near clock-gate outputs of the lag estimator.
Sign-off's routing check, which holds nets with a non-default rule to the LEF's spacing, found no marker, and neither did the DRC deck, so the router's count is not used as a gate here.
A Vt swap of the driver alone (``BUFx10`` LVT to SLVT), which needs no new wire, had left all ten pins over the limit in a trial on a copy of the database, so the net had to be split.

Sign-off of the ECO's database (run 5, the design of record)
------------------------------------------------------------

``signoff run signoff/osimo_ipf.toml -D results=build/flow/run5/results/asap7/osimo_ipf/eco -D final=6_final`` passed every check. Its only fail was the pending row for the slew that the ECO closed, which was then removed::

    slack       setup/func/SS  +12.1 ps   u_credit1.fill_ctx[0] -> u_lag_est.g_page[3] clock-gate enable
                setup/func TT +244.4 ps, FF +307.1 ps; shift SS +348.4 ps
                hold/func/SS +15.7 ps, TT +15.9 ps, FF +10.7 ps  u_regfile.insert_drop_q[1] -> u_regfile.stat[193]
    electrical  no pin over a limit; worst slew 0.2865 ns at SS, 0.2601 ns at FF
    ir          drop/VDD 1.34% (9.37 mV), drop/VSS 0.84% (5.87 mV), at u_ctx_a.u_ram (175.6, 109.0 um)
    drc         0 markers beyond a stock block's (70,101 in stock rules)
    routing     clean; lvs, gatesim, equiv, crossings, clocks, power, bench, coverage, mutants pass
    placement   utilisation 54.8%, 66,317 cells

On the same database: ``scripts/clock_tree.tcl`` with its extraction gives 29.1 ps of skew and 287.1 ps of insertion at SS (28.2 ps at TT, 28.9 ps at FF), SLVT cells are 12.6%, the scan flush and the reset check pass, and the power ratio is 1.494 (virus 24.572 mW, workload 16.451 mW).
The activity files in ``activity/`` come from this database.
