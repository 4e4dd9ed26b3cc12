Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan.
Each finding below is a case worked through the plan that failed. The fix is what the specification (``plan.rst``, ``interface.rst``) now says.
A second set of cases (S1 to S5) came from a later reading of the plan and the requirements.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both channels send lines of one stream while both lanes carry first uses of two others. Three streams need a counter step in one cycle against one read-modify-write of word B. Events are lost, so streams stop for good or overrun 16.
     - high
     - Events accumulate per context in flops from every source. Each visit applies a context's accumulated events in its one-cycle update. Accumulator widths are derived so that none saturates where it matters.
     - RTL assertions on the accumulator bounds. ``contention`` and ``virus`` runs. ``distance`` run checks stop and resume per stream. Planted fault: ``r1_use_lost_with_release``, caught by the ``contention`` run.
   * - R2
     - A thread's first stream stops at 16 and a second opens and becomes current. The core then uses the first stream's lines, all charged to the second, and the first stays stopped.
     - high
     - A first use goes to the stream of its thread whose last sent line shares its page tag, else to the current stream. Counters clamp at 0. An open bumps a generation that drops stale events. The remaining error cases are stated in the specification.
     - ``distance`` run with two interleaved streams of one thread in different pages. Planted fault: ``r2_use_to_current``.
   * - R3
     - The index macros have no write mask. An insert into one way overwrites its neighbour, and a line logged four times fills all four ways. Capacity was counted as one access per insert.
     - high
     - An insert reads the set and writes the whole word. A matching tag is overwritten in place. Capacity is one look-up a cycle or one insert every two cycles, look-ups first, inserts first above half a queue. Drops are counted by cause.
     - ``contention`` run (neighbour kept, repeated line, drop counters). ``workload`` run reports index drops. Planted fault: ``r3_index_neighbour_lost``, caught by the ``contention`` run.
   * - R4
     - Records 100 and 101 in two lanes in lock step: every other record's own line is never sent, and a stream start behind busy lanes sends its first line at cycle 16.
     - high
     - Each record sends its own line and its footprint lines in its page. Each lane queues 4 records. Start records enter at the queue head and are selected in the cycle they are confirmed.
     - ``smoke`` and ``random`` runs check every record's lines once. ``latency`` run starts a stream behind busy lanes. Planted fault: ``r4_start_at_tail``. The start burst at the end of the ``latency`` run catches it. The starts behind replay traffic still meet 10 cycles with it.
   * - R5
     - A resync and a replay step of one context meet on the single write port of word A, and the resync is lost.
     - medium
     - ``ipf_replay`` is the only writer of word A and ``ipf_lag_est`` of word B. The replay pipeline leaves the write port free in the cycle of an open. A context being opened is not picked.
     - ``contexts`` run: resync while the context replays every cycle, open into a runnable victim.
   * - R6
     - After reset the index reads a row never written and an X reaches ``pf0_valid``. Old contents survive a core reset, and BIST patterns read as valid entries. The kit's models OR writes and the 64x64 model has wrong ports.
     - high
     - A clear pass over all 12 macros after every core reset and BIST run, with the intake closed until it ends. Own macro models with the Liberty pins and a true write.
     - ``resets`` and ``mbist`` runs. Gate-level simulation from random and all-ones starts. A planted macro fault makes ``mbist`` fail. Planted fault: ``r6_clear_pass_no_write``, a clear pass that writes nothing. The ``mbist`` run catches it with a look-up after BIST in an odd index set with tag 0x55555, where the checkerboard background leaves a valid entry: ``STAT_INDEX_HITS`` is then one above the model's count. The bench's memories start at zero and no test reads a line logged before a core reset, so the ``resets`` run passes with it.
   * - R7
     - A core reset alone sets the credit counter to 8 while the receiver still holds 8 requests, and 3 requests are lost.
     - high
     - The counter resets to 0 and counts only credits returned after ``pfK_credit_ready`` rises (see S1).
     - ``resets`` run with a receiver that keeps its queue across the block's reset. Planted fault: ``r7_credit_reset_full``.
   * - R8
     - ASAP7's scan flops have no asynchronous reset, so either reset flops leave the chains or ready stays high after the reset pin falls.
     - high
     - Synchronous resets on scan flops. Reset is synchronised on assertion too, and the port flops clear one clock before the logic (see S4).
     - ``resets`` run. Scan-chain flush on the final netlist. Planted fault: ``r8_ready_not_gated`` for the ready timing. The scan half is a netlist fault with no RTL edit: a reset flop outside the chains fails ``make scan-flush``, whose own tests run in ``make checks-tests``.
   * - R9
     - One M8 strap per rail every 50 um drops 5.1 mV along the north bank row, over the 3.15 mV share of M8 and M9.
     - high
     - M8 and M9 form a mesh of straps every 10 um per rail, with M7 stubs at the crossings.
     - Sign-off ``ir`` at virus load, with IR maps before and after each grid change. No RTL edit can show it, because it is the power grid. Planted fault: ``r9_sparse_mesh``, a script that removes most of the M8 and M9 mesh from the routed ECO database, with its cuts. On run 6's database it kept 2 of 24 M8 straps per rail and 15 of 49 M9 straps of VDD and 16 of 48 of VSS, and OpenROAD's ``check_power_grid`` still found both nets connected. It runs only with ``--release``, because ``power`` and ``ir`` took over 24 minutes together in the run 6 sign-off. In the release 1.0 run (``runs/release1.rst``) the ``ir`` check caught it: 6.71% (47.0 mV) on ``VDD`` against the 2.4% limit at virus power, where the same database without the fault reads 1.34% (9.37 mV).
   * - R10
     - The history row with halos needs about 99 um against 90 um given, and the south row's read pins face the die edge.
     - medium
     - The floorplan script derives the ranges from the LEF sizes, and the south row is mirrored so its pins face the band.
     - Sign-off ``placement`` and ``macros``. Layout picture at placement.
   * - R11
     - A trailer one record behind the leader opens at ``p + 2`` and skips ``p + 1``.
     - medium
     - The start reads ``p + 1`` only when it is written, and the replay position follows the last record read.
     - ``contexts`` run: trailer at lag 1.
   * - R12
     - The 2-bit lap repeats every 8,192 records, so a stream stopped that long replays a later lap's records.
     - medium
     - Every context is visited at least every 256 cycles, a lag of the part's size frees it, and confirmation compares the full 13-bit tag.
     - ``contexts`` run: a stream stopped across a full wrap is freed.
   * - R13
     - 8-bit usefulness counts saturate and never decay, so the newest stream is always the victim.
     - medium
     - A saturating count steps the thread's epoch, and each count of the thread is halved at its next visit.
     - ``contexts`` run: replacement order after saturation.
   * - R14
     - Both lanes carry a type-0 miss to one line in one cycle, each matches the other and both are dropped.
     - low
     - Only lane 1's record is dropped.
     - ``smoke`` run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The fill arbiter is idle with 8 entries free and only this block is reset. Its counter returns to 0, no entry is ever freed again, and both channels stop for good. If the receiver leaves reset first, its credits fall in this block's reset and are lost.
     - high
     - New output ``pfK_credit_ready``, low in reset, during the clear pass and during BIST. The receiver returns every free entry when it rises, and sends nothing while it is low.
     - ``resets`` run: core reset with the receiver idle and all entries free, and with requests queued. Planted fault: ``s1_no_credit_ready``.
   * - S2
     - Straight-line code gives records of 9 lines. The lanes queue 8 records (72 lines) before the counter, which counts only lines sent, reaches 16. The 5-bit counter clamps at 31 and resumes the stream with 48 lines unused.
     - high
     - The counter includes reservations of 9 lines per fetched record, released at expansion. A fetch keeps only the lines that fit under 16 lines ahead, counted in the cycle before the record is expanded; the rest of a cut record is read again when the stream resumes. A second record is fetched only while the first in flight can neither be cut nor reach 16, and with its 9 reserved lines counted. So it never passes 16. A stream start counts 8 lines per record and drops the ninth line of ``p + 1``.
     - ``distance`` run: lines ahead per stream never above 16. RTL assertion on ``dist``. Planted fault: ``s2_no_reservation``.
   * - S3
     - Opens and resyncs every cycle keep the estimator from visiting a stopped stream whose first uses overflow a 4-bit count. With two prefetches a cycle the round robin never runs, and an idle stream goes unvisited while its 12-bit lag wraps.
     - high
     - Visits run in frames of four cycles. Slot 0 steps a round-robin sweep pointer in every frame and, when the pointer's context is valid, is kept from fetches for a lap check of that context. Opens wait in a 4-entry queue served by slots 2 and 3. Waiting contexts (pending events, not runnable) take free slots, and a slot of 1 to 3 is kept from fetches for them when none has been visited for 3 cycles. Accumulator widths follow the visit bound.
     - ``contention`` and ``contexts`` runs; the ``contention`` cases ``wake_under_fetches`` and ``lapped_under_fetches`` hold fetches in nearly every cycle. RTL assertions on the accumulator bounds and on the kept slots (``sweep_visit``, ``wait_visit``). Planted fault: ``s3_no_visit_frames``, caught by the ``contention`` run. Its case ``lapped_under_events`` carries a first use or a miss of a busy stream on lane 1 in every cycle, so some context has events pending in every cycle, while lane 0 logs a record a cycle until well past the lap of an idle stopped stream. The frames bound the free at 267 cycles after the bench logs the overtaking record: 5 to the block's log count, 256 for the sweep to come back to the stream (64 contexts, one sweep slot in every 4 cycles), 3 to ``STAT_FREED`` and 3 of margin. A ``STAT_FREED`` read asked later than that must show the free. In run ``build/so_s3_ci`` the read showed it 199 cycles after the lap. In the faults check of run ``build/so_s3_faults`` a read asked 275 cycles after the lap still showed none, and the free showed only after lane 1's events had ended, in a read that returned 505 cycles after the lap. The older cases still pass with the fault. ``lapped_under_traffic`` (77 cycles without the fault, 154 with it, in the same runs) ends its traffic soon after the lap. In ``visit_under_starts`` the stopped stream's own first uses make it pending, so it resumed 74 cycles after its last first use with and without the fault. Opens cannot arrive in every cycle for long (48 index hits gave 9 opens or resyncs there), so the stopped-stream half of the case is not separated by this fault.
   * - S4
     - The reset synchroniser clears asynchronously, and ready and valid fall a few picoseconds before the neighbour's clock edge. The neighbour, not reset, can take a partial transfer.
     - high
     - Reset assertion is synchronised too. The port flops clear at a clock edge, and the logic behind them one clock later.
     - ``resets`` run: outputs change only at clock edges and within two edges of the pin. Planted fault: ``s4_async_reset_sync``.
   * - S5
     - With two leaders in one log, record ``p`` with an empty footprint is followed by the other leader's record, and the first prefetch comes from ``p + 2`` at cycle 11.
     - high
     - The log is split by leader, each part with its own count, so ``p + 1`` always belongs to the leader of ``p``.
     - ``latency`` run with two leaders. Planted fault: ``s5_one_log_part``.

