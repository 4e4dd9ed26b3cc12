Activity files
==============

This page is written by ``scripts/activity_readme.sh``, and the two files beside it by ``scripts/power_activity.sh``, both from ``make power-ratio``, which rebuilds them from the database of record.

The files are SAIF, compressed with gzip, for the standard cells and macros of ``osimo_ipf``.
The design's scope in them is ``power_trace_top/bench/dut``.
They come from the testbench ``osimo_ipf_tb``, under ``scripts/power_trace_top.sv``, simulated by Verilator on the netlist that OpenROAD ``write_verilog`` wrote from ``build/flow/results/asap7/osimo_ipf/eco/6_final.odb`` at commit ``232e3b5``.
The cells are zero-delay models made from the TT Liberty files, so glitches are not counted.

Clocks in both runs: ``core_clk`` at 1.176 ns (850 MHz), ``reg_clk`` at 5.0 ns (200 MHz), as the bench applies them.
The power is that of the standard cells at TT (0.7 V, 25 C) with the parasitics extracted from the same database, from ``scripts/power_ratio.tcl`` with each file's activity over its window. Macro power is not in it.

.. list-table::
   :header-rows: 1

   * - File
     - Bench run
     - Window
     - Cycles of core_clk
     - Standard-cell power
   * - ``virus.saif.gz``
     - ``+test=virus +period_ns=1.176``
     - 2479.3020 ns to 3757.6140 ns, the longest stretch in which both prefetch channels send
     - 1087
     - 22.741 mW
   * - ``workload.saif.gz``
     - ``+test=workload +period_ns=1.176``
     - 331.9260 ns to 3735.2700 ns, from the first record accepted to the last request sent
     - 2895
     - 15.562 mW

The virus draws 1.461 times the workload's standard-cell power.
The virus window holds the 1,000 cycles that the testbench measures.
The workload window holds the testbench's own window, from the first record presented until the lanes are empty, and the requests that follow it.
Reset, the clear pass, the register accesses before and after the traffic, and the quiet end of each run are left out.
