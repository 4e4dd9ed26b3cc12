Osimo-IPF integration notes
===========================

Osimo-IPF is a flat hard block, ``osimo_ipf``, of 248.4 um x 124.2 um in ASAP7.
It holds 62,015 standard cells and 12 SRAM macros after routing and the ECO stage, and runs ``core_clk`` at 850 MHz.
The chip places 16 copies, one for each core cluster, with the miss intake facing the L2 tag pipelines on the west and the prefetch channels facing the L2 fill arbiter on the east.
What the block does at its ports and registers is in ``interface.rst``. This page covers what the chip integrator needs to place, connect and time it.

The views and figures below come from release 1.5 (``runs/release1_5.rst``), the design of record.
It is the ECO stage's result of ``make eco NUM_CORES=8`` from a fresh clone of its RTL ``c7f1cb1``, continued with the flow of ``02341ba``.
The views, the sign-off record and the activity files are committed at the release commit ``232e3b5``, and ``views/MANIFEST.csv`` is from that build.
The record run of that build (``build/signoff_record``) passed 27 checks and failed none. It left the ``rebuilt`` and ``faults`` checks to the release run.

The release run, ``make release NUM_CORES=8`` at ``232e3b5`` in the same clone, redid no flow stage and ended ``SIGNOFF PASS`` under ``signoff run --release`` (30 passed; ``rebuilt`` 8 of 8, ``faults`` 19 of 19, ``record`` 38 of 38), so release 1.5 is signed off.

Releases 1.0 (``runs/release1.rst``, commit ``d50f24e``), 1.1 (``runs/release1_1.rst``, commit ``cc81c40``), 1.3 (``runs/release1_3.rst``, commit ``1b9fd4c``) and 1.4 (``runs/release1_4.rst``, commit ``74c1b51``) have the same ports, constraints, outline and grid.
Releases 1.0 and 1.1 have the RTL that release 1.3 repairs, and release 1.4's RTL has the behaviour of release 1.3's.
Release 1.5's RTL repairs the visit slots of the lag estimator and adds clock gates on its per-context state, one gate for each thread (``doc/plan.rst``, section RTL freeze). The figures of the earlier releases are in their records.
After the route, the clock trim resized 34 clock buffers and gave 795 SLVT cells their LVT twin.
ECO round 1 added 4 buffers on 2 nets and 36 hold buffers, and swapped the Vt of 9 cells.
Round 2 added 3 buffers on 2 nets and 8 hold buffers, resized 2 cells up and swapped the Vt of 2.
Round 3 gave 22 leaf clock buffers their RVT (12) or SLVT (10) twin, one driver (``_062393_``) a larger size (``INVx1`` to ``INVx5``), and one macro input (``u_hist_b0.u_ram/wd_in[55]``) a hold buffer.

Views
-----

``make views`` writes the views into ``build/views`` from the ECO stage's database, checks them and writes a manifest.
It runs after ``make eco`` and never redoes a flow stage: the views depend on the SHA-256 of the database, not on its dates. ``ECO_RESULTS`` selects the results folder of another checkout's build.
The abstract, the timing models and the constraints are committed in ``views/`` (``make views-commit`` copies them from ``build/views`` after a release run), each with a header that names its rule and script.
Sign-off's ``rebuilt`` check compares the committed copies with the ones that the release run builds.
The layout, the parasitics and the netlists are too large to commit: ``views/MANIFEST.csv`` gives the size and SHA-256 of each, and of the database, from the release run (``make views-manifest``).
``views/README.rst`` lists the files.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - File
     - Content
     - Source
   * - ``osimo_ipf.gds``
     - Layout, 101.0 MB. The SRAM macros are instances without layout (``fakeram_256x64``, ``fakeregfile_64x64``).
     - ``6_final.gds`` of the flow, copied
   * - ``osimo_ipf.lef``
     - Abstract, 50 KB. Signal pins, supply pins and obstructions.
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``
   * - ``osimo_ipf.v``
     - Netlist for simulation, 7.7 MB. No supply pins, and no fill, decap or tap cells.
     - ``write_verilog -remove_cells`` on ``6_final.odb``
   * - ``osimo_ipf_lvs.v``
     - Netlist for LVS, 15.7 MB. Supply pins, and every cell of the layout, fill, decap and tap cells included.
     - ``write_verilog -include_pwr_gnd`` on ``6_final.odb``
   * - ``osimo_ipf_SS.spef``, ``_TT``, ``_FF``
     - Parasitics of every net, 123 MB each, one extraction a corner. The header names the corner.
     - OpenRCX with the platform's ``rcx_patterns.rules`` and the cut resistances of its ``setRC.tcl`` on ``6_final.odb``
   * - ``osimo_ipf_func_SS.lib``, ``_TT``, ``_FF``
     - Timing models of the functional mode, 234 KB each.
     - ``write_timing_model``, one corner a session, with the SPEF
   * - ``osimo_ipf_shift_SS.lib``, ``_FF``
     - Timing models of scan shift, 243 KB (SS) and 242 KB (FF).
     - As above
   * - ``osimo_ipf_func.sdc``, ``osimo_ipf_shift.sdc``
     - Block constraints of each mode, 4.8 MB (func) and 5.7 MB (shift).
     - ``constraints/func.sdc`` and ``shift.sdc`` read at SS with the SPEF, and written flat by ``write_sdc``

