Release 1.0
===========

Release 1.0 is run 6's design, rebuilt from a clean checkout by one command and held to the release bars of ``signoff run --release``.

How it was made
---------------

- A fresh clone of commit ``d50f24e``, with ``build/`` linked to an empty cache folder, on a 15-core machine with 47 GB.
- One command, at 8 threads::

      make release NUM_CORES=8

- It ran synthesis, floorplan, placement with scan, clock tree, route, final stage, GDS and the ECO stage, then the project's own checks (clock tree, reset X check, scan flush, check tests, SLVT share, power ratio, power at each corner), the hand-off views, and ``signoff run signoff/osimo_ipf.toml -j 8 -D results=build/flow/results/asap7/osimo_ipf/eco -D final=6_final --release``.
- It took 11,584 s (3 h 13 min) in all: 7,720 s to the ECO stage's GDS, then the project's checks and the views, then the sign-off run, whose longest check was ``faults`` (1,832 s).
- A first attempt in the same clone stopped in global placement (``mv`` of the stage's log found no file), because a ``make eco`` started a few minutes before in the same build folder was still running below the stopped make. The build folder was emptied and ``make release`` started again alone; the times above are of that second run.

Result
------

``SIGNOFF PASS osimo_ipf: 31 passed; not applicable: frozen, antenna, levels``, with ``--release`` (nothing may be open) and an empty ``signoff/pending``.

- The ECO database ``6_final.odb`` has the SHA-256 of run 6's (``91e4d720676d7d11...``), so the layout is run 6's bit for bit. ``views/MANIFEST.csv`` now gives the sizes and SHA-256 of this run. Only the GDS's SHA-256 differs from run 6's, because its header holds its write time.
- ``rebuilt``: the committed LEF, 5 Liberty files and 2 SDC files equal the ones that the run built (8 of 8).
- ``record``: every figure of ``runs/signoff.csv`` was measured again with the same value (35 of 35).
- ``faults``: 18 of 18 planted faults caught, in 1,832 s. The 15 bench faults and the 2 macro faults are listed in ``doc/design_review.rst``. The release-only fault ``r9_sparse_mesh`` took the drop on ``VDD`` from 1.34% (9.37 mV) to 6.71% (47.0 mV), against the limit of 2.4% at virus power, worst at ``u_ctx_a.u_ram`` (175.6, 109.0 um) in both.
- ``lock``: 2 of 2 (the clone lies beside the main checkout, so the locked copy was found).
- The project's own checks gave run 6's figures: skew 29.4, 27.4 and 28.4 ps at SS, TT and FF, insertion delay up to 286.5 ps at SS, SLVT share 12.6% (8,369 of 66,316 cells), power ratio 1.494 (24.567 over 16.447 mW), 16 scan chains with 7,880 flops flushed, and the reset X check over 496 ``core_clk`` and 115 ``reg_clk`` cycles.
- ``make power-corners``: virus 54.27, 58.17 and 65.50 mW and workload 47.80, 50.04 and 54.83 mW at SS, TT and FF, as in run 6.
- ``runs/activity``: the two SAIF files are byte for byte the committed ones. Their page was written again by ``scripts/activity_readme.sh`` and now gives the clocks and the power of each window.

Check lines of the sign-off run, as it printed them (notes left out; ``build/signoff/osimo_ipf/report.json`` holds every item)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  crossings    10 of 10 items passed, 187 s
    PASS  lvs          7 of 7 items passed, 198 s
    PASS  parasitics   3 of 3 items passed, 208 s
    PASS  electrical   13 of 13 items passed, 208 s
    PASS  slack        36 of 36 items passed, 209 s
    PASS  corners      11 of 11 items passed, 209 s
    PASS  coverage     3 of 3 items passed, 371 s
    PASS  macros       11 of 11 items passed, 417 s
    PASS  clocks       16 of 16 items passed, 674 s
    PASS  exceptions   3 of 3 items passed, 674 s
    PASS  constrained  19 of 19 items passed, 674 s
    PASS  sdc          23 of 23 items passed, 674 s
    PASS  bench        16 of 16 items passed, 696 s
    PASS  power        4 of 4 items passed, 746 s
    PASS  routing      5 of 5 items passed, 752 s
    PASS  rtl          6 of 6 items passed, 817 s
    PASS  ir           2 of 2 items passed, 860 s
    PASS  gatesim      24 of 24 items passed, 861 s
    PASS  drc          3 of 3 items passed, 923 s
    PASS  mutants      2 of 2 items passed, 957 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       18 of 18 items passed, 1832 s
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS osimo_ipf: 31 passed; not applicable: frozen, antenna, levels

Pre-test of the release-only fault
----------------------------------

Before the sign-off run reached it, ``r9_sparse_mesh`` was run alone on a copy of the new ECO database, from a copy of the configuration without ``release = true`` and with every other fault left out, by ``signoff run ... --only faults --out build/so_r9`` at 4 jobs: caught by ``ir`` (VDD 6.7137%, 47 mV; the same database without the fault 1.3389%, 9.37 mV) in 885 s. That copy of the configuration is not committed.

What the release does not change
--------------------------------

The open items of the README stand as before: the stopped-stream half of review case S3 has no planted fault of its own, the skew margin at SS is 0.6 ps, the latency run's contended burst reaches its 10-cycle limit, and the mutant survivors are listed with their reasons in ``doc/plan.rst``.
