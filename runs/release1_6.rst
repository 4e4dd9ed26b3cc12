Release 1.6
===========

Release 1.6 is the layout of the RTL frozen at ``3e89af8`` (``doc/plan.rst``, section RTL freeze): release 1.5's
RTL (``c7f1cb1``) with the distance counter's update in the order of doc/interface.rst. A visit's releases and
first uses are taken off, clamped at 0, before its reservation is added, so a first use that comes while the
count is 0 is lost, also when the stream fetches in the same cycle.

Status: **not signed off yet**. The build and its record run are made (sections below); ``make release`` of the
release 1.6 build is not yet run. Until it ends ``SIGNOFF PASS``, release 1.5 (``runs/release1_5.rst``) is the
design of record.

How it is made
--------------

- A fresh clone of ``3e89af8`` in a cache folder, with ``build/`` linked to an empty folder, on a 15-core machine
  with 47 GB. Command: ``make eco NUM_CORES=8``, started at 07:32 on the build machine's clock. The flow is that
  of release 1.5 (``02341ba``); no flow input but the RTL changed.
- Synthesis gave 61,529 cells and 15,080.9 um2 with the macros (release 1.5: 61,627 and 15,085.7 um2).
- After the tree stage the core_clk flops arrived from 276.1 to 312.2 ps at SS (``FLW-0042`` of
  ``flow/cts_post.tcl``; release 1.5: 276.5 to 315.7 ps), with setup +16.0 ps and hold +9.75 ps in the flow's view
  and 1,088 hold buffers (release 1.5: +15.25 and +9.76 ps, 987).
- Global route: setup +14.7 ps and hold +10.0 ps (flow view), no overflow, 67,171 standard cells with the tap and
  fill cells, 8,793.3 um2 (release 1.5: +15.7 and +10.0 ps, 67,044 cells).
- Detailed route ended at 09:17 with 0 router markers (62.8 min), 491,408 um of wire and 779,380 vias (release 1.5:
  474,908 um and 762,202 vias).
- Routed database (``6_final`` of the base variant, flow view): setup -12.2 ps, hold -1.4 ps; the ECO repairs these
  (release 1.5: -8.8 and +1.4 ps).
- ECO clock trim: five rounds took the core_clk flops from 253.3 to 300.9 ps (skew 47.6 ps) to 273.4 to 295.8 ps
  (22.3 ps) at SS with 42 clock buffers resized, and Vt recovery gave 738 SLVT cells their LVT twin. Before round
  1 the flow's view read setup -29.08 ps at SS and hold +1.56 ps at FF, with 8 slew misses at SS.

ECO
---

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Route
     - Timing after the round (flow view, extracted)
   * - 1 (clock trim list)
     - 42 clock buffers resized, 738 SLVT cells to their LVT twin, 3 buffers on 2 nets for slew, 19 cells resized
       (7 up, 12 to a faster Vt), 2 hold buffers; 144 nets changed
     - whole block (62,528 nets): 27,915 violations after the first pass, 0 after the eighth; 491,492 um; 66.7 min
       of detailed route
     - setup -13.17 ps at SS, hold +14.17 ps at SS and -1.53 ps at FF, 17 slew misses at SS and 34 at FF
   * - 2
     - 3 buffers on 2 nets for slew, 70 cells resized (14 up, 56 to a faster Vt), 3 hold buffers; 252 nets changed
     - changed nets; the first attempt stopped at a pin without access point
       (``u_index.insert_set[14]$_DFF_P_/SE``, ``DRT-1231``), whose net was routed again; 0 router markers after
       29.5 min; 491,508 um
     - setup +9.61 ps at SS, hold +14.21 ps at SS and +3.55 ps at FF, 20 slew misses at SS and 50 at FF
   * - 3
     - clock Vt trim: 76 leaf clock buffers to a twin of another Vt, core_clk flops from 271.4 to 303.4 ps (skew
       32.0 ps) to 274.1 to 300.2 ps (26.1 ps) at SS; 0 endpoints below 2 ps of hold slack at FF; 1 net misses a
       slew or capacitance limit in round 2's extraction
     - not reached
     - the round stopped with ``FLW-0093``: net ``net12403`` (one driver, 122 loads within about 15 by 13 um) is
       driven by ``BUFx24_ASAP7_75t_SL``, the strongest buffer of its Vt, so no stronger driver rids it of its
       slew miss

The build stops there. A scratch session that read round 2's database and extraction (``report_check_types``
and ``report_net``, outside the repository) shows the miss: slew at the net's loads up to 332.3 ps at SS and
365.0 ps at FF (``_075193_/A``) against the 320 ps limit, 20 load pins over at SS; no capacitance miss. The driver
is ``wire12406``, a ``BUFx24_ASAP7_75t_SL`` that the placement repair put in for wire length, at (159, 53) um; the
net has 122 loads and 86.5 to 105.3 fF at SS (57.3 to 76.2 fF of pins, 29.1 fF of wire). Round 3 resizes drivers
only; a net whose strongest driver still misses its limit needs its loads split over two drivers, which no ECO
round does yet. Not run on this build: the rest of round 3, the final report and
GDS, the record run, ``make signoff`` and ``make release``.

Open
----

- ECO round 3 stops on ``net12403`` (section ECO).
- Size: 61,529 cells after synthesis against release 1.1's 61,106 and release 1.5's 61,627; standard cells after
  the ECO are not yet measured.
