Osimo-IPF specification
=======================

Osimo-IPF is the temporal instruction-stream prefetcher on the shared L2 of one server core cluster.
Four two-thread cores share the L2, so eight threads feed the block, and the chip carries 16 copies.
One or two *leader* threads run ahead. Their instruction misses are logged as records in a history log.
The other threads are *trailers*. When a trailer misses on a line that the log holds, the block opens a *stream* for it and replays the leader's records ahead of the trailer as prefetch requests to the L2 fill arbiter.

The block is one flat level, ``osimo_ipf``, in ASAP7 at 850 MHz, with about 50,000 standard cells and 12 SRAM macros.
Ports, registers and the rules seen from outside are in ``interface.rst``. This page gives the design behind them.

Data formats
------------

Line addresses are 40-bit cache-line numbers. A 4 KB page holds 64 lines, so the page is ``line[39:6]``.

History record, 64 bits (``record_t`` in ``ipf_pkg``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:24
     - ``line``
     - Base line, the miss that opened the record
   * - 23:16
     - ``footprint``
     - Bit i set: the leader missed on ``line + 1 + i`` while the record was open, in the same page
   * - 15:13
     - ``tid``
     - Leader thread
   * - 12:0
     - ``seq``
     - Low 13 bits of the count of records written to this record's log part

Index entry, 32 bits, two per macro word (low half even way, high half odd way): ``valid``, ``tag[19:0]``, ``pos[10:0]``.
The set is ``line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32]`` and the tag is ``line[39:20] ^ line[19:0]``.
Different lines can share set and tag, so every hit is confirmed against the full line in the record.

Context word A (``u_ctx_a``, written only by ``ipf_replay``): ``valid``, ``gen[2:0]``, ``tid[2:0]``, ``part``, ``leader[2:0]``, ``ptr[12:0]`` in the low 24 bits, and ``last[12:0]``, the record read last, above them.
Context word B (``u_ctx_b``, written only by ``ipf_lag_est``): ``skip[3:0]``, ``short``, ``flight[1:0]``, ``lag[11:0]``, ``dist[4:0]``, ``stop``, ``useful[7:0]``, ``epoch[2:0]`` and ``shadow[12:0]``.
The layouts are the packed structs ``ctx_word_a_t`` and ``ctx_word_b_t`` in ``ipf_pkg``. Unused bits are written 0.

A context (stream) id is ``{thread, slot}``: 64 contexts, 8 per thread.

The log
-------

The log has 2,048 positions. Position ``p`` lives in history bank ``p mod 8`` at row ``p div 8``.
With one leader (``leader1_en`` = 0) the whole log is part 0. With two leaders each leader has a part of 1,024 positions: part 0 holds positions 0 to 1,023 and part 1 positions 1,024 to 2,047.
Each part has a 13-bit count ``countJ`` of the records written to it. The next record of part J goes to index ``countJ mod S`` of the part (S = 2,048 or 1,024) and carries ``seq = countJ``.
Splitting the log by leader keeps records ``p`` and ``p + 1`` of one part from the same leader, which the first prefetch of a stream start relies on (latency, below).

Pipeline and latency
--------------------

Cycle 0 is the cycle in which a record is accepted at the west port. Each row ends in a register, except where the macro's own input register stands.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``ipf_intake``
     - Port register
   * - 1
     - ``ipf_miss_filter``
     - Filter look-up, classify, stage-1 register
   * - 2
     - ``ipf_index``
     - Look-up queue bypass, set address to both index macros
   * - 3
     - ``ipf_index``
     - Index data, 4-way tag compare, hit register
   * - 4
     - ``ipf_replay``, ``ipf_history``
     - Written check, context choice, bank arbitration, addresses of ``p`` and ``p + 1`` to the banks, lane tags registered
   * - 5
     - ``ipf_xbar``, ``ipf_issue_lane``
     - Bank data through the crossbar into the lane input registers
   * - 6
     - ``ipf_issue_lane``
     - Confirm, line mask, head select, line register
   * - 7
     - ``ipf_dup_filter``, ``ipf_credit``
     - Duplicate look-up, credit check, output register
   * - 8
     - port
     - ``pfK_valid`` high

Eight cycles stand against the limit of ten. The two spare cycles are left for the west-to-east wires and are not spent in RTL.
Neither this path nor the one-cycle context update is pipelined further.

Units
-----

All units run on ``core_clk`` except the front end of the register port.
Every functional unit takes ``unit_rst_n``, which is the synchronised core reset held low while BIST or the clear pass runs.
Flops are reset synchronously. Data registers that are qualified by a valid bit have no reset.