Mission behaviours under planted faults
---------------------------------------

Three behaviours that the tests assert have a planted fault of their own, like the cases above.
Each fault is a patch in ``tests/cases/faults/`` with an entry for the sign-off ``faults`` check, and each run below fails with its patch and passes without it.
In the faults check ``build/so_s3_faults`` at commit ``f071535`` with the ``lapped_under_events`` case added to the bench, all 15 bench faults were caught in 934 s at 4 jobs. The R9 fault runs with ``--release`` on the routed database. In the release 1.0 run at commit ``d50f24e`` the faults check caught all 18 faults (15 bench faults, the 2 macro faults and the R9 fault) in 1,832 s at 8 jobs. The two macro faults of the ``mbist`` run failed there without running, because their gate-level simulation needs the synthesized and final netlists, which that build folder did not hold.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Behaviour
     - Test
     - Planted fault
   * - Context update in one cycle, with bypass of back-to-back updates to one context
     - ``contention`` run: stream C under stream starts must stay at 16 lines ahead or fewer. The ``word_b_bypass`` assertion fails in every run.
     - ``update_no_bypass``: the word B bypass is removed.
   * - First prefetch at most 10 cycles after the miss
     - ``latency`` run: the model holds every start to 10 cycles and every uncontended start to 8.
     - ``latency_hit_delay``: index hits pass three more registers, so the first prefetch comes in cycle 11.
   * - No transfer while the logic behind a port is in reset
     - ``resets`` run: ``missK_ready`` must stay low until the 256-cycle clear pass has ended.
     - ``reset_port_open_in_clear``: ``missK_ready`` is loaded with 1, so the west port accepts records during the clear pass and BIST.
