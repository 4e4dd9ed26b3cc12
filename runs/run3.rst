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

Detailed route
--------------

The router's violations fell from 14,204 after the first pass to 3,390 after the third (about 17 minutes a pass, 24 GB at 8 threads).
It had not finished when this record was written, so there is no routed database, GDS or sign-off run of the layout yet.

Checks run on this run's databases
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - signoff gatesim
     - synthesised and clock-tree netlists
     - pass, 24 of 24
   * - signoff equiv
     - clock-tree against synthesised netlist
     - pass, 6 of 6
   * - signoff crossings, structure, size, placement, macros
     - clock tree
     - pass
   * - signoff grid
     - clock tree
     - fail: 14,280 supply pins of hold buffers on no net. The final stage's ``global_connect`` joins them, so this is judged again on the final database.
   * - Power ratio (own script)
     - clock tree, TT, no SPEF
     - fail: workload 15.35 mW, virus 16.43 mW, ratio 1.07 against 1.3
