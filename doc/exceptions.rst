Timing exceptions
=================

The block has two asynchronous clocks, ``core_clk`` and ``reg_clk``, and two asynchronous reset pins, ``core_rst_n`` and ``reg_rst_n``.
Every path exception of the sign-off modes lies on one of these crossings.
Each is a ``set_max_delay -ignore_clock_latency`` of one core period (1.176 ns) with a hold cut beside it, or a change of those bounds in the shift mode.
There is no multicycle path, no ``set_min_delay``, no ``set_clock_groups`` and no false path inside one clock.
Sign-off's ``exceptions`` check notes every multicycle path and every false path inside one clock as needing the project's proof or assertion, and in release 1.0 it noted none.

The sign-off modes are ``func`` (``constraints/func.sdc``) and ``shift`` (``constraints/shift.sdc``).
Both source ``common.sdc``, ``ports.sdc`` and ``scan_ports.sdc``, and only ``common.sdc`` and ``shift.sdc`` hold path exceptions.
``constraints/flow.sdc`` is the implementation view and is not counted here.

All figures on this page are from the release 1.0 database, commit ``d50f24e``: the ECO stage's ``6_final.odb`` (SHA-256 ``91e4d720676d7d11...``, as in ``views/MANIFEST.csv``) with its ``6_final.spef``, at SS.

Exceptions and their endpoints
------------------------------

An exception covers the endpoints of the paths that its ``-from`` and ``-to`` match.
The counts are found with every exception in force, so a hold cut is counted by the setup paths that it leaves, and the reset pins, which have no input delay in the sign-off modes, are timed by their delay bounds.
Slack is the worst setup slack of the matched paths, against the bound that applies to them in that mode.

.. list-table::
   :header-rows: 1
   :widths: 4 13 17 8 8 25 25

   * - #
     - SDC line
     - Covers
     - ``func``
     - ``shift``
     - Bound that still applies
     - What stands for the cut
   * - 1
     - ``common.sdc:39``, ``set_max_delay``
     - ``core_rst_n`` to every register data pin
     - 1
     - 3,528
     - 1.176 ns from the pin. Slack +1,051.9 ps in ``func`` and +349.7 ps in ``shift``.
     - Not a cut.
   * - 2
     - ``common.sdc:41``, ``set_false_path -hold``
     - The same paths, hold only
     - 1
     - 3,528
     - Setup stays bounded by line 39.
     - In ``func`` the pin reaches only the first stage of ``ipf_rst_sync`` (``u_core_rst.stage[0]``), which synchronises assertion and release. In ``shift`` the pin reaches every core register that has a reset through the ``scan_mode`` multiplexer, and the tester holds it static (``common.sdc:37``).
   * - 3
     - ``common.sdc:43``, ``set_max_delay``
     - ``reg_rst_n`` to every register data pin
     - 1
     - 2
     - 1.176 ns from the pin. Slack +1,109.0 ps in ``func`` and +1,049.6 ps in ``shift``.
     - Not a cut.
   * - 4
     - ``common.sdc:45``, ``set_false_path -hold``
     - The same paths, hold only
     - 1
     - 2
     - Setup stays bounded by line 43.
     - In ``func`` only ``u_reg_rst.stage[0]``, the first stage of its synchroniser. In ``shift`` also ``u_regport.req_level``, the only ``reg_clk`` register with a reset, and the tester holds the pin static.
   * - 5
     - ``common.sdc:49``, ``set_max_delay``
     - ``reg_clk`` to ``core_clk``
     - 44
     - 7,946, removed for setup
     - In ``func`` 1.176 ns, slack +415.7 ps. In ``shift`` line 30 of ``shift.sdc`` removes it. Of its endpoints there, 43 are bounded by ``shift.sdc:35`` and 7,903 are timed by the 10 ns clocks.
     - Not a cut.
   * - 6
     - ``common.sdc:51``, ``set_false_path -hold``
     - ``reg_clk`` to ``core_clk``, hold only
     - 44
     - 7,946
     - Setup as in row 5.
     - The request level enters ``ipf_sync2`` (``u_regfile.u_req_sync``). The held write enable, address and data are captured as the request rises and stay fixed until the acknowledge ends the transfer. In ``shift`` the other 7,903 endpoints are the scan enables of the ``core_clk`` scan flops and clock gates, whose hold is still timed from the ``core_clk`` input delay of ``scan_en``.
   * - 7
     - ``common.sdc:53``, ``set_max_delay``
     - ``core_clk`` to ``reg_clk``
     - 33
     - 86, removed for setup
     - In ``func`` 1.176 ns, slack +959.6 ps. In ``shift`` line 31 of ``shift.sdc`` removes it. Of its endpoints there, 33 are bounded by ``shift.sdc:37`` and 53 are timed by the 10 ns clocks.
     - Not a cut.
   * - 8
     - ``common.sdc:55``, ``set_false_path -hold``
     - ``core_clk`` to ``reg_clk``, hold only
     - 33
     - 86
     - Setup as in row 7.
     - The acknowledge level enters ``ipf_sync2`` (``u_regport.u_ack_sync``). The core's read data are loaded before the acknowledge rises and held until the request falls. In ``shift`` the other 53 endpoints are the scan enables of chain 15, whose hold is still timed from the ``reg_clk`` input delay of ``scan_en``.
   * - 9
     - ``shift.sdc:30``, ``unset_path_exceptions -setup``
     - Removes row 5 in ``shift``
     - not read
     - none of its own
     - The paths of row 5 in ``shift`` take the clocks' 10 ns relation or row 11.
     - Not a cut.
   * - 10
     - ``shift.sdc:31``, ``unset_path_exceptions -setup``
     - Removes row 7 in ``shift``
     - not read
     - none of its own
     - The paths of row 7 in ``shift`` take the clocks' 10 ns relation or row 12.
     - Not a cut.
   * - 11
     - ``shift.sdc:35``, ``set_max_delay``
     - ``reg_clk`` registers to ``core_clk`` registers
     - not read
     - 43
     - 1.176 ns, slack +415.7 ps.
     - Not a cut. The hold cut of row 6 covers these paths.
   * - 12
     - ``shift.sdc:37``, ``set_max_delay``
     - ``core_clk`` registers to ``reg_clk`` registers
     - not read
     - 33
     - 1.176 ns, slack +959.6 ps.
     - Not a cut. The hold cut of row 8 covers these paths.

