Run 3: the design of record
===========================

RTL at commit 86254a2 (``FILTER_DEPTH`` 16, registered logger writes), flow SDC with ``scan_mode`` held at 0. ORFS with the project's hooks, 8 threads, build folder ``build/flow/run3``.

Synthesis and placement
-----------------------

- Synthesis: 61,106 cells (6,359 ABC buffers, 7,884 flops), 14,990 um2 with the macros, 49.9% of the core.
- Scan: 7,880 flops in 16 chains, 15 chains of 521 or 522 flops on ``core_clk`` and chain 15 of 53 flops on ``reg_clk``. The four synchroniser first stages are outside the chains.
- Detailed placement: 58,158 cells, utilisation 52.3%, SLVT 14.0% of cells. Setup WNS 0.0 ps at SS with ideal clocks, so the long paths of run 1 are closed without a new pipeline stage.
- ``signoff run --early`` on ``3_place.odb``: lock, placement (taps), sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3.
- The layout picture is ``layout_place.png``.

Clock tree
----------

The first tree hung each SRAM clock pin straight on a leaf net, 48 to 52 um from the leaf's flops, and gave 66.7 ps of skew at SS.
``flow/cts_post.tcl`` now gives each SRAM clock pin a ``BUFx4`` of its own next to the nearest ungated flop of a leaf. On the same placement::

    setup repair: 127 endpoints -> WNS +3.8 ps
    hold repair: 5,504 endpoints, all repaired with 5,612 hold buffers (+3.2% area)
    scripts/clock_tree.tcl  SS insertion 286.9-344.1 ps, skew 57.2 ps   FAIL
                            TT insertion 206.6-254.4 ps, skew 47.8 ps   FAIL
                            FF insertion 162.6-207.0 ps, skew 44.4 ps   FAIL

The skew is set by the gated groups. The filter and lane groups arrive first, and the 64 page-tag gates of the lag estimator, with 12 flops each, arrive last.
Worst setup path at SS after the tree (``scripts/timing_report.tcl`` with ``constraints/func.sdc``, estimated wires)::

    Startpoint: u_regfile.leader1_en (core_clk)
    Endpoint:   u_replay.tag_line_q[24] (core_clk)
      333.2   clock arrival at the launching flop (through the configuration clock gate)
     1402.7   data arrival, 18 cells, through a 37-load and a 39-load buffer into the tag-line enables
     1406.5   data required
        3.8   slack (MET)

The path starts at a configuration register that changes only on a register write, but it is a real single-cycle path and is left timed.

Global route
------------

::

    Layer   Usage    Overflow
    M2      37.21%   0
    M3      35.87%   0
    M4      24.88%   0
    M5      10.05%   0
    M6       8.12%   0
    M7       1.02%   0
    Total   20.77%   0      wire 564,575 um, 66,908 nets

After the global-route repair: setup WNS -0.40 ps (one endpoint), hold WNS +20.0 ps, 66,778 cells, 55% utilisation.

Detailed route and final stage
------------------------------

The router's violations fell from 14,204 after the first pass to 3,390 after the third and to 0 in the end (1 h 21 min at 8 threads, 25.6 GB). The antenna checker found no violation.
The final stage filled the rows and wrote 6_final.odb, and the GDS was merged from it.
The final layout picture is ``layout_final.png``.

Sign-off run
------------

``signoff run signoff/osimo_ipf.toml -D results=build/flow/run3/results/asap7/osimo_ipf/base -D final=6_final --record`` (figures in ``signoff.csv``).
Its verdict was FAIL only because the pending list still named checks that now pass. The checks that miss are:

::

    slack       setup/func/SS: -0.013114 ns, u_credit1.fill_ctx[1]$_DFFE_PP_/QN to u_lag_est.g_page[8].u_clkgate.u_icg/ENA;
                53 of 16735 endpoints miss, by 0.2852 ns in all
    electrical  slew/func/SS: 14 pins over; worst load_slew15632/A 0.3326 ns (at most 0.32)
                port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[1], scan_out[10], ...
    drc         rule/M6.W.2: 181 of 'Max. vertical width of M6 : 640nm'
                rule/V7.M7.EN.1: 13 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    ir          drop/VDD: 8.9563 % (at most 2.4), 62.7 mV at u_ctx_a.u_ram (175.58, 109.008)
                drop/VSS: 11.342 % (at most 2.4), 79.4 mV at u_ctx_a.u_ram (175.58, 109.008)

Everything else passes: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, goals.
Hold slack is +5.6 ps at worst over the modes and corners. Clock skew at the port registers is 20.5 ps, and the clock-pin slew at TT 30.3 ps.
Power at TT on the virus run is 67.4 mW, of which 50.6 mW is in the macros. Utilisation is 54.9% with 66,778 placed cells.

The drop maps at virus load are the upper panels of ``ir/signoff_run3_run6_vdd.png`` and ``ir/signoff_run3_run6_vss.png`` (``scripts/ir_maps.sh``; ``ir/README.rst``).
The drop gathers along the north edge, worst over the context pair and in the pin channels of the north history row, where the macros block the M5 and M6 straps and the nearest VDD bump row is 49 um away.
The grid is the next work, with the DRC markers that it also causes.

Power ratio (``make power-ratio`` on 6_final.odb with its SPEF, TT)::

    standard-cell power: workload 16.336 mW, virus 24.472 mW, ratio 1.498
    PASS the virus draws 1.50 times the workload's standard-cell power, at least 1.3

An earlier virus, with scrambled but not complementary records, gave 1.07 on the clock-tree netlist. The bench's virus now sends complementary records on both lanes.
