Osimo-IPF interface
===================

Osimo-IPF sits between the L2 tag pipelines of one core cluster (west), the L2 fill arbiter (east) and the cluster's control bus (south).
This page states what is seen at every port and register, fully enough to verify the block from its pins.
The reasons behind the rules are in ``plan.rst``.

Conventions
-----------

- ``core_clk`` is 850 MHz (1.176 ns). ``reg_clk`` is 200 MHz (5.0 ns) and asynchronous to ``core_clk``. ``reg_clk`` may stop while no register access is in progress.
- All ports are sampled and driven on the rising edge of their clock.
- A cycle number counts ``core_clk`` rising edges. Cycle 0 of a record is the cycle in which ``missK_valid`` and ``missK_ready`` are both high.
- A line address is a 40-bit cache-line number. A 4 KB page holds 64 lines, so a line's page is ``line[39:6]``.
- Eight threads (``tid`` 0 to 7) share the block. A *leader* thread's misses are logged. Every other thread is a *trailer*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock.
   * - ``core_rst_n``
     - in
     - async
     - Core-domain reset, active low. Asynchronous at the pin.
   * - ``reg_clk``
     - in
     -
     - Register-port clock.
   * - ``reg_rst_n``
     - in
     - async
     - Register-port reset, active low. Asynchronous at the pin.
   * - ``missK_valid``
     - in
     - core
     - Lane K (K = 0, 1) carries a record.
   * - ``missK_ready``
     - out
     - core
     - Lane K accepts a record in this cycle.
   * - ``missK_line[39:0]``
     - in
     - core
     - Line address.
   * - ``missK_tid[2:0]``
     - in
     - core
     - Thread.
   * - ``missK_type``
     - in
     - core
     - 0: instruction miss. 1: first use of a prefetched line.
   * - ``pfK_valid``
     - out
     - core
     - Channel K sends one prefetch request in this cycle.
   * - ``pfK_line[39:0]``
     - out
     - core
     - Line to prefetch.
   * - ``pfK_tid[2:0]``
     - out
     - core
     - Thread the line is fetched for (the trailer).
   * - ``pfK_credit``
     - in
     - core
     - One credit returned per cycle high.
   * - ``pfK_credit_ready``
     - out
     - core
     - The channel counts credits. Low in reset and while the block is not open.
   * - ``reg_req``
     - in
     - reg
     - Four-phase request.
   * - ``reg_we``
     - in
     - reg
     - 1: write, 0: read. Held while ``reg_req`` is high.
   * - ``reg_addr[7:0]``
     - in
     - reg
     - Register number. Held while ``reg_req`` is high.
   * - ``reg_wdata[31:0]``
     - in
     - reg
     - Write data. Held while ``reg_req`` is high.
   * - ``reg_ack``
     - out
     - reg
     - Four-phase acknowledge.
   * - ``reg_rdata[31:0]``
     - out
     - reg
     - Read data, valid while ``reg_ack`` is high.
   * - ``scan_en``
     - in
     - core
     - Scan shift enable. 0 in functional mode.
   * - ``scan_mode``
     - in
     -
     - Test mode. 0 in functional mode.
   * - ``scan_in[15:0]``
     - in
     - core
     - Scan chain inputs. Chain 15 is in the ``reg_clk`` domain.
   * - ``scan_out[15:0]``
     - out
     - core
     - Scan chain outputs. Tied low in the RTL, connected by the flow.

Miss intake (west)
------------------

A record transfers in every cycle in which ``missK_valid`` and ``missK_ready`` are both high.
``missK_ready`` does not depend on ``missK_valid``.
It is high in every cycle in which the core domain is out of reset, the clear pass after reset is done, and no memory BIST runs.
So the block accepts two records every cycle in normal operation, and nothing downstream back-pressures the intake.
A record that the block cannot serve is dropped and counted in a statistics register (table below).

Record types:

- A type-0 record from a leader thread is a *leader miss*. It is logged.
- A type-0 record from any other thread is a *trailer miss*. It is looked up in the index, and a hit can start a prefetch stream.
- A type-1 record is a *first use* of a line that this block prefetched. It lowers the distance counter of one stream.

The miss filter holds the lines of the last ``FILTER_DEPTH`` (16) type-0 records that it passed, in FIFO order.
A type-0 record whose line is in the filter is dropped.
When both lanes carry type-0 records of the same line in one cycle, lane 1's is dropped and lane 0's is served.
Type-1 records are never filtered.

Prefetch channels (east)
------------------------

Each channel has a credit counter of 0 to 8.
A request (``pfK_valid`` high for one cycle) needs a credit and uses one.
The receiver returns a credit with ``pfK_credit`` high for one cycle when it frees an entry.