The 44 endpoints of row 5 in ``func`` are the request level into ``u_regfile.u_req_sync.meta``, the 32 bits of ``u_regfile.core_rdata`` loaded through the held address, the configuration registers ``leader0``, ``leader1``, ``enable``, ``leader1_en``, ``restart`` and ``bist_start`` (10 bits), and the enable of the clock gate ``u_regfile.u_config_gate``.
That clock gate is not a register, so ``shift.sdc:35`` does not restate the bound for it, and in ``shift`` its enable is timed by the 10 ns clocks.
The 33 endpoints of row 7 are the acknowledge level into ``u_regport.u_ack_sync.meta`` and the 32 bits of ``u_regport.reg_rdata``.

The case analyses count as exceptions in sign-off too, with no endpoints: ``scan_en`` = 0 (``func.sdc:7``) and ``scan_mode`` = 0 (``func.sdc:9``) in ``func``, and ``scan_mode`` = 1 (``shift.sdc:7``) in ``shift``.

What covers the hold cuts
-------------------------

- Sign-off's ``crossings`` check finds each crossing in the netlist and matches it to its ``[[crossing]]`` entry in ``signoff/osimo_ipf.toml``. In release 1.0 it passed with ``reset/core_rst_n`` (2 crossings in ``func``, the entry that names both reset pins), ``synchroniser/u_regport.req_level`` (1), ``synchroniser/u_regfile.ack_level`` (1), ``qualified/u_regport.hold_we`` (348) and ``qualified/u_regfile.core_rdata`` (32).
- That check proves structure only. It leaves the stability of the held data to the testbench, and it lists ``other/core_rst_n`` (3,601 crossings in ``shift``) with its reason and does not verify it.
- The ``regport`` bench run reads the registers after reset and after writes, and compares each read with its expected value. In every run the register master (``tb/ipf_reg_master.sv``) fails the run when ``reg_rdata`` changes while ``reg_ack`` and ``reg_req`` are high, when ``reg_ack`` falls while the request is high, when it rises without a request, and when an access takes longer than 8 ``reg_clk`` and 4 ``core_clk`` periods.
- The reset synchronisers are covered by the ``resets`` run and review case S4 (planted fault ``s4_async_reset_sync``, ``doc/design_review.rst``), and by the four-state reset check (``make reset-xcheck``).
- In ``shift`` the hold cut of the reset pins rests on the tester holding them static while ``scan_mode`` is 1. No check of the project verifies that.

How the counts match sign-off
-----------------------------

Sign-off's ``exceptions`` check gives these figures in ``report.json`` of its output folder, lines 153 and 154::

    "exceptions": 13,
    "excepted_endpoints": 23358,

Its per-exception counts are the ``covers`` rows of ``timing/func/SS/audit.tsv`` and ``timing/shift/SS/audit.tsv`` in the same folder, and they equal the counts above row by row.