The simulation netlist needs the ASAP7 cell models and the project's SRAM models in ``models/``, because the kit's SRAM models OR their writes and the 64x64 model has the wrong ports.

The kit has one set of extraction rules, so the three SPEF files hold the same nominal parasitics and differ only in the corner named in their header. There is no RC corner.
The GDS header holds the time at which it was written, so its SHA-256 in the manifest is that of one run; the database's is the one to compare.

Floorplan and pins
------------------

The block is a rectangle of 248.4 um x 124.2 um with its origin at the south-west corner. The core is inset by 1.08 um on each side.
All signal pins are the minimum size of their layer (0.024 um x 0.096 um) and touch the block's edge.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - Edge
     - Layer
     - Pins
     - Order along the edge
   * - West
     - M4
     - 92
     - From the south: lane 1 (``miss1_valid``, ``type``, ``tid``, ``ready``, ``line``) at y 2.1 to 61.1 um, then lane 0 in the same order at y 63.1 to 122.1 um
   * - East
     - M4
     - 92
     - From the south: channel 1 (``pf1_valid``, ``tid``, ``line``, ``credit_ready``, ``credit``) at y 2.1 to 61.1 um, then channel 0 in the same order at y 63.1 to 122.1 um
   * - South
     - M5
     - 113
     - Register port and ``reg_clk``, ``reg_rst_n`` at x 3.1 to 68.5 um. ``core_clk`` at x 141.7 um and ``core_rst_n`` at 143.7 um. Scan pins at x 169.4 to 245.3 um (``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``)
   * - North
     - none
     - 0
     -

The abstract blocks M1 to M9 over the whole block (x 0 to 248.4 um, y 0 to 123.323 um), because the block routes signals on M2 to M7 and its power mesh fills M8 and M9.
No top-level wire may cross the block. The strip of 0.877 um along the north edge holds no metal of the block.
The clock pins are marked ``USE CLOCK``.

Supplies and bumps
------------------

``VDD`` and ``VSS`` are the only supplies. There is no power switch, level shifter or second domain.
Both are pins on M9, as vertical straps 1.8 um wide across the core, 5 um apart per rail and interleaved:

- ``VDD``: 49 straps centred on x = 5, 10, ..., 245 um.
- ``VSS``: 48 straps centred on x = 7.5, 12.5, ..., 242.5 um.

Below them lie an M8 mesh of the same width and pitch, M7 straps every 10.8 um, the M5 and M6 straps, an M5 grid over each SRAM and the M1 and M2 rails.
The top level feeds the block only through these M9 straps, from the bumps above it.
The plan puts each rail's bumps on a 50 um grid over the block: ``VDD`` from (25, 25) um, so 10 bumps at x = 25 to 225 um and y = 25 and 75 um, and ``VSS`` from (50, 50) um, so 8 bumps at x = 50 to 200 um and y = 50 and 100 um.
Each bump's 16 um pad lies over three or four straps of its own rail.

