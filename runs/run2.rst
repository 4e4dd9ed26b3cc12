Run 2: flow constraints and hold repair
=======================================

RTL with ``FILTER_DEPTH`` 16 and the registered logger writes. 8 threads.

Scan mode left free
-------------------

Detailed placement read::

    WNS -1,616 ps, TNS -426,529 ps

The flow SDC left ``scan_mode`` free. The port outputs are gated by the synchronised reset, which ``scan_mode`` selects from the pin, so ``scan_mode`` to ``reg_ack`` was timed through the crossing bound with the register port's 2 ns input delay.
Fix: ``constraints/flow.sdc`` holds ``scan_mode`` at 0. Its test paths are timed in sign-off's shift mode. Only ``scan_en`` stays free, so the shift paths still get hold repair.

A second miss of the same kind showed after global route: repair chased ``scan_en`` to the scan-enable pins of ``reg_clk`` flops through the 1,176 ps crossing bound.
``scan_en`` changes only between shift and capture of the 100 MHz shift clock, so the flow SDC now lets it arrive with the clock edge.

Clock tree and hold
-------------------

::

    setup repair: 682 endpoints, WNS -149.3 ps -> +0.4 ps
    hold repair:  5,920 endpoints, WNS -58.9 ps, 8,022 hold buffers
    after detailed placement: setup +0.62 ps, hold +15.97 ps (slow and fast together)

Most hold endpoints are scan inputs, where the chain's direct Q-to-SI wire is shorter than the skew between neighbouring flops.
The project's clock script failed the plan's budgets (SS insertion 292.6 to 386.8 ps, skew 94.2 ps).

The detailed route of this run was stopped, because run 3 carries the same RTL with the corrected flow SDC from placement on, and two detailed routes do not fit in memory together (24 GB each).