- 13 exceptions: sign-off counts each command and SDC line once over both modes, and it counts case analyses but not ``unset_path_exceptions``. That is the 10 path exceptions of rows 1 to 8, 11 and 12, and the 3 case analyses.
- 23,358 excepted endpoints: the endpoints of every path exception in each mode, added up, 158 in ``func`` and 23,200 in ``shift``. An endpoint counts once for each exception that covers it, so a reset endpoint under a delay bound and its hold cut counts twice.
- The sum includes the 8,032 endpoints of rows 5 and 7 in ``shift`` (7,946 and 86), which ``shift.sdc:30`` and ``:31`` remove for setup. Without them the sum is 15,326.
- The distinct endpoints under any exception are 79 in ``func`` and 11,552 in ``shift``, 11,631 in all, against 41,707 timed endpoints (16,876 in ``func`` and 24,831 in ``shift``, each counted once per mode as sign-off's ``timed_endpoints`` counts them).

Both totals reconcile with sign-off, with no difference.

Generator
---------

The counts above come from ``scripts/exception_endpoints.tcl``, one run per mode, from the repository root::

    for mode in func shift; do
      MODE=$mode ODB=build/flow/results/asap7/osimo_ipf/eco/6_final.odb \
        SPEF=build/flow/results/asap7/osimo_ipf/eco/6_final.spef \
        openroad -no_splash -threads 2 -exit scripts/exception_endpoints.tcl
    done

It loads the libraries of the corner as ``scripts/clock_tree.tcl`` does, reads the mode's SDC unchanged and keeps the file, line and arguments of each exception command.
It fails on an exception that matches no endpoint and on a ``set_clock_groups``, which it does not count.
On the release 1.0 database it printed the lines below (``func`` in 46 s and ``shift`` in 56 s, at 2 threads each)::

    CASE func constraints/func.sdc:7 set_case_analysis 0 scan_en
    CASE func constraints/func.sdc:9 set_case_analysis 0 scan_mode
    EXCEPTION func constraints/common.sdc:39 set_max_delay endpoints 1, 1 bounded by a path delay, 0 timed for hold, worst setup slack 1051.9 ps
    EXCEPTION func constraints/common.sdc:41 set_false_path endpoints 1, 1 bounded by a path delay, 0 timed for hold, worst setup slack 1051.9 ps
    EXCEPTION func constraints/common.sdc:43 set_max_delay endpoints 1, 1 bounded by a path delay, 0 timed for hold, worst setup slack 1109.0 ps
    EXCEPTION func constraints/common.sdc:45 set_false_path endpoints 1, 1 bounded by a path delay, 0 timed for hold, worst setup slack 1109.0 ps
    EXCEPTION func constraints/common.sdc:49 set_max_delay endpoints 44, 44 bounded by a path delay, 0 timed for hold, worst setup slack 415.7 ps
    EXCEPTION func constraints/common.sdc:51 set_false_path endpoints 44, 44 bounded by a path delay, 0 timed for hold, worst setup slack 415.7 ps
    EXCEPTION func constraints/common.sdc:53 set_max_delay endpoints 33, 33 bounded by a path delay, 0 timed for hold, worst setup slack 959.6 ps
    EXCEPTION func constraints/common.sdc:55 set_false_path endpoints 33, 33 bounded by a path delay, 0 timed for hold, worst setup slack 959.6 ps
    TOTAL func: path exceptions 8, case analyses 2, endpoint sum 158 (158 without the removed ones), distinct excepted endpoints 79 of 16876 timed
    CASE shift constraints/shift.sdc:7 set_case_analysis 1 scan_mode
    EXCEPTION shift constraints/common.sdc:39 set_max_delay endpoints 3528, 3528 bounded by a path delay, 0 timed for hold, worst setup slack 349.7 ps
    EXCEPTION shift constraints/common.sdc:41 set_false_path endpoints 3528, 3528 bounded by a path delay, 0 timed for hold, worst setup slack 349.7 ps
    EXCEPTION shift constraints/common.sdc:43 set_max_delay endpoints 2, 2 bounded by a path delay, 0 timed for hold, worst setup slack 1049.6 ps
    EXCEPTION shift constraints/common.sdc:45 set_false_path endpoints 2, 2 bounded by a path delay, 0 timed for hold, worst setup slack 1049.6 ps
    EXCEPTION shift constraints/common.sdc:49 set_max_delay endpoints 7946, 43 bounded by a path delay, 0 timed for hold, worst setup slack 415.7 ps, removed for setup by constraints/shift.sdc:30
    EXCEPTION shift constraints/common.sdc:51 set_false_path endpoints 7946, 43 bounded by a path delay, 0 timed for hold, worst setup slack 415.7 ps
    EXCEPTION shift constraints/common.sdc:53 set_max_delay endpoints 86, 33 bounded by a path delay, 0 timed for hold, worst setup slack 959.6 ps, removed for setup by constraints/shift.sdc:31
    EXCEPTION shift constraints/common.sdc:55 set_false_path endpoints 86, 33 bounded by a path delay, 0 timed for hold, worst setup slack 959.6 ps
    UNSET shift constraints/shift.sdc:30 unset_path_exceptions setup, no endpoint of its own
    UNSET shift constraints/shift.sdc:31 unset_path_exceptions setup, no endpoint of its own
    EXCEPTION shift constraints/shift.sdc:35 set_max_delay endpoints 43, 43 bounded by a path delay, 0 timed for hold, worst setup slack 415.7 ps
    EXCEPTION shift constraints/shift.sdc:37 set_max_delay endpoints 33, 33 bounded by a path delay, 0 timed for hold, worst setup slack 959.6 ps
    TOTAL shift: path exceptions 10, case analyses 1, endpoint sum 23200 (15168 without the removed ones), distinct excepted endpoints 11552 of 24831 timed

The worst slack of a matched path can come from another exception on the same path (rows 5 and 11 in ``shift``), so the slack column of the table names the bound that times the worst path.