- ``pfK_credit_ready`` is low while the core domain is in reset, during the clear pass and during BIST, and the counter is held at 0.
- While ``pfK_credit_ready`` is low the receiver must send no credit. A credit pulse then is ignored.
- When ``pfK_credit_ready`` rises, the receiver returns one credit for each entry that is free at that time, and later one for each entry as it frees.
- A credit pulse that would take the counter above 8 is an error. The counter stays at 8 and the sticky flag ``STATUS.credit_error`` of the channel is set.
- A request is sent only when the counter is above 0 at the start of the cycle. A credit pulse in the same cycle is counted from the next cycle on.
- ``pfK_valid`` is low in every cycle in which ``pfK_credit_ready`` is low, including the first cycle of BIST, of a clear pass and of a core reset.

Within a channel the records of one stream go out in the order they were fetched, each record's lines as below, except that start records can go ahead of a partly sent record.
There is no order between the channels.
The duplicate filter holds the last ``FILTER_DEPTH`` lines sent on the two channels together. Neither channel sends a line that the filter holds.
Both channels are compared with the filter as it stood at the start of the cycle.
When both channels hold the same line in one cycle, channel 1's line is dropped and counted in ``STAT_DUPLICATES``, even if channel 0 has no credit then. Channel 0 sends it when it has one.
``pfK_tid`` is the trailer thread of the stream.

Register port (south)
---------------------

A transfer is a four-phase handshake on ``reg_clk``:

1. The master drives ``reg_we``, ``reg_addr``, ``reg_wdata`` and raises ``reg_req``.
2. The block performs the access in the core domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid from the edge at which ``reg_ack`` is first seen high until ``reg_req`` falls.
3. The master lowers ``reg_req``. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must stay stable until then.
4. The block lowers ``reg_ack``. The master may raise ``reg_req`` again after it sees ``reg_ack`` low.

The block performs each access exactly once. A request takes at most 8 ``reg_clk`` cycles plus 4 ``core_clk`` cycles to acknowledge while the core domain is out of reset.

Registers
~~~~~~~~~

``reg_addr`` is the number of a 32-bit register. Unlisted numbers read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 68

   * - Addr
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4F495046.
   * - 0x01
     - ``CTRL``
     - RW
     - [0] ``enable``, reset 1. While 0 no stream starts and no record is replayed. Lines already fetched are still sent.
   * - 0x02
     - ``LEADER``
     - RW
     - [2:0] ``leader0``, reset 0. [6:4] ``leader1``, reset 0. [8] ``leader1_en``, reset 0. A write restarts the log (see below).
   * - 0x03
     - ``STATUS``
     - RO
     - [0] ``clear_done``, 0 while BIST or a clear pass runs. [1] ``bist_active``, 1 during BIST and during every clear pass. [2] ``credit_error`` of channel 0. [3] ``credit_error`` of channel 1. Both error flags are cleared by a core reset and by BIST.
   * - 0x04
     - ``BIST_CTRL``
     - WO
     - Writing 1 to [0] starts memory BIST. Ignored while BIST or the clear pass runs. Reads 0.
   * - 0x05
     - ``BIST_STATUS``
     - RO
     - [0] ``active``, as ``STATUS.bist_active``. [1] ``done``, set at the end of the clear pass that follows a BIST run. [13:2] ``fail``, one bit per macro, valid when ``done``.
   * - 0x08
     - ``STAT_ACCEPTED``
     - RO
     - Records accepted on both lanes.
   * - 0x09
     - ``STAT_FILTERED``
     - RO
     - Type-0 records dropped by the miss filter, both causes.
   * - 0x0A
     - ``STAT_LOGGED``
     - RO
     - Records written to the history log.
   * - 0x0B
     - ``STAT_LOG_DROPS``
     - RO
     - Closed records dropped because the log write queue was full.
   * - 0x0C
     - ``STAT_INDEX_HITS``
     - RO
     - Trailer look-ups that hit the index.
   * - 0x0D
     - ``STAT_LOOKUP_DROPS``
     - RO
     - Trailer look-ups dropped because the look-up queue was full.
   * - 0x0E
     - ``STAT_INSERT_DROPS``
     - RO
     - Index inserts dropped because the insert queue was full.
   * - 0x0F
     - ``STAT_STARTS``
     - RO
     - Streams opened or re-synchronised.
   * - 0x10
     - ``STAT_START_DROPS``
     - RO
     - Index hits that started no stream for lack of room (lanes, open queue, or a start of the same thread in flight) or ``CTRL.enable`` at 0.
   * - 0x11
     - ``STAT_START_FAILS``
     - RO
     - Index hits whose record failed confirmation. A hit whose start is cut by a ``LEADER`` write or by BIST may be counted as none of starts, drops and fails.
   * - 0x12
     - ``STAT_SENT0``
     - RO
     - Requests sent on channel 0.
   * - 0x13
     - ``STAT_SENT1``
     - RO
     - Requests sent on channel 1.
   * - 0x14
     - ``STAT_DUPLICATES``
     - RO
     - Lines dropped by the duplicate filter.
   * - 0x15
     - ``STAT_USES``
     - RO
     - First uses charged to a stream.
   * - 0x16
     - ``STAT_USES_LOST``
     - RO
     - First uses that matched no stream of their thread.
   * - 0x17
     - ``STAT_FREED``
     - RO
     - Streams freed because the log overtook them.