Reset synchronisers (``ipf_rst_sync``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three plain flops in a row sample the reset pin on their own clock, so reset is synchronised on assertion and on release.
The second flop's output, ``port_rst_n``, resets the port flops and gates ``missK_ready``, ``pfK_valid``, ``pfK_credit_ready`` and ``reg_ack`` after their flops. Both inputs of that AND gate are flop outputs of the port's own clock, so the outputs still change only at clock edges.
The third flop's output, ``rst_n``, resets the logic behind them one clock later.
So the ports close at a clock edge, never between edges, and before the logic behind them is reset.
A multiplexer after each output selects the pin itself while ``scan_mode`` is 1, so the resets are controllable in test.
The first flop is the synchroniser's first stage and stays out of the scan chains.

Intake (``ipf_intake``, one per lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``missK_ready`` is a flop loaded with ``open`` (``clear_done & ~bist_active``) and gated by ``port_rst_n``.
- The port register holds valid, line, tid and type of the record accepted in cycle 0.
- ``rec_leader`` is set for a type-0 record whose tid is ``leader0``, or ``leader1`` with ``leader1_en``. ``rec_part`` is 1 for ``leader1`` when it differs from ``leader0``.

Miss filter (``ipf_miss_filter``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``DEPTH`` entries of valid and line, FIFO replacement, in clock-gated groups of 8 entries. ``DEPTH`` is a multiple of 8 from 16 to 48.
- A type-0 record hits when a valid entry holds its line. Lane 1's type-0 record also hits when lane 0 carries a type-0 record of the same line in that cycle. A hit is dropped and counted (``stat_hit``, ``stat_pair``).
- Type-0 records that pass are inserted, lane 0 first. Lane 0 is looked up against the entries as they were at the start of the cycle, and lane 1 against the entries after lane 0's insert, so lane 1 does not see an entry that lane 0 replaces.
- Type-1 records pass untouched.
- The stage-1 register holds per lane: ``lead_valid`` (passed leader miss), ``trail_valid`` (passed trailer miss), ``use_valid`` (first use), line, tid and part.

Logger (``ipf_logger``)
~~~~~~~~~~~~~~~~~~~~~~~

- One open record per part: valid, base line, footprint, 6-bit idle count.
- In cycle 2 the stage-1 leader misses are applied, lane 0 then lane 1. A miss 1 to 8 lines above the base in the same page sets its footprint bit. Any other miss closes the open record and opens a new one.
- An open record whose idle count reaches 63 is closed in a cycle with fewer than two miss-driven closes.
- Closed records enter a 4-entry write queue, up to two a cycle. A closed record that finds no room is dropped and counted (``stat_drop``).
- Each cycle the queue writes its oldest entry, and its second entry too when that goes to another bank. The position and the sequence tag are assigned at this write from the part's count, which then increments.
- Each write also sends an index insert (line and position) in the same cycle.
- Closed records pass a 3-slot register before the queue, and the writes, inserts and the counts seen by readers leave through a register stage. So the bank arbiter and the replay scheduler see only flop outputs from the logger. A reader that sees a count step in the cycle of the matching write is refused by the bank arbiter, because that bank is being written, and reads the new record a cycle later.
- ``restart`` (a write to ``LEADER``) discards open records and queued records, and sets both counts to 0.

Index (``ipf_index``)
~~~~~~~~~~~~~~~~~~~~~

- A 4-entry look-up queue (line, tid) takes up to two trailer misses a cycle. When it is full the newest requests are dropped and counted.
- An 8-entry insert queue (line, position) takes up to two inserts a cycle. When it is full the newest are dropped and counted.
- A look-up reads the set from both macros (ways 0 and 1 in ``u_idx_m0``, ways 2 and 3 in ``u_idx_m1``) and compares the four tags in the next cycle. A hit registers line, tid and position.
- The macros have no write mask. An insert reads the set, then writes back the whole word of the macro that holds the chosen way, with the other way's entry as read. A way with the same tag is overwritten in place. Else the way named by the set's 2-bit round-robin counter (flops) is replaced and the counter advances.
- An insert takes two cycles and no look-up runs in its second cycle. Inserts go first when more than 4 are queued, else look-ups go first. So the index serves one look-up a cycle, or one insert every two cycles.
- When the look-up queue is empty, a new request goes to the macros in the cycle it arrives (cycle 2).

History (``ipf_history``) and crossbar (``ipf_xbar``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``ipf_history`` is the bank arbiter. Log writes go first, then the stream-start read of ``p`` and ``p + 1`` (both banks must be free), then the replay read.
- A start read that is granted blocks the replay read in that cycle. A refused read is retried by its requester.
- ``ipf_xbar`` is an AND-OR selector of the eight bank outputs for each lane, driven by one-hot selects that ``ipf_replay`` registers in the cycle the read is issued.

Replay scheduler (``ipf_replay``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ipf_replay`` owns the context valid and generation vectors, each thread's current context and its replay position (flops), and word A.

Stream start, cycle 4:

- From the hit position ``p`` and the part's count it finds whether ``p`` has been written, the sequence tag of the newest record at ``p``, and whether ``p + 1`` is written (``p`` is not the newest record).
- The thread's current context is re-synchronised when it is valid, in the same part, and ``p`` lies from 16 records behind to 63 records ahead of its position. Else the lowest free slot of the thread is opened, else the slot in the thread's victim register.
- The start goes ahead when ``CTRL.enable`` is set, no start of the thread is in flight, the lag estimator's open queue has room, and each lane that gets a record has a free entry. Else it is dropped and counted. A start refused by the bank arbiter waits in a one-entry buffer and retries. A hit that finds the buffer busy is dropped.
- When granted, record ``p`` goes to the lane with more free entries and ``p + 1`` to the other. The lane tags carry kind (start-first, start-second), context, new generation (current + 1), expected sequence tag, leader and the demand line.

Confirm and open, cycle 6:

- The lane holding record ``p`` reports the confirmation. On success the context is opened: word A is written with valid, new generation, thread, part, leader and position (``p + 2``, or ``p + 1`` when only ``p`` was read), the valid and generation vectors and the current context of the thread are updated, and an open event goes to the lag estimator.
- The replay pipeline does not pick in the cycle after a start is granted, so word A's write port is free for the open.

Replay step:

- R0: pick the next runnable context round-robin among those that are valid and not being opened, when a lane has at least two free entries (one entry stays free for a start). Read word A. The lag estimator clears the context's runnable bit.
- R1: take word A, or the word written in the previous cycle when it was the same context (bypass). When the position's record is written and the context is not lapped, request the history read. When granted, write word A with the next position and the position read as ``last``, send a reservation event, and register the lane tags (kind replay). A context whose ``again`` flag is set reads ``last`` again and keeps its position. The request waits in the cycles in which the lag estimator's visit belongs to the open queue (``res_block``). A refused request, or one that finds no lane with two free entries, is held and retried, and R0 waits.
- A trailer miss of a thread with a valid current context sends a recover event for that context.
- A free event from the lag estimator clears the context's valid bit, and the thread's current context if it is that one. An open in the same cycle wins.

Lag estimator (``ipf_lag_est``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ipf_lag_est`` owns word B, the runnable vector, per-thread victim registers, per-context page tags and per-context event accumulators.

Events are collected in flops from all sources in the cycle they occur:

.. list-table::
   :header-rows: 1

   * - Event
     - Source
     - Effect
   * - Reservation
     - ``ipf_replay`` R1
     - +9 at the visit of the next cycle, which the reservation takes for its context
   * - Release
     - each lane at expansion (0 to 9 lines), each channel for a duplicate (1 line)
     - ``rel`` sum, subtracted at the visit
   * - First use
     - stage 1, type-1 records
     - ``use`` sum, subtracted at the visit, added to usefulness
   * - Fill
     - each channel for a line sent
     - page tag of the context becomes the line's page
   * - Recover
     - ``ipf_replay``, trailer miss
     - when the context is stopped, its counter is set to 0 at the visit
   * - Record end
     - each lane's release event
     - ``end`` count, subtracted from ``flight`` at the visit; a record that filled its room sets the ``reached`` flag; a cut record sets the context's ``again`` flag at once
   * - Open
     - ``ipf_replay`` at confirm
     - accumulators cleared, entry into the 4-entry open queue

An event carries the context's generation. It is counted only if it matches the context's generation, or the generation being opened in that cycle. So events of a replaced stream are dropped.

A first use of thread ``t`` is charged to the lowest slot of ``t`` whose page tag equals the line's page tag, else to ``t``'s current context, else it is lost and counted.

Visits. Each cycle the estimator reads word B of one context and, for a full visit, writes it back in the next cycle. Cycles are taken in frames of four:

- Slot 0: the sweep pointer steps once in every frame, round-robin over all 64 contexts. When the pointer's context is valid, slot 0 is kept from fetches and checks that context for a lap: the visit frees the context when its lag has reached the part size, and takes no events and writes nothing. So each valid context is checked at least every 256 cycles under any load. An invalid context needs no check, since an open takes a free slot before the victim, and its slot 0 may take a fetch or a full sweep visit.
- Slots 2 and 3 visit the head of the open queue first.
- A granted fetch takes the visit of any slot that these leave free, so the fetching context is visited in the next cycle.
- A slot of 1 to 3 with no fetch and no open visits the next context with pending events, round-robin, else the sweep's context.
- A *waiting* context has pending events and is not runnable, so no fetch of its own visits it: a stopped, recovered or woken stream, or one whose records have ended. When waiting contexts exist and no slot has visited a context with pending events for 3 cycles, the next slot of 1 to 3 is kept from fetches and visits a waiting context, round-robin over the waiting contexts. So waiting contexts are visited under any load, and a woken stream resumes within 20 cycles while fetches are granted in nearly every cycle.

The lap check takes no events because a full visit of a stream whose record has just ended would start its next record before the first uses of the next cycles are counted, with a smaller room: in the ``virus`` run a full visit in slot 0 gave 1.998 prefetches per cycle, the lap check 2.000 (run ``build/signoff_b36``).
A full visit takes the accumulators of its context and clears them in the same cycle. Events of that cycle count towards the next visit.
Back-to-back visits of one context take the previous result by bypass instead of the macro's read data.

The update, in one cycle:

- ``shadow`` (the replay position as the estimator knows it) steps by the reservation, unless the fetch reads a cut record again. At an open it is loaded from the open queue.
- ``lag = count - shadow`` of the context's part, one 12-bit add.
- ``dist = max(0, base - rel - use) + 9 * res``, where ``base`` is the stored ``dist``, 0 after a recover of a stopped context, or 8 or 16 at an open. The releases and first uses that a visit takes came before the reservation that it takes, so they are taken off first: a first use that finds the counter at 0 is lost, also when the same visit takes a fetch.
- ``flight`` steps by the reservation and back by the record ends. At an open it is 1 or 2.
- With ``flight`` at 0: ``stop`` is set when ``reached`` was taken or ``dist >= 16``, and cleared when ``dist < 8``; otherwise it is kept. At an open it starts clear.
- A visit that takes a reservation sets the fetch's room and skip count for the lanes (next section), stores ``skip + room`` in ``skip`` and sets ``short`` when the room is at most 9.
- ``useful`` is first halved once for each step of the thread's epoch since the context's own epoch, then increased by ``use``, saturating at 255. Reaching 255 steps the thread's epoch and halves the count, so all the thread's counts halve as they are visited. An open or a re-synchronisation starts the usefulness count from 0.
- The context is freed when ``lag`` reaches the part size. It is runnable when it is valid, not freed, ``lag > 0`` or its ``again`` flag is set, ``stop`` is clear, and either ``flight`` is 0, or ``flight`` is 1 with ``short`` and ``again`` clear and ``dist < 16``. A pick clears the runnable bit until the next visit.
- The thread's victim register holds a slot and its key ``{~stop, useful}``. A visit of the victim slot updates the key. A visit with a lower key takes the register. An open of the victim slot sets the key to its maximum.

Distance counter
~~~~~~~~~~~~~~~~

The counter follows "WearCore: A Core for Wearable Workloads", Section 4 and Figure 3: it counts up on fill and down on first use, stops a stream at 16 lines ahead and resumes it below 8.
Records here carry up to 9 lines, and a record's line count is known only after it is read.
So the counter includes reservations: a fetch reserves 9 lines, expansion releases the ones not sent, and a line counts from its reservation until its first use.
Word B's ``flight`` counts the stream's records fetched and not yet expanded: an open sets it to 1 or 2, a fetch adds 1, and each record's release event from a lane takes 1 off.
With ``flight`` at 0, ``dist`` counts the lines ahead (sent or queued, not yet used).

The room of a fetch is set by the visit that takes its reservation, in the cycle before the lane expands the record: ``room = 16 - (dist - rel_now - use_now - 9 * in_flight)``, where ``rel_now`` and ``use_now`` are the context's releases and first uses of that cycle and ``in_flight`` counts the records still in flight after that cycle's record ends. The two fetches of one stream are at least three cycles apart (pick, visit, pick), so every other record of the stream has ended by then and the room is exact: ``16`` less the lines ahead. The visit registers the room and the skip count for the lanes. The lane keeps the mask lines ranked from ``skip`` to ``skip + room - 1`` and cuts the lines above them.

A record whose kept lines equal its room takes the stream to 16 lines sent or queued. A line queued then and dropped later as a duplicate of another stream's line is released, so the stream can stop with fewer than 16 lines ahead; it resumes below 8. Its release event carries ``reached``, and the next visit with ``flight`` at 0 sets ``stop``, whatever first uses came after the record. A record with room for at most 9 lines (``short``) may be cut or reach 16, so no other fetch of the stream starts while it is in flight; a record with room for 10 or more lines can do neither, so a second fetch may follow it while ``dist < 16``. Since the first record's 9 reserved lines count in ``dist``, the second fetch never passes 16.

A cut sets the context's ``again`` flag. A cut record filled its room, so the stream stops at 16 and resumes below 8. Its next fetch reads the record again from word A's ``last`` field, keeps its pointer and the shadow, and starts at word B's ``skip``, the lines the cut read covered. With 8 or fewer lines ahead the room is at least 9, so a record read again is not cut again.
So a stream never has more than 16 lines ahead, and for every record size it stops when its lines sent or queued reach 16.
A stream start counts 8 lines for record ``p`` (its own line is the demand miss) and 8 for record ``p + 1``, which drops its ninth line, so a start also stays within 16.
A trailer miss that passes the filter, of a thread whose current stream is stopped, resets the counter, as the reference recovers from a stale count.

Bounds of the accumulators:

- The reservation is not accumulated: the visit of the next cycle takes it, with a flag that says whether the fetch reads a cut record again, so the shadow does not step.
- ``end`` is 2 bits: the record ends between visits are at most the records in flight, 2. ``reached`` is 1 bit.
- ``rel`` is 5 bits. Releases never exceed the lines counted in ``dist``: at most 16 after an open, and 24 with two records in flight (a second fetch starts below 16 and adds 9), so at most 25 between visits.
- ``use`` is 5 bits and saturates at 31. Since ``base - rel`` is at most 25, any count of 25 or more gives ``max(0, base - rel - use) = 0``, so saturation changes no counter. It can only undercount usefulness, which needs more than 31 first uses of one stream between two visits.

RTL assertions check the ``rel`` and ``flight`` bounds, that ``dist`` never exceeds 16 with no record in flight and 25 with some, that a visit that takes a fetch leaves at least its 9 reserved lines in ``dist`` (``res_reserved``), that a fetch's visit follows it and finds every other record of the stream ended, that a ``reached`` record leaves none in flight, that a cut leaves lines of its record, that slot 0 checks a valid sweep context (``sweep_visit``), that a kept slot visits a waiting context (``wait_visit``), and that a closed per-context clock gate holds exactly what the flops would load (``state_hold``).

First-use attribution errors. The interface carries no stream tag. A first use is charged wrongly when two streams of one thread last sent lines in pages with equal low 12 page bits, or when the stream that sent the line has since sent a line in another page and no other stream matches, so the current stream is charged. The counter clamps at 0, and a demand miss recovers a stream left stopped.

Issue lanes (``ipf_issue_lane``, two)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The input register takes the crossbar's record and the tag in cycle 5.
- In cycle 6 the record is confirmed: replay records by sequence tag and leader, start-first records also by the full line against the demand miss, start-second records by their own check and the start-first record's result from the other lane.
- The line mask has bit 0 for the own line (not for start-first) and bit ``i + 1`` for each footprint bit whose line lies in the page. Start records keep at most 8 lines. A failed record has an empty mask.
- A replay record keeps the mask lines ranked from the fetch's skip count to skip + room - 1, where a line's rank is the number of mask lines below it. The lag estimator gives both in cycle 6, for the one replay record that can confirm then. Lines ranked above are cut. Start records keep every line.
- The release event carries the reservation (9, or 8 for start records) minus the lines kept, whether lines were cut, and whether the kept lines equal the room (``reached``).
- A 4-entry queue holds records with their remaining mask, context and generation. Start records go in at the head, ahead of a partly sent record. Others go in at the tail. There is no bound on how long start records can hold back a partly sent record.
- Each cycle the line register, when free or taken, loads the lowest remaining line of the head record. A record arriving in cycle 6 can be the head at once, so a start's first line reaches the line register in cycle 6.
- ``free`` is 4 minus the queued records minus the input register.

Duplicate filter (``ipf_dup_filter``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``DEPTH`` entries of sent lines, FIFO, in clock-gated groups of 8.
- Each lane's line register is looked up in cycle 7. A line in the filter is a duplicate. Lane 1's line is also a duplicate when lane 0 holds the same line.
- Lines sent are inserted, lane 0 first.

Credits (``ipf_credit``, one per channel)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``pfK_credit_ready`` is a flop loaded with ``open`` and gated by ``port_rst_n``. While it is low the counter is 0.
- A line is sent when the line register is valid, not a duplicate, the counter is above 0 and ``open`` is high, so that ``pfK_valid`` and ``pfK_credit_ready`` change at the same edge and no request leaves in the first cycle with the port closed. A line is taken, and a duplicate released, only while ``open`` is high. The output register then holds it for one cycle with ``pfK_valid`` high, and a fill event goes to the lag estimator.
- A duplicate is taken from the line register and reported as a one-line release.
- The counter adds credit pulses and subtracts sends. A pulse at 8 in a cycle without a send sets the sticky error flag and the counter stays at 8.

Register port (``ipf_regport``, ``ipf_regfile``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``ipf_regport`` (``reg_clk``) registers ``reg_req`` and captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` when it rises. The registered request is the level that crosses to the core domain. The captured fields are held while it is high.
- ``ipf_regfile`` (``core_clk``) synchronises the level with ``ipf_sync2``. On the rising level it performs the access and sets its acknowledge level. When the request level falls it clears it. The synchroniser has no reset, and a core reset clears the acknowledge level only once the request level is low, so an access acknowledged before the reset is not made again after it.
- ``ipf_regport`` synchronises the acknowledge level. ``reg_ack`` follows it. ``reg_rdata`` loads the core's read data when the acknowledge rises.
- The captured fields and the read data are held stable by the handshake while the other domain reads them, so they cross without synchronisers.

Memory BIST and clear pass (``ipf_mbist``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- One 8-bit address counter drives all 12 macros through the wrapper multiplexers. The 64x64 macros take part while the address is below 64.
- The clear pass writes 0 to every row (256 cycles) after every core reset and after every BIST run. Nothing is read from a row before the block has written it.
- March C- runs with a solid background and then a checkerboard (0x5555... on even rows, 0xAAAA... on odd rows): up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0). A read and a write take one cycle each. The run with its clear pass takes 5,376 cycles with the ports closed (two backgrounds of 2,560 and the clear pass of 256).
- A read's data is compared in the next cycle. Each macro has a sticky fail flag.

Wrappers
~~~~~~~~

- ``ipf_sram_sp`` holds ``fakeram_256x64`` (instance ``u_ram``) and the BIST multiplexer.
- ``ipf_sram_2p`` holds ``fakeregfile_64x64`` (instance ``u_ram``) with both clocks on ``core_clk``, the write mask tied to all ones, and the BIST multiplexer on both ports.
- ``ipf_clkgate`` is an ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``.
- ``ipf_sync2`` is a two-flop synchroniser.

The project's own simulation models (``models/``) give the macros their Liberty pin lists and a true write.
A read returns the row's contents before a write in the same cycle, at the same address or, for the 64x64 macro, at the write port's address.
A macro whose enable is low keeps its read data.

Shared resources and rates
--------------------------

The block accepts two records every cycle and nothing back-pressures the intake. What a shared resource cannot serve is dropped and counted:

.. list-table::
   :header-rows: 1

   * - Resource
     - Rate
     - Dropped and counted
   * - Miss filter
     - 2 look-ups, 2 inserts a cycle
     - Repeated type-0 lines
   * - Log write queue
     - 2 writes a cycle to distinct banks
     - Closed records when the queue is full
   * - Index
     - 1 look-up a cycle, or 1 insert every 2 cycles
     - Look-ups when the 4-entry queue is full, inserts when the 8-entry queue is full
   * - History bank
     - 1 access a cycle
     - Nothing. Reads retry.
   * - Stream start
     - At most 1 a cycle, while the lanes and the open queue have room, one in flight per thread
     - Starts without room
   * - Context words
     - 1 read-modify-write of each word a cycle
     - Nothing
   * - Prefetch channels
     - 1 line a cycle each, with credit
     - Duplicates

Resets, clear pass and BIST
---------------------------

A reset of one domain leaves the other running. The rules seen at the ports are in ``interface.rst``.
BIST and the clear pass hold the functional units in reset, so they start from their reset state with cleared macros.
The register file and the statistics are reset only by the core reset.

Scan and clock gating
---------------------

Every flop is a scan flop except the first stages of the reset synchronisers and of ``ipf_sync2``.
The flow replaces the flops with ``SDFH`` cells, whose only output is inverted, and stitches 16 chains by placement. Chain 15 holds the ``reg_clk`` domain alone, so no chain mixes clocks and no lock-up latch is needed.
From release 1.1, once the clock tree is built, each chain keeps its flops and is stitched again leaf clock net by leaf clock net (``flow/scan_restitch.tcl``), so that most shift paths launch and capture under one leaf buffer and need no hold buffer. The restitch moves only SI pins and the scan output buffer's input, and stops when any functional pin changes its source (``flow/netlist_guard.tcl``).
``scan_mode`` makes the resets controllable. ``scan_en`` selects shift and opens every clock gate.
Clock gates sit on the filter entry groups, the logger's open records, the lane queues, the register file and the statistics, and the MBIST controller.

The chains are checked on the final database with ``make scan-flush``. It traces every chain from ``scan_out`` back to ``scan_in`` by query, and then shifts 650 pattern bits through all 16 chains in Icarus with ``scan_mode`` and ``scan_en`` at 1 and both clocks at 10 ns.
Each ``scan_out`` must show its pattern after exactly its chain's length, inverted where the count of ``SDFH`` stages says so.
The only registers outside the chains are the four synchroniser first stages (``u_core_rst.stage[0]``, ``u_reg_rst.stage[0]``, ``u_regfile.u_req_sync.meta``, ``u_regport.u_ack_sync.meta``) and the 12 macros, which memory BIST covers. Any other register outside a chain fails the check.
``make reset-xcheck`` runs the synthesised netlist in Icarus, four-state, through both resets, the clear pass, two register reads and a short stream.
``missK_ready``, ``pfK_valid``, ``pfK_credit_ready`` and ``reg_ack`` must be 0 or 1 in every cycle from two edges after reset on. ``pfK_line``, ``pfK_tid`` and ``reg_rdata`` are judged only while their valid or acknowledge is high, since the interface defines them only then.
The RTL is not used there, because Icarus 13 rejects its assignment patterns with member names.
Both checks run in CI on the placed database, and each is shown to fail on a damaged copy (``make checks-tests``).

Testbench and mutants
---------------------

The self-checking testbench (``tb/``) drives every port and compares what it sees with a transaction-level reference model (``tb/ipf_ref_pkg.sv``).
Its 12 runs are listed in ``design.json``. In run ``build/mut_bench`` they took 2.5 s together on the RTL, and the whole bench check with its build took 159 s.
Each test runs in its own process, because the simulator inlines every task into its process and one process for all tests made a C++ function too large to build in reasonable time.
Sign-off's ``mutants`` check plants one mutant at a time in the RTL and reruns the bench. It draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 26 and 14 of them.

The check ran with the default seed (0) and with seeds 2 and 3, before and after the checks in the next table were added. The RTL was the same in all six runs, so each seed drew the same mutants.

.. list-table::
   :header-rows: 1

   * - Seed
     - Run
     - All modules
     - Control logic
     - Survivors left
   * - 0
     - ``build/mut_seed0_before``
     - 28 of 30
     - 17 of 20
     - 19, 29, 90, 99, 109
   * - 0
     - ``build/mut_seed0``
     - 29 of 30
     - 20 of 20
     - 19
   * - 2
     - ``build/mut_seed2_before``
     - 26 of 30
     - 17 of 20
     - 2, 9, 17, 21, 90, 98, 110
   * - 2
     - ``build/mut_seed2``
     - 29 of 30
     - 19 of 20
     - 17, 98
   * - 3
     - ``build/mut_seed3_before``
     - 21 of 30 (fails the bar)
     - 15 of 20
     - 0, 4, 12, 13, 18, 19, 27, 28, 29, 90, 92, 98, 102, 106
   * - 3
     - ``build/mut_seed3``
     - 29 of 30
     - 19 of 20
     - 18, 102

Mutants that the tool proved equivalent, or set aside as changing only a RAM's idle pins, are redrawn and are not in the counts.
After these runs the latency run was changed to print its first-prefetch figure before its burst check, whose starts are contended. The change moves one print and changes no check; seeds 2 and 3 were not run again after it, and the default seed ran in the sign-off of run 6 (29 of 30, 20 of 20).
The bench and coverage checks pass with the new checks (run ``build/mut_bench``: 12 of 12 runs, 99.8% of lines and 99.4% of branches covered).

Checks added for the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each check below is part of an existing run, so the bench still has 12 runs. Each was seen to fail on the mutants in its last column, in the runs after the change.
The numbers are those of ``mutants/mutants.csv`` in the run of that seed.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check (run)
     - What it checks
     - Mutants it catches
   * - ``replay_order`` (``regport``)
     - Receiver 1 keeps its entries, so three waiting two-line records fill lane 1 and every replay record takes lane 0. Streams made runnable while ``CTRL.enable`` is 0 must be read round-robin from the context after the last one read when it returns to 1. The second round has five streams, so a read also waits for lane room.
     - Seed 0 #29 (``ipf_pkg.sv:116``, bit 4 of the pointer inverted in context 24's round-robin compare). Seed 0 #99 (``ipf_replay.sv:371``, R1 drops a waiting read). Seed 3 #13 (``ipf_pkg.sv:116``, bit 4 of the constant inverted in context 17's compare).
   * - ``ninth_open`` for threads 2 and 7 (``contexts``)
     - Eight stopped streams of one thread with usefulness counts of 6 to 8, and 2 in one slot. A ninth open must replace that slot, and first uses of every page must then go to the right stream.
     - Seed 0 #90 and #109 (``ipf_lag_est.sv:660`` and ``:662``, the victim registers updated in the wrong cycles). Seed 2 #2 (``ipf_lag_est.sv:683``, thread 7's victim slot bit 1 inverted). Seed 2 #110 (``ipf_lag_est.sv:684``, thread 2's key compare inverted).
   * - ``lane_room`` (``resets``)
     - Both receivers keep their entries and four starts fill both lanes. A start at the newest record must be dropped and counted in ``STAT_START_DROPS``.
     - Seed 2 #9 (``ipf_issue_lane.sv:276``, lane 1 reports one free entry too many).
   * - ``duplicate_releases`` (``latency``)
     - Two stopped streams at exactly 8 lines ahead. A second start at a record pair sends only duplicates, 8 on each channel. Its stream must resume with the next record and run to 16 lines ahead, and the stopped streams must send nothing. ``STAT_DUPLICATES`` is now compared with the model in every exact check.
     - Seed 2 #21 (``ipf_lag_est.sv:302``, channel 1 duplicates also released to context 55). Seed 3 #4 (``ipf_lag_est.sv:302``, channel 0 duplicates also released to context 37). Seed 3 #29 (``ipf_lag_est.sv:152``, bit 4 of channel 0's release context stuck at 1).
   * - ``lapped_with_uses`` (``contention``)
     - With ``CTRL.enable`` at 0, a stream receives a first use in every cycle while the log overtakes it, so it is visited in successive cycles. ``STAT_FREED`` must step by exactly 1. The case runs twice, two cycles apart in the estimator's 4-cycle frame.
     - Seed 2 #90 (``ipf_lag_est.sv:545``, a context freed in the last cycle counted live again).
   * - ``one_channel_stalled`` (``resets``)
     - Receiver 1 keeps its entries while channel 0 sends 24 lines, so the duplicate filter's write pointer passes every entry while a line waits on channel 1. Every line must still be sent once.
     - Seed 3 #0 (``ipf_dup_filter.sv:66``, entry 8 written with lane 1's waiting line). ``replay_order`` also holds receiver 1 and fails on it too, and ``mutants.csv`` names that run.
   * - ``failed_start`` (``smoke``)
     - An index entry that outlives a log restart hits a position that holds another record with a successor. Nothing may be sent and ``STAT_START_FAILS`` must count it. Record p + 1 goes to lane 0.
     - Seed 3 #12 (``ipf_regfile.sv:138``, the start-fail event held in reset). Seed 3 #28 (``ipf_issue_lane.sv:106``, lane 0 confirms every start-second record).
   * - Read time of ``STAT_ACCEPTED`` (``random``, both seeds)
     - The value read mid-run must not exceed the records accepted two ``reg_clk`` periods before ``reg_ack`` rose. The access is at least that early, because the acknowledge crosses a two-flop synchroniser after it.
     - Seed 3 #98 (``ipf_regfile.sv:243``, read data loaded in every cycle but the access).
   * - ``scan_mode_pins_high`` (``resets``)
     - With ``scan_mode`` at 1 and both reset pins high the ports stay open, a stream starts and the register port answers.
     - Seed 3 #19 (``ipf_rst_sync.sv:17``, the port reset tied low in test mode).
   * - Page numbers of the slot sweeps (every run that sweeps)
     - Odd slots have page bit 6 inverted, so page-tag bit 6 is 1 in slots 1, 3, 4 and 6.
     - Seed 3 #27 (``ipf_lag_est.sv:260``, bit 6 of context 35's page tag stuck at 0).
   * - Thread 2's slot sweep in log part 1 (``smoke``)
     - Every slot of thread 2 opens, waits and resumes behind leader 5 in part 1.
     - Seed 3 #92 (``ipf_lag_est.sv:641``, context 22's part never set).
   * - ``start_burst`` (``latency``)
     - Five trailer misses hit in five successive cycles. The fifth start finds the open queue full with lane room left, so it is dropped. The four streams must replay exactly.
     - Seed 3 #90 (``ipf_lag_est.sv:384``, the open queue always ready). Seed 3 #106 (``ipf_lag_est.sv:464``, every visit skipped while two opens are queued).

The reference model gained three inputs for these checks. A test lists the index hits that must find no room (``room_drop``). A test can ask it to predict the duplicate filter from the last 16 lines sent (``predict_duplicates``). Starts made while a test holds the receivers' credits are not held to the 10-cycle latency bound (``credit_starved``).

Survivors left
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Seed and number
     - Place and change
     - Why no test catches it
   * - 0 #19
     - ``osimo_ipf.sv:80``, ``core_sync_rst_n`` stuck at 1 in ``unit_rst_n``
     - Equivalent at the ports. A core reset also resets ``ipf_mbist``, which enters its clear pass one edge later and holds ``bist_active`` high until 256 cycles after the reset ends. So the units enter reset one edge late and leave it at the same edge. In that one cycle the port flops are already held by the port reset and the register file is in reset. A macro write that a unit makes then is overwritten by the clear pass. Unit flops without a reset are qualified by valid bits.
   * - 2 #17
     - ``ipf_regport.sv:32``, ``hold_we`` loaded in every ``reg_clk`` cycle
     - The core domain reads ``hold_we`` only in its access cycle, which lies after the request rose and before ``reg_ack`` rises. The interface requires ``reg_we`` to stay stable from the request until it falls, so only a master that breaks the protocol sees a difference. The interface defines no outcome for that, and no test drives it.
   * - 2 #98
     - ``ipf_lag_est.sv:464``, the skip term of open-queue entry 3 stuck at 1 in its context compare
     - Equivalent. The term needs four queued opens. A start is admitted only with at most one queued open and none registered, and at most two earlier starts are then in cycles 5 and 6. So at most four opens are pending, and the queue pops in frame slots 2 and 3 while they arrive over at least three cycles. The queue therefore holds three entries at most. A probe on the queue count in all 12 runs, not kept in the bench, saw at most 3.
   * - 3 #18
     - ``ipf_sram_2p.sv:25``, read enable of context word A stuck at 1
     - Equivalent. ``ipf_replay`` takes the read data only in the cycle after a pick, which reads anyway, and keeps its own copy while a step waits. BIST compares only the data of its read cycles. The extra reads are never used.
   * - 3 #102
     - ``ipf_credit.sv:103``, ``drop_ctx`` and ``drop_gen`` loaded in every cycle
     - Equivalent. Both are read only with ``drop_valid``, which is set exactly when the original loads them, so their value is the same whenever it is used.

Tests of the RTL repairs
~~~~~~~~~~~~~~~~~~~~~~~~

Each repair of the frozen RTL (section RTL freeze) has a test section in an existing run. The first three sections were run on the RTL of commit ``4d8d6c4`` with only the repaired files put back, and failed there. The next three were run on the RTL of commit ``a3f2fc0`` (the first repair of the distance counter) and failed there. The two sections of the visit-slot repair were run on the RTL of commit ``44daa80`` (release 1.4) and failed there. The assertion of the counter-order repair (``3e89af8``) was run on ``c7f1cb1``'s formula and failed there. All pass on the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Section (run)
     - What it checks
     - First failures on the RTL of ``4d8d6c4``
   * - ``reset_across_handshake`` (``resets``)
     - A CTRL write of 0 while ``core_rst_n`` falls 1 to 41 ``core_clk`` edges after ``reg_req`` rises and stays low 3 to 12 edges, with the request held 4 ``reg_clk`` edges after ``reg_ack`` and lowered at once: 82 cases. An ID read follows each handshake. A write acknowledged before the pin fell must leave CTRL at its reset value 1, the ID read must return ``0x4F495046``, and ``reg_ack`` must not fall while ``reg_req`` is high. The harness also fails a rise of ``reg_ack`` during a core reset for a request raised during it.
     - ``reg_ack fell while the request was high``; ``the ID read after the handshake gave 00000001``; ``CTRL reads 00000000 after a write acknowledged before the pin fell``.
   * - ``bist_under_load`` (``mbist``)
     - Ten BIST starts, 0 to 27 cycles after both channels first send together, with two replaying streams, first uses and credits returned quickly. The receivers fail a request while ``pfK_credit_ready`` is low.
     - ``request for line c000000053 sent without a credit``, in all 10 starts.
   * - ``record_size_stream`` (``distance``)
     - Leader 0 logs 200 records of 1 line, of 9 lines, and of mixed sizes, each in a new page. Thread 1's stream must send exactly 16 lines and stop with no first use, resume only after first uses take it below 8, run to exactly 16 again, and never have more than 16 lines ahead.
     - ``one-line records: the stream stopped with 8 lines ahead and no first use, expected 16``; the same for mixed records (9).
   * - ``use_after_stop`` (``distance``)
     - Leader 0 logs 600 one-line records, then 700 nine-line records. Thread 1's one-line stream runs to 16 lines ahead and stops, and threads 2 to 7 each run a nine-line stream to 16. In 16 rounds thread 1 is taken to 7 lines ahead while lane 1 carries a first use of threads 2 to 7 in every cycle; in the cycle after thread 1's 16th line leaves, the bench sends one first use of thread 1. Any line of thread 1 sent after it reached 16 and before it fell below 8 fails.
     - On ``a3f2fc0``: ``thread 1 sent line 4d00005ec0 with 15 lines ahead, after its stream reached 16 lines ahead and before it fell below 8``, in 6 of 16 rounds.
   * - ``use_after_stop`` for thread 5 in slot 1 (``distance``)
     - The same 16 rounds for thread 5, whose one-line stream opens slot 1 (context 41) behind a stream in slot 0 that waits at the newest record; the bench fails if the model does not place the stream in slot 1.
     - Written for mutant 92 of the default seed on the frozen RTL (``acc_reached[41]`` stuck at 0), which survived run ``build/signoff_rtl15``. With that change by hand: ``thread 5 sent line 4d00007280 with 15 lines ahead, after its stream reached 16 lines ahead and before it fell below 8``, in 8 of 16 rounds.
   * - ``two_leader_load`` (``contention``)
     - Two leaders (0 and 5) log records of 9 and 8 lines; threads 1 to 4 start one stream each. For 2,100 cycles lane 0 carries a leader miss every cycle, and lane 1 carries for thread ``1 + (c / 4) mod 4``: a re-synchronisation 6 records ahead when ``c mod 64 = 32``, else a miss that recovers a stopped stream when ``c mod 4 = 0``, else a first use of the oldest unused line of threads 1 to 4 in turn. Receivers free each entry one cycle after its request. The run fails below 1.95 requests per cycle over cycles 100 to 2,100, and when a thread has more than 16 lines ahead counted at the ports since its last recovering miss (the count starts past the next record of the part, since lines queued before the miss are not counted by the block).
     - On ``a3f2fc0``: ``0.971 requests per cycle in cycles 100 to 2100, expected at least 1.95``. The RTL of ``4d8d6c4`` gives 2.000 and fails the 16-line count (24 lines ahead). The planted fault ``s2_no_reservation`` fails the 16-line count.
   * - ``lapped_under_traffic`` and ``lapped_under_events`` (``contention``)
     - Both channels must send in at least 90% of the cycles while the log overtakes the idle stream, the load with which the run catches the planted fault ``s3_no_visit_frames``.
     - On ``a3f2fc0``: ``both channels sent in only 1076 of 1262 cycles`` (85.3%) and ``1038 of 1186`` (87.5%).
   * - ``use_charge_by_page`` (``contexts``)
     - Thread 6 opens streams in slots 0 to 4, each stopped at 16 lines ahead with its last line in its own page; slot 4 is the current stream, and its page differs from slot 3's (context 51) only in page-tag bit 7. Four probes, slot 3 then slot 4, on lane 0 then lane 1: nine first uses in the target slot's page must take that slot from 16 to 7 lines ahead, and it must then send exactly nine lines in its page, with nothing else sent. The bench fails if the model does not hold the streams in those slots.
     - Written for mutant 30 of the default seed on the frozen RTL (bit 7 of context 51's page tag inverted in lane 0's first-use attribution), which survived the continuous-integration run on ``5a9b89e``. With that bit inverted by hand: ``thread 6 slot 3 (context 51): 9 first uses of its page on lane 0 take it from 16 to 7 lines ahead, so it must send 9 lines in its page and nothing else may be sent, but 0 lines went out in its page, 9 in slot 4's page and 0 elsewhere``, and the same in the other three probes.
   * - Assertion ``res_reserved`` in ``ipf_lag_est`` (every run)
     - A visit that takes a fetch leaves at least the fetch's 9 reserved lines in ``dist``: the releases and first uses that it takes came before the reservation, and ``D`` never goes below 0.
     - On ``c7f1cb1``'s formula (planted fault ``dist_use_before_reservation``, a local Verilator build of the bench): the assertion fails in the ``workload`` run at 769 ns and in the ``virus``, ``contexts``, ``contention`` and both ``random`` runs. Without the assertion, ``c7f1cb1`` passes every run at the bench's default start.
   * - ``wake_under_fetches`` (``contention``)
     - Leader 0 logs 1,000 one-line records and leader 5 then 40. Thread 6's stream replays part 1 and waits at its newest record. Threads 1 to 4 and 7 start streams in part 0, are held with ``CTRL.enable`` at 0 until all are runnable, and are released together, so fetches are granted in nearly every cycle. Then 30 rounds of 100 cycles: leader 5 closes a new record R at the start of each round, lane 0 carries first uses of the busy threads, and lane 1 a recovering miss in every fourth cycle and first uses otherwise; after each round thread 6 uses its lines. R's line must leave within 40 cycles of the miss that closed it (resume within 20 cycles of R's write). The case also needs requests in at least 70% of the cycles. Five busy streams, not four, and the common release are needed to reach the load: with four streams released one by one every R left within 28 cycles on ``44daa80``.
     - On ``44daa80``: ``thread 6 sent record R's line 9200000340 in cycle 36614, 2480 cycles after the miss that closed R in cycle 34134 (round 6, bound 40); 30 of 30 rounds late``, with requests in 1,198 of 1,200 cycles. On the frozen RTL the worst delay is 26 cycles.
   * - ``lapped_under_fetches`` (``contention``)
     - Thread 6's stream in part 1 runs to 16 lines ahead and stops. Part 1 is logged up to 3 misses short of the lap, and under the load of ``wake_under_fetches`` the last 3 misses overtake the stream. ``STAT_FREED``, read every 16 cycles, must show the free within 267 cycles of the lap (5 to the log count, 256 for the sweep, 3 to the register, 3 of margin), with requests in at least 70% of the cycles. Two trials, the second with the busy streams 3 records further on.
     - On ``44daa80``: ``thread 6's stream, overtaken by part 1 in cycle 40943, was not freed at a read asked in cycle 41221 (278 cycles, bound 267); the first read that shows the free returned in cycle 42561 (1618 cycles)``, and the same in trial 1 (1,618 cycles), with requests in every cycle. On the frozen RTL the first reads that show the free return 317 and 241 cycles after the lap, and no read asked after the bound misses it.
   * - ``again_per_context`` (``contexts``)
     - Thread 3 holds stopped streams in slots 0 to 6 while thread 1's stream replays records of 1 and 9 lines in turn and cuts a 9-line record on lane 0 in each round. Slot 6 (context 30) then resumes and must read its next record.
     - Written for mutant 24 of the default seed (``end_hit[0][30]`` inverted in the set term of the ``again`` flag), which survived run ``build/signoff_rtl13``: the mutated RTL sends lines of record 0 for thread 3. Not run on ``a3f2fc0``, whose flag logic differs.
   * - ``duplicates_at_generation`` (``contexts``)
     - Thread 5 opens slots 0 to 2 and re-synchronises slot 2 (context 42) five times, to generation 6. Thread 2 then sends the 16 lines of a record pair, and thread 5 re-synchronises there at generation 7, so all 16 of its start lines are duplicates, 8 on each channel. Each drop must be released to the stream, which then sends exactly 16 lines.
     - Written for mutant 26 of the default seed on the frozen RTL (``ipf_lag_est.sv:133``, bit 2 of context 42's generation stuck at 0 in channel 1's drop check), which survived run ``build/signoff_rtl14``: with that change by hand the stream sends 5 lines, not 16, and the model misses 13 lines of records 158 and 159. A structure-only change of the RTL draws new mutants, since the draw follows the netlist.

The reference model follows the 16-line rule: it plans whole records until 16 lines are planned ahead, accepts the last record partly sent while its stream has 8 or more lines sent and not used, checks the order of a record read in parts on each channel, and counts a first use of a line fetched and not yet sent.
Cases whose stimulus was built on the earlier rule of fetching only below 8 were changed to reach the same states: the slot sweeps log records of 7, 9, 7, 9 and 9 lines so that a stream stops at exactly 16 with 9 lines in its last page; the straight-line stream runs to 16 in every round; ``duplicate_releases`` takes its targets from the recovered slots 5 and 6; ``two_leader_latency`` starts its second trial of each part at record 6, past the first stream's 16 lines; the contexts run writes LEADER after its lag-1 case so that stream does not replay the chain that follows; ``two_leaders`` takes thread 0 from 16 to 7 lines with nine first uses.
In the two lap cases of the ``contention`` run, one event in 32 on lane 1 is a first use and the rest are misses that recover stopped streams. On the RTL of ``7b1b5f9`` both channels sent in 1,315 of 1,339 and 1,059 of 1,072 cycles (98.2% and 98.8%) in run ``build/signoff_rtl13``, against the 90% that the cases ask for.

The planted fault ``r6_clear_pass_no_write`` (a clear pass that writes nothing) was caught only by the ``dist_bound`` assertion, which now allows 25 lines while a record is in flight; the checkerboard left in word B reads as two records in flight on contexts that are not valid, so every bench run passed with it. The ``mbist`` run now looks up, after BIST, a line of thread 2 in index set 0x05 with tag 0x55555, where the checkerboard background leaves a valid entry in every odd set. With the fault ``STAT_INDEX_HITS`` read 3 against the model's 2.

Run ``build/signoff_rtl14`` (``signoff run --only lock,design,bench,coverage,mutants`` on the frozen RTL ``44daa80``, default seed): every bench run passed with the figures of ``7b1b5f9``; 99.8% of lines and 99.6% of branches covered; 28 of 30 mutants caught over all modules and 20 of 20 in control logic. The survivors were #19 (table above) and #26, for which ``duplicates_at_generation`` was written. Run ``build/signoff_rtl14b`` (the same checks at ``9112cf8``): every check passed; 29 of 30 mutants caught over all modules and 20 of 20 in control logic; #19 survives.
Run ``build/signoff_rtl15`` (the same checks on the RTL of ``e48f095`` with the bench of ``c165782``): every check passed; 99.8% of lines and 99.6% of branches covered; 29 of 30 mutants caught over all modules and 19 of 20 in control logic. The survivors were #19 and #92 (``acc_reached[41]`` stuck at 0), for which ``use_after_stop`` runs a second time for thread 5 in slot 1. The continuous-integration run on a clean clone of ``5a9b89e`` (frozen RTL ``c7f1cb1``, ``.ci/run`` with 4 threads, 2,120 s, passed): 99.8% of lines and 99.6% of branches covered; 28 of 30 mutants caught over all modules and 20 of 20 in control logic. The survivors were #19 and #30 (bit 7 of context 51's page tag inverted in the first-use attribution), which the RTL change drew anew; ``use_charge_by_page`` was written for #30, and a mutant check on the bench with it caught 29 of 30 and 20 of 20 (survivor #19).
Run ``build/signoff_faults15`` (``signoff run --only faults`` on ``c7f1cb1``): the 16 bench faults are caught, ``state_gate_no_use1`` and the redrawn ``s3_no_visit_frames`` among them (the latter by the ``wait_visit`` assertion in the ``contention`` run). The two macro faults need the final netlist (``gatesim:final``) and fail there without one; they run with ``make release``.
Run ``build/signoff_rtl13`` (``signoff run --only lock,design,bench,coverage,mutants,rtl,levels,goals`` on commit ``7b1b5f9``, default seed): every bench run passed; the ``virus`` run sends 2.000 prefetches per cycle (2,000 requests in its 1,000-cycle window) and ``two_leader_load`` 2.000; 99.8% of lines and 99.6% of branches covered; 28 of 30 mutants caught over all modules and 20 of 20 in control logic. The survivors were seed 0 #19 (table above) and #24, for which ``again_per_context`` was written. ``rtl`` and ``goals`` could not run there without a layout (no ``6_final.odb``, no die area). Run ``build/signoff_rtl13b`` (the same checks but ``rtl``, ``levels`` and ``goals``, at ``fd5606b``): 29 of 30 mutants caught over all modules and 20 of 20 in control logic; #19 survives.

Floorplan
---------

The die is a rectangle of 2:1, long west to east, sized from the first synthesis at 54% utilisation with the macros included.
The first synthesis (16,234 um2 of cells and macros) gave a core of 246.24 um x 122.04 um inside a die of 248.4 um x 124.2 um.
``flow/floorplan.tcl`` finds the macros by name and places them from their LEF sizes and the core's edges.

- The fakeram pins lie on one long edge of each macro, so the west macro of each pair is mirrored about y and the pair faces a shared 12 um pin channel.
- The history banks ``u_hist_b0`` to ``b3`` sit flush with the north edge and ``b4`` to ``b7`` flush with the south edge. The south row is also mirrored about x, so its read pins face the band between the rows, where the crossbar, the bank arbiters and the replay scheduler are placed.
- The index pair sits at the north-west, above the index and logger logic. The context pair sits at the north-east, with the lag estimator between it and the band.
- Miss pins are on the west edge (lane 0 in the north half, lane 1 in the south half). Prefetch pins are on the east edge (channel 0 north, channel 1 south). The register port, ``reg_clk`` and ``reg_rst_n`` are on the south-west segment, the scan pins on the south-east segment, and ``core_clk`` and ``core_rst_n`` at the centre of the south edge.
- Macros keep a 2 um halo. Soft blockages over the pin channels keep room for hold buffers and routing.
- Signals route on M2 to M7. M8 and M9 carry power only.

Clocking
--------

``core_clk`` (1.176 ns) feeds every unit but the register-port front end. ``reg_clk`` (5.0 ns) feeds the 55 flops of the register-port front end: the 53 of chain 15 and two synchroniser first stages.
There is no generated clock. The SRAM clock pins are taken off the tree before clock tree synthesis and joined to the register tree after it, so the macros are clocked with the flops that talk to them.
Clock wires are estimated with M5's resistance, and the tree is built from ``BUFx12f`` cells.
The tree stage balances the flops on those estimated wires (``flow/cts_post.tcl``). From release 1.1 the ECO stage trims the tree again on the routed wires' extraction at SS: a clock buffer whose flops all lie on one side of a 20 ps window is resized (``flow/eco_clock_trim.tcl``).
The plan allows 30 ps of skew among core registers and 300 ps of insertion delay. Release 1.1 aims at 25 ps at SS.
In scan shift both clocks run at 10 ns and keep their names.

Power grid and bumps
--------------------

Bumps of each rail lie on a 50 um grid over the block. The first VDD bump is 25 um from the die's south-west corner in x and y, and VSS is offset by 25 um in x and y from VDD.
Sign-off feeds each bump at the M9 strap points under its 16 um pad (``scripts/power_sources.tcl`` writes them).

- M1 and M2 carry the followpins.
- M5 vertical straps, 0.12 um wide, one pair every 5.4 um, and one every 2.7 um over the two filters.
- M6 horizontal straps, 0.288 um wide, one pair every 5.4 um.
- M7 vertical straps, 0.544 um wide, one pair every 10.8 um. They join M6 to the mesh. No M6 or M7 shape is wider than the deck's 640 nm.
- M8 horizontal and M9 vertical straps form a mesh, 1.8 um wide every 5 um per rail, the rails interleaved. Each 16 um bump pad lands on three or four straps of its rail.
- Each macro's M4 supply pins are joined by an M5 macro grid, every 2.16 um over the 256x64 macros and every 1.08 um over the context macros, which draw the most current per area.

The requirement's 3% of drop at 1.25 times virus power is 2.4% at virus power, because static drop is linear in current. At 0.7 V that is 16.8 mV per rail, shared out as follows:

.. list-table::
   :header-rows: 1

   * - Layers
     - Share
     - mV
   * - M9 to M8
     - 0.5%
     - 3.5
   * - M7 to M5
     - 0.7%
     - 4.9
   * - M4 down to the rails
     - 1.0%
     - 7.0
   * - Margin
     - 0.2%
     - 1.4

Measured static drop, from sign-off's ``ir`` check at virus power, and the same drop scaled to 1.25 times virus power:

.. list-table::
   :header-rows: 1

   * - Run
     - Rail
     - At virus power (limit 2.4%)
     - At 1.25 times virus power (limit 3%)
   * - Release 1.4 (design of record)
     - VDD
     - 1.40%, 9.82 mV
     - 1.75%, 12.27 mV
   * - Release 1.4 (design of record)
     - VSS
     - 0.84%, 5.88 mV
     - 1.05%, 7.35 mV
   * - Release 1.3
     - VDD
     - 1.35%, 9.42 mV
     - 1.68%, 11.78 mV
   * - Release 1.3
     - VSS
     - 0.84%, 5.88 mV
     - 1.05%, 7.35 mV
   * - Run 6 (release 1.0)
     - VDD
     - 1.34%, 9.37 mV
     - 1.67%, 11.72 mV
   * - Run 6 (release 1.0)
     - VSS
     - 0.84%, 5.87 mV
     - 1.05%, 7.34 mV
   * - Run 3 (first grid)
     - VDD
     - 8.96%, 62.7 mV
     - 11.20%, 78.4 mV
   * - Run 3 (first grid)
     - VSS
     - 11.34%, 79.4 mV
     - 14.18%, 99.2 mV

The drop maps of each grid change are in ``runs/ir/``.

Each 256x64 macro counts 1.5 mW and each 64x64 macro 1.0 mW on top of the standard cells.
Sign-off adds these figures to the power that the macros' Liberty views give at the virus activity (2.4 mW and 4.7 mW in run 3), so the grid is judged with 3.9 mW in each 256x64 macro and 5.7 mW in each context macro.

Timing budgets
--------------

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% on-chip variation on cells and nets, 35 ps of setup uncertainty and 8 ps of hold uncertainty.
The SRAM views are typical only, so their arcs carry 10% instead.

- West and east ports on ``core_clk`` have 530 ps of input delay and 590 ps of output delay. That leaves 646 ps from an input pin to its first flop and 586 ps from the last flop to an output pin, so every port is registered next to its pin with no logic on the port side.
- Register-port inputs and outputs have 2.0 ns (40% of 5.0 ns). Scan pins have 40% of the 10 ns shift period, and so has ``scan_en`` in the shift mode, against each clock.
- Port budgets count from the mean clock arrival at the registers.
- Reset pins and the register-port crossing are bounded by one core period (1.176 ns) with ``set_max_delay -ignore_clock_latency`` and have no hold check.
- The longest single-cycle stages are the lag estimator's visit (word B read data through the update to the write port), the replay step (word A read data through the bank arbiter), and the duplicate-filter look-up through the credit check to the lane's take signal.

Size
----

The plan estimated 43,000 cells after synthesis at ``FILTER_DEPTH`` 32 and about 47,000 after scan, the clock tree and repair.
The first synthesis at depth 32 (flow run 1) gave 71,372 cells flat, and 74,438 when synthesised by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesis (run 1)
   * - Intake and miss filter
     - 6,000
     - 10,109
   * - Index
     - 3,000
     - 8,631
   * - Logger
     - 2,000
     - 3,869
   * - History arbiters
     - 3,000
     - 1,503
   * - Replay
     - 3,000
     - 5,683
   * - Lag estimator
     - 5,500
     - 20,906
   * - Crossbar
     - 1,500
     - 736
   * - Issue lanes
     - 4,000
     - 5,427
   * - Duplicate filter
     - 5,000
     - 8,622
   * - Credits
     - 500
     - 696
   * - Register port, file and statistics
     - 4,000
     - 3,898
   * - MBIST and wrapper multiplexers
     - 5,500
     - 3,118
   * - Total
     - 43,000
     - 74,438

The counts include about 8,100 buffers from ABC.
The lag estimator is the largest overrun. Its 64 contexts each keep 12 accumulator bits, a 12-bit page tag with its clock gate, and the flags that the visit order needs.
The index keeps 512 round-robin bits and two queues in flops.
Each step of ``FILTER_DEPTH`` is worth about 620 cells over both filters, not 380, because ASAP7 has no flop with an enable and each entry is compared twice a cycle.
The block is over the planned size at every allowed depth, so ``FILTER_DEPTH`` is set to 16, the depth nearest to about 50,000 cells. No function was cut or added to reach a size.
At depth 16 the RTL of ``4d8d6c4`` (releases 1.0 and 1.1) gave 61,106 cells after synthesis, that of ``a3f2fc0`` 68,162 (run 10), and that of release 1.3 (``7b1b5f9``) 64,495 (``1_synth`` of the release 1.3 build, ``runs/release1_3.rst``). The repairs of the distance counter add 64 ``again`` flags, a 2-bit record-end count and a ``reached`` flag per context, and the lanes' cut logic.
The RTL of release 1.4 (``44daa80``) gives 61,064 cells and 15,045.9 um2 with the macros (``1_synth`` of the release 1.4 build). It has the behaviour of ``7b1b5f9`` and a different structure in three modules, each proved equivalent to its ``7b1b5f9`` version (section RTL freeze). The cells are saved in these structures:

- A first use selects the 8 page tags of its thread and compares those, instead of comparing all 64 tags and then selecting the thread's 8 results.
- An open clears its context's accumulators at their registers, instead of gating each increment with the open.
- The visited context's accumulators, its generation checks, part, valid and ``again`` flags are read by AND-OR on a one-hot decode of the context, instead of by multiplexer trees.

Each issue lane takes its cut and reached flags from the record's line count against skip plus room, and the register file reads its statistics by AND-OR on the decoded index.

The frozen RTL (``c7f1cb1``) gives 61,627 cells and 15,085.7 um2 with the macros (``1_synth`` of the release 1.5 build, ``runs/release1_5.rst``), 563 cells more than ``44daa80`` and 521 more than release 1.1's RTL. A generic Yosys synthesis of the lag estimator alone (``synth``, no mapping, the clock-gate wrapper counted as no cell) gives 24,411 cells at ``44daa80``, 24,545 with the per-context gate enables (``7549c78``), 25,061 with the visit-slot repair (``e48f095``: the waiting-context vector, its round-robin choice and the sweep's valid check) and 25,053 with the gates grouped by thread (``c7f1cb1``). The mapped netlist adds the 8 gates. With one gate per context (``e48f095``) synthesis gave 62,300 cells. The gates are for power: 1,152 flops that loaded in every cycle now load only in cycles with an event of their thread.

After layout and the ECO, release 1.5 (the frozen RTL) has 62,015 standard cells and 8,632.7 um2 of them (``runs/release1_5.rst``), against 60,961 cells and 8,526.2 um2 in release 1.4, 60,251 cells and 8,384.7 um2 in release 1.1 and 63,914 cells and 8,789.9 um2 in release 1.3. The difference to release 1.1 is 234 flops (the repairs' 231, and 3 more that the frozen RTL adds to release 1.4's), 42 logic cells, 142 clock-tree cells (the thread gates' branch), 242 hold buffers and 1,104 setup and electrical repair cells. Its standard-cell power at TT with SPEF is 22.741 mW (virus) and 15.562 mW (workload), against 24.048 and 16.425 mW in release 1.1 and 23.935 and 16.782 mW in release 1.4.

RTL freeze
----------

The RTL is frozen at commit ``3e89af8`` for release 1.6. Release 1.5, the design of record until release 1.6 is signed off, is the layout of the RTL of commit ``c7f1cb1``. ``3e89af8`` changes one thing against ``c7f1cb1``, in ``ipf_lag_est``:

- The distance counter takes a visit's releases and first uses off, clamped at 0, before it adds the visit's reservation: ``dist = max(0, base - rel - use) + 9 * res`` (section Lag estimator, the list that starts "The update, in one cycle"). ``c7f1cb1`` summed them first, ``max(0, base + 9 * res - rel - use)``, so a first use pending at ``D = 0`` when the stream's fetch was visited lowered the new reservation to 8 lines, against doc/interface.rst's rule that ``D`` never goes below 0. The next room was then one line larger, and a stream could send a 17th line: a probe of the ``contention`` run with the two-leader load started one cycle late (seed 1) saw a line of thread 2 leave with 17 lines ahead in cycle 30,091. The assertion ``res_reserved`` checks that a visit that takes a fetch leaves at least 9 lines in ``dist``; the planted fault ``dist_use_before_reservation`` (``c7f1cb1``'s formula) stops the ``workload`` run on it (section Tests of the RTL repairs).

The RTL of ``c7f1cb1`` is the RTL of release 1.4 (commit ``44daa80``) with three changes, all in ``ipf_lag_est``:

- Commit ``7549c78`` puts each context's accumulators, wake, waiting, page-valid and part flops (18 a context, 1,152 in all) behind a clock gate, opened by reset and by the context's events, to cut the clock power of these flops, which otherwise load in every cycle. The next value is formed in full, and the assertion ``state_hold`` checks in every bench cycle that a closed gate holds exactly what the flops would load; the planted fault ``state_gate_no_use1`` (the gate misses a first use on lane 1) stops the ``smoke`` run on it. ``make rtl-equiv`` proves the module at ``7549c78`` sequentially equivalent to its ``44daa80`` version: 6,253 points proven and none unproven.
- Commit ``e48f095`` repairs the visit choice (section Lag estimator, Visits). In ``44daa80`` a granted fetch took the visit of its cycle ahead of the sweep and the pending round robin, so with a fetch in nearly every cycle a stream waiting at the newest record resumed up to thousands of cycles late and a lapped stream was freed late. The repair changes the behaviour, so it has no equivalence proof; it has the tests ``wake_under_fetches`` and ``lapped_under_fetches`` (section Tests of the RTL repairs).
- Commit ``c7f1cb1`` groups the clock gates of ``7549c78`` by thread: one gate for the flops of a thread's 8 contexts, opened by reset and by any event whose context belongs to the thread, matched on the context's thread bits before the generation check. The 64 gates of ``7549c78`` took the gated branch of the clock tree one buffer level deeper: at the tree stage of the first release 1.5 build (``e48f095``) flops arrived from 274.3 to 353.7 ps at SS, against 276.5 to 313.8 ps in release 1.4, past the 30 ps skew and 300 ps insertion limits (``runs/release1_5.rst``). In the bench's ``workload`` run a thread's gate is open in 25% of the cycles, where a context's events come in 9.5%. ``make rtl-equiv`` proves the module at ``c7f1cb1`` sequentially equivalent to its ``e48f095`` version: 7,606 points proven and none unproven.

``make rtl-equiv`` (``scripts/rtl_equiv.sh``) also proves the earlier structure-only changes sequentially equivalent with Yosys (``equiv_make``, ``equiv_simple`` and ``equiv_induct`` over 2 steps, every output and state register matched by name): ``ipf_issue_lane`` and ``ipf_regfile`` of the frozen RTL against their ``7b1b5f9`` versions (1,112 and 664 points), and ``ipf_lag_est`` of ``44daa80`` against ``7b1b5f9`` (5,495 points). ``make rtl-equiv-tests`` shows the proof failing, with 832 points unproven, on a copy of the gated lag estimator whose open does not clear the accumulators. The proof models the clock-gate wrapper as a plain clock and compares the gates' enables by name; ``state_hold`` and the bench, coverage and mutant runs cover the gates themselves. ``make rtl-equiv`` at ``c7f1cb1``: every proof passed. Since ``3e89af8`` the proof of the thread gates runs on the module's version at ``c7f1cb1``, since the counter repair changes the behaviour of ``rtl/``.
The RTL of release 1.3 (``7b1b5f9``), and so the frozen RTL, repairs three faults against the RTL of releases 1.0 and 1.1 (commit ``4d8d6c4``): a register access repeated by a core reset, a request in the first cycle of BIST, and a distance counter that stopped streams of short records at 8 lines ahead. Against the first repair of the distance counter (commit ``a3f2fc0``, RTL of the release 1.2 build, not signed off) it repairs three more: a stream that reached 16 lines ahead fetched again after a first use that came before its next update, a sustained load gave about one prefetch per cycle instead of two, and 12 flops per context that the first repair added. Each repair has a test of its own (section Tests of the RTL repairs).
The RTL of ``3e89af8`` repairs one more fault of ``c7f1cb1``, the order of the counter's update above.
A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.