The limit of static IR drop is the block's own share. It is 3% at 1.25 times the power-virus power, so 2.4% at virus power, measured from the M9 strap points under each bump's 16 um pad.
The drop in the bumps, the package and the top-level grid adds to it and must be budgeted by the top level.
Release 1.5 meets it in its record run (sign-off ``ir`` check, ``build/signoff_record``): 1.33% (9.32 mV) on ``VDD`` and 0.84% (5.86 mV) on ``VSS`` at virus power.
The worst point of both rails is over the context macro ``u_ctx_a`` (``u_ctx_a.u_ram``) at (175.58, 109.008) um, near the north edge.
Scaled linearly to 1.25 times the virus power, the specification's own terms, that is 1.66% (11.65 mV) and 1.05% (7.33 mV) against 3% (21 mV).
So the block takes at most 1.66% of the chip's supply budget on ``VDD`` and 1.05% on ``VSS`` at 1.25 times the virus power. The bumps, the package and the chip's grid above the M9 straps take the rest.
The drop maps before and after each change of the grid are in ``runs/ir/`` (``runs/ir/README.rst``).

Power of release 1.5 at each corner, from ``make power-corners`` (``scripts/power_corners.tcl``): the activity files of ``runs/activity`` on the final netlist, with the extracted parasitics and each corner's Liberty.
The macros' Liberty views are typical only, so their power is the same at every corner; it leaves out the specification's 1.5 mW and 1.0 mW per macro, which the sign-off adds on top.

.. list-table::
   :header-rows: 1

   * - Load
     - Corner
     - Standard cells (mW)
     - Macros, Liberty (mW)
     - Total (mW)
   * - Power virus
     - SS (0.63 V, 100 C)
     - 19.013
     - 33.606
     - 52.618
   * - Power virus
     - TT (0.70 V, 25 C)
     - 22.741
     - 33.606
     - 56.349
   * - Power virus
     - FF (0.77 V, 0 C)
     - 29.461
     - 33.606
     - 63.066
   * - Sustained workload
     - SS
     - 13.305
     - 33.595
     - 46.899
   * - Sustained workload
     - TT
     - 15.562
     - 33.595
     - 49.159
   * - Sustained workload
     - FF
     - 20.089
     - 33.595
     - 53.684

Sign-off's ``power`` check, at TT on the virus run with the specification's macro figures added, gives 65.73 mW in release 1.5's record run (``build/signoff_record``), of which 50.61 mW in the macros (33.61 mW from their Liberty views and 17.0 mW from the specification's 10 x 1.5 mW and 2 x 1.0 mW). That is the power at which the drop above is judged.

The virus sends two new records every cycle on both lanes and keeps every macro busy. The IR-drop analysis adds 1.5 mW to each 256x64 macro and 1.0 mW to each 64x64 macro on top of the power of their Liberty views. The activity of both runs is in ``runs/activity``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - Clock
     - Period
     - Corner
     - Tree, earliest (ps)
     - Tree, latest (ps)
     - Mean at the registers (ps)
   * - ``core_clk``
     - 1.176 ns (850 MHz), 10 ns in shift
     - SS
     - 209.0
     - 314.8
     - 279.8
   * -
     -
     - TT
     - 158.5
     - 246.0
     - 206.2
   * -
     -
     - FF
     - 129.2
     - 208.4
     - 166.0
   * - ``reg_clk``
     - 5.0 ns (200 MHz), 10 ns in shift
     - SS
     - 41.1
     - 50.8
     - 84.7
   * -
     -
     - TT
     - 31.8
     - 38.6
     - 59.4
   * -
     -
     - FF
     - 26.6
     - 32.4
     - 45.7