Statistics registers count up by the number of events in a cycle, wrap at 2^32, are cleared by a core reset and keep their value through BIST.
Macro fail bits in ``BIST_STATUS.fail``: bits 0 to 7 are history banks 0 to 7, bits 8 and 9 index macros 0 and 1, bit 10 context word A, bit 11 context word B.

Prefetch behaviour
------------------

This section gives the rules that a reference model needs. ``plan.rst`` gives the pipeline.

Log
~~~

- Each leader has one *open record*: a base line and an 8-bit footprint.
- A leader miss to line ``L`` folds into the open record when ``L`` is 1 to 8 lines above the base in the same 4 KB page. It sets footprint bit ``L - base - 1``.
- Any other leader miss closes the open record and opens a new one with base ``L`` and an empty footprint.
- An open record that has not changed for 64 cycles is closed at the end of the first cycle from then on in which misses close fewer than two records, unless a miss of its leader folds into it in that cycle.
- Every leader miss of the record's part restarts the 64-cycle count, including a fold onto a footprint bit already set.
- A closed record is written to the log with its leader thread and a 13-bit sequence tag, and the index learns its base line.
- With ``leader1_en`` at 0, leader 0's records fill all 2,048 log positions in order. With ``leader1_en`` at 1, each leader has its own 1,024 positions, so consecutive records of one part always belong to the same leader.
- Lane 0's record is handled before lane 1's in the same cycle.
- A write to ``LEADER`` closes no record. It discards both open records, sets both log parts to empty and frees every stream. Index entries are kept, and stale ones fail confirmation.

Stream start
~~~~~~~~~~~~

A trailer miss to line ``M`` that passes the filter is looked up in the index.
On a hit at log position ``p``, record ``p`` and, if it is already written, record ``p + 1`` are read.
Record ``p`` must hold line ``M`` and be the newest record at position ``p``. Record ``p + 1`` must follow it in sequence.
If record ``p`` fails, nothing is sent and no stream changes.

On success the trailer's stream is opened or re-synchronised:

- If the thread's current stream is valid and ``p`` lies from 16 records behind to 63 records ahead of its replay position in cycle 4, after any fetch that the stream made since the miss, that stream is re-synchronised.
- Else a stream of the thread is opened in a free slot, or in the slot the replacement rule picks.
- The replay position becomes the record after the last one read.

Record ``p`` sends its footprint lines, but not ``M`` itself. Record ``p + 1`` sends its own line and its footprint lines up to 8 lines in all.

Replay and the distance counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has a distance counter ``D`` that counts lines sent and not yet used, plus lines reserved for records fetched and not yet expanded.

- A stream start sets ``D`` to 8 for record ``p`` alone, or 16 for ``p`` and ``p + 1``.
- A replayed record reserves 9 lines (its own line and 8 footprint lines) when it is fetched.
- When a record is expanded, the lines it will not send are released. A line dropped by the duplicate filter is released.
- A first use charged to the stream lowers ``D`` by 1. ``D`` never goes below 0. A first use that comes while ``D`` is 0 is lost, also when the stream fetches its next record in the same cycle.
- The lines *ahead* are the lines sent or queued and not yet used. With no record of the stream in flight, ``D`` counts them.
- A stream *stops* when its lines ahead reach 16, and resumes when they fall below 8. Until it stops, it fetches its next record while fewer than 16 lines are ahead.
- A fetched record keeps only the lines that fit under 16 lines ahead. The room is set in the cycle before the record is expanded and counts every first use and release that has reached the counter by then. A record that fills its room takes the stream to 16 lines sent or queued. It stops the stream at the stream's next update, even when first uses come, or lines then queued are dropped as duplicates, in between.
- A record with more lines than its room is cut. The stream fetches it again when it resumes, and sends the rest from the first line that the cut read did not keep. So a stream never has more than 16 lines ahead, and for every record size it stops when its lines sent or queued reach 16.
- A stream has at most two replayed records in flight. It fetches a second record while the first is in flight only when the first can neither be cut nor fill its room (its room is above 9 lines), and only while ``D`` is below 16.
- A replayed record sends its own line and then its footprint lines that lie in its 4 KB page, in ascending order.
- A stream that reaches the newest record waits. It resumes within 20 cycles after its part logs the next record. A stream that the log overtakes by its part's size is freed.
- Lines of records already fetched are still sent after their stream is replaced, re-synchronised or freed.

