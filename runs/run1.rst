Run 1: first synthesis and placement
====================================

RTL at commit 50ce855 with ``FILTER_DEPTH`` 32. ORFS with the project's hooks, 8 threads.

Synthesis
---------

Yosys mapped the block to 71,372 cells (7,032 of them ABC buffers, 8,799 flops, 79 clock gates) and 16,234 um2 with the macros.
The plan expected 43,000 cells. The table by unit is in ``doc/plan.rst`` (section Size).
The lag estimator alone took 20,906 cells against 5,500 planned, and the two filters cost about 620 cells per step of depth.

Decision: every allowed depth is over the planned size, so ``FILTER_DEPTH`` went to 16, the smallest allowed. No function was removed.
The die was sized from this run at 54%: 248.4 um x 124.2 um.

Placement
---------

At detailed placement (SS, ideal clocks, placement parasitics)::

    WNS -64.7 ps, TNS -9,741 ps, core_clk period_min 1,240.7 ps
    worst path u_logger.oldest[0] -> u_replay.cur_ptr[48], 20 cell levels,
    arrival 1,169.7 ps against 1,117.3 ps required

The path ran from the logger's write queue through the bank-conflict compare, the history arbiter's grant and the replay step into the replay scheduler's per-thread pointer.
Fix (commit 86254a2): the logger's writes, index inserts and part counts leave through flops, so the arbiter sees only registers from the logger. The extra cycle on the log write path is not on the miss-to-prefetch path.

Global route trial on the placed database: overflow 0 on M2 to M7, usage M2 41.1%, M3 38.6%, M4 25.4%, M5 9.6%, M6 7.4%, M7 0.9%.