The earliest and latest tree delays are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the functional models, from the clock pin to the block's clock sinks, rise and fall.
The mean is the sign-off's clock arrival at the block's registers (``clock_arrival`` figures of release 1.5's record run, ``build/signoff_record``), each midway between its early and late arrival with the 5% derates, counted from the port with its ``BUFx4`` driver.
``core_clk`` and ``reg_clk`` are asynchronous to each other. The block has no generated clock, and its clock gates are inside.

Insertion delay and skew of ``core_clk`` at its 8,063 flops, routed and extracted, from ``scripts/clock_tree.tcl`` (``make clock-tree``) on release 1.5, counted from the clock pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, earliest to latest flop (ps)
     - Skew (ps, limit 30)
   * - SS
     - 267.9 to 288.6
     - 20.7
   * - TT
     - 193.2 to 216.1
     - 22.9
   * - FF
     - 152.6 to 177.9
     - 25.3

The tree delays in the first table also hold the macros' clock pins and the clock gates' own inputs, so their range is wider than the flops'.

The block's port budgets count from the mean arrival at its registers, not from its clock pin.
So ``core_clk`` must reach the block's pin earlier than the top-level registers that talk to it, by about the mean in the table, or the top level must time the ports with the models, which hold the tree.

Timing modes
------------

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Mode
     - Case analysis
     - Port budgets
   * - ``func``
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - West and east ports on ``core_clk``: 530 ps input delay, 590 ps output delay, minimum delays 0. Register port on ``reg_clk``: 2.0 ns in and out. Scan pins: 40% of their clock's period.
   * - ``shift``
     - ``scan_mode`` = 1
     - Both clocks at 10 ns. Scan pins and ``scan_en``: 4.0 ns in and out, ``scan_en`` against each clock. Other ports keep their ``func`` budgets.

Every port budget assumes a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each port, in both modes and at every corner (``constraints/common.sdc``). A stronger driver or a smaller load only helps; a longer wire at the top must fit in the budget.

Chains 0 to 14 run on ``core_clk`` and chain 15 on ``reg_clk``. The chains invert, because the scan flops have only an inverted output.
``scan_mode`` is held by case analysis in both modes, and ``scan_en`` in the functional mode only.
In the shift mode ``scan_en`` is timed against the registers of both clocks, so the shift models carry its setup and hold at each clock pin (at SS: setup 368.7 ps and hold 145.1 ps at ``core_clk``, rise). The tester drives it, with the scan data, at most 40% into the 10 ns cycle.
In the shift mode the setup bounds between the two clocks hold between their registers, and a port's path into either clock is timed as its input delay gives it (``constraints/shift.sdc``).
``core_rst_n`` and ``reg_rst_n`` are asynchronous. Every path from them is bounded by 1.176 ns with ``set_max_delay -ignore_clock_latency`` and has no hold check, and so is every crossing between the two clocks.
The reason for every exception is written beside it in ``constraints/common.sdc`` and ``constraints/shift.sdc``.

The flat SDC files hold the constraints exactly as the sign-off reads them at SS.
Their port delays name the register nearest the mean clock arrival as ``-reference_pin``: ``u_index.lookup_line[126]$_DFF_P_/CLK`` for ``core_clk`` and ``u_regport.reg_rdata[29]$_DFFE_PP_/CLK`` for ``reg_clk``.
The sign-off picks that register afresh at each corner. In release 1.5's record run it picked other registers at TT and at FF, so at those corners the flat files count from a register near the mean but not the nearest.

Timing models
-------------

The models are extracted from the routed block with the SPEF, one corner and one mode in each session.
The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
They hold the clock tree, so each arc counts from the clock pin:

- clock-to-output tables over the output load, with the input slew of the path as routed,
- scalar setup and hold of each input at the clock pin's rising edge,
- the clock tree paths in the table above.

They hold no derate and no clock uncertainty, so the top level applies its own 5% and its uncertainty to them. They hold no power data.
The input drivers and loads of the block's SDC are left out, so the pin capacitance of an input is the block's own net and an input arrives with an ideal edge.
The SRAM views are typical only, so every corner uses the typical SRAM arcs, and figures of the SS and FF models are estimates.

The kit's clock-gate views condition the falling GCLK arc on ``ENA | SE``, and OpenSTA then passes no rising edge through a clock gate while ``scan_en`` is held at 1.
Built from the kit's views, the shift model of run 3 had no arc on 9 ``scan_in`` and 11 ``scan_out`` pins.
``make views`` therefore reads run-time copies of the kit's sequential views without that condition. The functional models are the same with and without it.

Figures of the models of release 1.5, read back in OpenSTA with propagated clocks and 10 fF on each output (``make views-check``):

.. list-table::
   :header-rows: 1

   * - Arc (ps)
     - SS
     - TT
     - FF
   * - ``core_clk`` to ``pf0_valid``
     - 575.7
     - 411.1
     - 314.4
   * - ``core_clk`` to ``miss0_ready``
     - 659.4
     - 477.7
     - 372.3
   * - ``reg_clk`` to ``reg_ack``
     - 344.8
     - 237.8
     - 177.3
   * - ``miss0_valid`` setup / hold
     - -109.7 / 154.9
     - -97.6 / 126.7
     - -88.6 / 114.7
   * - ``pf0_credit`` setup / hold
     - 40.8 / 121.6
     - 15.8 / 95.2
     - 4.7 / 81.2
   * - ``reg_req`` setup / hold
     - 207.5 / -10.2
     - 133.8 / -3.7
     - 95.2 / 0.5
   * - Shift, worst ``scan_out`` clock-to-output
     - 578.8
     -
     - 340.5
   * - Shift, largest ``scan_in`` hold
     - 191.9
     -
     - 116.6

The input checks are negative for setup and large for hold because the clock tree inside is longer than the path from a pin to its register.
So the top level must bring the clock to the block early by the tree delay, or delay the inputs to meet the hold checks.

The models must be timed with propagated clocks at the top.
With ideal clocks OpenSTA subtracts the model's clock tree path from each arc, and with several corners in one session it subtracts the first corner's tree at every corner. With the three functional models of run 3 in one session and ideal clocks, the FF clock-to-output of ``pf0_valid`` came out as -33.1 ps.

Resets
------

Each reset pin is asynchronous and synchronised inside on its own clock, on assertion and on release, by two flops (``ipf_rst_sync``). A reset pin must stay low for at least three rising edges of its clock with the clock running.
Each domain can be reset alone or with the other, in either order.
What the ports do during and after each reset alone is specified in ``interface.rst``, section Resets. In short:

- Core reset (``core_rst_n``): two ``core_clk`` edges after the pin falls, ``missK_ready``, ``pfK_valid`` and ``pfK_credit_ready`` are low, and they fall at a clock edge. One edge later the logic behind them is in reset, so no record is accepted and no request is sent while it is. After the pin rises the block clears its 12 macros for 256 cycles, and only then raise ``missK_ready`` and ``pfK_credit_ready``.
- Credit restart: the credit counters restart from 0. The receiver of each channel must send no credit while ``pfK_credit_ready`` is low, and must return one credit for each of its free entries when it rises, then one for each entry as it frees.
- Register-port reset (``reg_rst_n``): two ``reg_clk`` edges after the pin falls ``reg_ack`` is low; the core domain, its configuration and its statistics are kept. A register access that arrives during a core reset waits, with ``reg_ack`` low, until the core domain is out of reset.
- In the shift mode (``scan_mode`` at 1) each reset is taken straight from its pin, so the tester controls it.

Register port crossing
----------------------

The register port runs on ``reg_clk`` and the registers on ``core_clk``. The transfer crosses by a four-phase handshake:

- ``u_regport`` captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` when ``reg_req`` rises and holds them, and sends a request level to the core domain through a two-flop synchroniser (``u_regfile.u_req_sync``).
- ``u_regfile`` performs the access, loads the read data, and returns an acknowledge level through a two-flop synchroniser (``u_regport.u_ack_sync``). The held address and data and the read data are stable for the whole time the other side reads them.
- An access takes at most 8 ``reg_clk`` cycles plus 4 ``core_clk`` cycles; the bench measured 17.5 ns at most (``bench_register_response_ns``, release 1.5's record run).
- Every path between the clocks is bounded by one ``core_clk`` period (1.176 ns) and has no hold check. The crossings and their schemes are listed in ``signoff/osimo_ipf.toml`` (``[[crossing]]``) and checked by the sign-off's ``crossings`` check.

Scan chains and memory BIST
---------------------------

The block has 16 scan chains of ``SDFH`` flops, stitched by placement, checked on the final database by ``make scan-flush`` (release 1.5: pass). From release 1.1 the flow stitches each chain again by leaf clock net after the clock tree; the chains keep their flops and lengths, and only the order within a chain changes:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 14
     - ``core_clk``
     - 538 (chains 2, 4, 7, 9, 12 and 14) or 537
   * - 15
     - ``reg_clk``
     - 53

That is 8,114 flops (release 1.5, ``make scan-flush``). The chains invert (the scan flops have only an inverted output), so each ``scan_out`` shows its ``scan_in`` inverted once per stage.
Shift with ``scan_mode`` and ``scan_en`` at 1 and both clocks at 10 ns. Four flops stay outside the chains, each the first stage of a synchroniser: ``u_core_rst.stage[0]``, ``u_reg_rst.stage[0]``, ``u_regfile.u_req_sync.meta`` and ``u_regport.u_ack_sync.meta``. The 12 macros are outside the chains and are tested by memory BIST.

Memory BIST runs March C- with a solid and a checkerboard background on all 12 macros, from the register port:

1. Write 1 to ``BIST_CTRL`` (0x04). ``missK_ready`` and ``pfK_credit_ready`` fall, every stream is freed and the log is emptied.
2. Poll ``BIST_STATUS`` (0x05) until ``done`` ([1]) is 1 and ``active`` ([0]) is 0. The bench allows a run and the clear pass after it 9,000 ``core_clk`` cycles.
3. ``BIST_STATUS.fail`` ([13:2]) has one bit per macro: bits 0 to 7 are ``u_hist_b0`` to ``u_hist_b7``, bits 8 and 9 ``u_idx_m0`` and ``u_idx_m1``, bits 10 and 11 ``u_ctx_a`` and ``u_ctx_b``. All zero is a pass.
4. The block then opens as after a core reset, with its configuration and statistics kept; the credit restart applies.

The bench's ``mbist`` run prints one result per macro and fails unless all 12 pass; it passes on the RTL and on the final netlist (sign-off ``bench`` and ``gatesim``, release 1.5's record run). The ``[[fault]]`` entries ``mbist_stuck_256x64`` and ``mbist_stuck_64x64`` plant a stuck bit in the model of each macro kind, and each must make the gate-level ``mbist`` run on the final netlist fail.

In release 1.5's release run each planted stuck bit made the gate-level run on the final netlist fail (``faults`` 19 of 19).

Building and checking the views
-------------------------------

``make views`` on run 3 with 8 threads, one view at a time, took 6 min 14 s. On run 6 with 4 threads, beside a sign-off run, the views took 344 s in all, checks aside. The times on run 3:

.. list-table::
   :header-rows: 1

   * - View
     - Time (s)
   * - GDS copy
     - 0.1
   * - Abstract
     - 11
   * - SPEF
     - 33
   * - Both netlists
     - 2
   * - Flat SDC, each mode
     - 44 to 47
   * - Timing model, each mode and corner
     - 42 to 52
   * - Checks
     - 1

Each view has a rule of its own, so make rebuilds only the views whose inputs changed.
The sessions are independent. ``make -j3 views NUM_CORES=4`` wrote the SPEF, the constraints and the models in 3 min 13 s, with at most 1.4 GB a session, and gave the same models.

``make views-check`` reads the abstract with the technology LEF and holds it to these rules: ``VDD`` and ``VSS`` have shapes on M9 only, every signal pin lies on M4 to M7 at the block's edge, M1 to M9 are blocked, and the abstract and the SS model have the same pins with the same directions.
It then reads each mode's models in one OpenSTA session, each model as a corner of its own, and requires a clock-to-output and a setup and hold arc on each port it measures, with clock-to-output falling from SS to TT to FF.
``make views-tests`` shows each check failing on a damaged copy: an abstract without its ``VDD`` pin, and SS and FF models swapped.

Known limits
------------

- The SS and FF models and SDC timing rest on the typical SRAM views, so their figures are estimates.
- The three SPEF files hold the same parasitics, because the kit has one set of extraction rules.
- The platform's ``setRC.tcl`` gives no resistance for V0 and V9 cuts. No signal net of run 6 has a cut on either, so the SPEF lacks none, but a net on them would get a zero-ohm cut.
- Setup and hold checks in the models are scalars, taken with an ideal input edge.
- The 25 bits of ``reg_wdata`` that no register uses (3, 7 and 9 to 31) have no arc in any model.
- The abstract leaves no routing over the block.