A first use of thread ``t`` to line ``L`` is charged to the valid stream of thread ``t`` whose last sent line lies in the same page as ``L`` (by the low 12 bits of the page number), else to thread ``t``'s current stream.
A first use that arrives between a trailer miss of its thread and the open of the new stream (up to about 8 cycles), or in the cycle in which a page tag changes, may be charged as before or as after that change. The choice is free.
A trailer miss that passes the filter, of a thread whose current stream is stopped, sets that stream's ``D`` to 0 at the stream's next update. Reservations and releases that arrive after the miss still count.

Latency
~~~~~~~

With no other traffic, a trailer miss accepted in cycle 0 that starts a stream gives its first request at the east port in cycle 8. A look-up that arrives in the second cycle of an index insert waits one cycle, so such a start takes 9 cycles.

Resets
------

Each domain's reset is synchronised on its own clock, on assertion and on release.
A reset pin must stay low for at least three rising edges of its clock with the clock running.

Core reset alone (``core_rst_n`` low, ``reg_rst_n`` high):

- Two ``core_clk`` edges after the pin falls, ``missK_ready``, ``pfK_valid`` and ``pfK_credit_ready`` are low. They fall at a clock edge, never between edges.
- One edge later every core flop is in its reset state.
- After the pin rises, the 12 macros are cleared (256 cycles). Then ``STATUS.clear_done`` is 1 and ``missK_ready`` and ``pfK_credit_ready`` rise.
- Credit counters restart from 0. The receiver returns its free entries when ``pfK_credit_ready`` rises.
- A register access that arrives during the core reset waits, with ``reg_ack`` low, until the core domain leaves reset, and is then performed. Registers hold their reset values at that time.
- A handshake that the core reset cuts is neither repeated nor lost: an access performed before the reset keeps ``reg_ack`` high until ``reg_req`` falls, even while the reset lasts, and is not performed again.

Register-port reset alone (``reg_rst_n`` low, ``core_rst_n`` high):

- Two ``reg_clk`` edges after the pin falls, ``reg_ack`` is low.
- The master must lower ``reg_req`` while ``reg_rst_n`` is low.
- Core state, statistics and configuration are kept.
- A handshake cut by the reset is finished on the core side and never repeated. An access the core domain had not seen is lost.

Memory BIST
-----------

Writing ``BIST_CTRL`` starts March C- with a solid and a checkerboard background on all 12 macros.
While it runs, ``missK_ready`` and ``pfK_credit_ready`` are low, every stream is freed and the log is emptied.
After BIST the clear pass runs, and then the block opens as after a core reset.
BIST with its clear pass takes 5,376 cycles with the ports closed (two backgrounds of 2,560 and the clear pass of 256).
``BIST_STATUS.done`` and ``fail`` keep their values until the next BIST run or core reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Both lanes carry type-0 records of one line in one cycle
     - Lane 1's record is dropped and counted in ``STAT_FILTERED``. Lane 0's is served.
   * - A leader miss and a trailer miss in one cycle
     - Independent. The trailer's look-up sees the index as it was before the leader's record closes.
   * - Two leader misses of one leader in one cycle
     - Lane 0's is applied first, then lane 1's.
   * - A miss and a first use for one stream in one cycle
     - Both apply. The first use lowers ``D``, and the miss resets ``D`` to 0 if the stream is stopped. The order is free because the reset wins.
   * - Two first uses for one stream in one cycle
     - Both count.
   * - A look-up and an insert on one index set
     - Look-ups go first. An insert goes first when more than 4 inserts wait. A look-up never sees half an insert.
   * - A history bank wanted by a log write and a read
     - The write goes first. The read waits a cycle and retries.
   * - A stream start and a replay read in one cycle
     - The start goes first. The replay read retries.
   * - A stream open and a replay step on one stream
     - The open goes first and the replay step is cancelled. The stream replays from its new position.
   * - Both channels hold the same line in one cycle
     - Channel 1's line is dropped and counted in ``STAT_DUPLICATES``, even if channel 0 has no credit then. Channel 0 sends it when it has one.
   * - A register access during a core reset
     - Waits without ``reg_ack`` and is performed after the reset.
   * - A credit pulse while ``pfK_credit_ready`` is low
     - Ignored.
   * - A credit pulse and a request in one cycle
     - Both apply. The counter does not change.
   * - A write to ``BIST_CTRL`` while BIST runs
     - Ignored.
