Interface
=========

This document says what you see at the subsystem's pins and registers, with
enough detail to verify it from outside. The pins and their banks are listed
in the pin plan, the frame format and the link rules in the host link
document, and the line, read and record formats in the specification. Here
they are put together as one contract, and every place where two requests
can meet on one address or resource is given its outcome, or is said to have
a free order. Where a testbench checks an outcome, the tables name the test:
a unit testbench (``tb_link`` in ``tb/link``, ``tb_regs`` and ``tb_loader``
in ``tb/host``, ``cache_tb`` and ``priority_tb`` in ``tb/cache``) with its
test, or a case of the top-level testbench (``tb/top``). An outcome marked
"not checked" is what the RTL does, and no test covers it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Standard
     - Behaviour
   * - Oscillator
     - ``clk_osc``
     - LVCMOS33
     - 25 MHz. Its loss stops everything, because the PLL and the reset
       sequencer run from it
   * - Reset button
     - ``button_reset_n``
     - LVCMOS33, internal pull-up
     - low resets every domain, like a power-on
   * - LEDs
     - ``led[7:0]``
     - LVCMOS33
     - status (see below)
   * - SDRAM channel A, B
     - ``sdram_a_*``, ``sdram_b_*`` (57 each)
     - LVCMOS33
     - SDR SDRAM of 32 bits at 125 MHz, commands as in the channel document
   * - FIFO bridge
     - ``usb_*`` (43)
     - LVCMOS33, internal pull-ups on ``usb_rxf_n`` and ``usb_txe_n``
     - 245-style synchronous FIFO at 100 MHz, as in the bridge document.
       ``usb_reset_n`` is low while the reset button is pressed and until
       the second ``clk_osc`` edge after it is released

The PHY discards a downstream word whose four byte enables are not all set,
so you send every word with all four set.

.. list-table:: LEDs
   :header-rows: 1

   * - LED
     - Lit when
   * - 0
     - the oscillator domain is out of reset
   * - 1
     - the PLL has been locked for 64 ``clk_osc`` cycles
   * - 2
     - the core is out of reset
   * - 3
     - the bridge clock is qualified, so the usb domain is out of reset
   * - 4, 5
     - channel A, B is ready. Both also go out during a core reset, while
       the channels' core sides are in reset
   * - 6
     - heartbeat, bit 23 of a ``clk_osc`` counter, so it toggles every
       2^23 cycles (0.34 s)
   * - 7
     - the bridge clock has been lost at least once since the last button
       reset or power-on

Host transactions
-----------------

Everything you do goes through frames on the bridge. A register access is a
REG frame and its REGRESP. A batch of reads is a READS frame, accepted when
it is acknowledged, and each read comes back as one record in RESULT
frames, in the order in which the reads were accepted. An index is loaded by
register writes around INDEX frames, as the specification's index loading
section describes.

The link takes downstream frames one at a time, in the order in which they
arrive. While a REG frame executes, the frames behind it wait in the
downstream FIFO, and none is dropped for it. Upstream, whenever the
transmitter is free it starts a REGRESP frame first, then a RESULT frame,
then a STATUS frame and last a TRACE frame, and a frame that has started is
sent whole, unless a core reset or a cable pull cuts it, after which you
find the next frame by its sync word.

The time at which a record arrives is not specified. The subsystem speeds up
the oldest reads without a record (the specification's read priority), which
changes only when records arrive, never their content or their order. A slow
read still holds back the records behind it until it finishes.

.. list-table:: What you see for each request
   :header-rows: 1

   * - You send
     - You see
   * - REG with the expected ``seq``
     - REGRESP with the same ``seq``, one word per access, and ``ack2`` equal
       to that ``seq`` in every later upstream header
   * - READS with the expected ``seq``, room and a good CRC
     - ``ack`` equal to its ``seq``, then one record per read
   * - INDEX during a load, with room
     - ``ack`` equal to its ``seq``. The lines reach both channels before
       ``LOAD_END`` completes
   * - ACK
     - result frames up to its ``ack`` are released and never sent again
   * - RESUME
     - every unreleased result frame after its ``ack`` is sent again, in
       order, before any new one

Meeting requests
----------------

Host link
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Case
     - Outcome
     - Checked by
   * - A duplicate downstream data frame
     - Dropped and acknowledged again in the next upstream header, which is
       a STATUS frame when nothing else is ready. Nothing is executed twice.
     - ``tb_link`` duplicate_data, top-level ``dup_frame``
   * - A duplicate REG frame (the ``seq`` before the next expected one,
       with a response kept)
     - Not executed again. The kept REGRESP is sent again. A REG frame with
       any other unexpected ``seq`` is dropped without an answer.
     - ``tb_link`` register_duplicate_after_pull, top-level ``dup_frame``
   * - A REG frame sent before the response to the previous one has arrived
     - It waits in the downstream FIFO while the previous frame executes and
       is then handled like any other. Its payload CRC word is taken only
       after the previous REGRESP has left the link layer, so a kept
       response never changes while it is on the wire.
     - not checked
   * - A RESUME naming an old ``seq``
     - Frames up to its ``ack`` are released, and the rest are sent again in
       order. An ``ack`` that names no frame in the window, which only a
       frame from before a core reset can carry, is ignored.
     - ``tb_link`` resume_replay, top-level ``old_resume``
   * - An ACK that passes the frame being sent again
     - The released frames are not sent again, and sending continues after
       the last one released.
     - ``tb_link`` ack_passes_replay
   * - A READS frame larger than the free words of the read queue when its
       header arrives
     - Refused without acknowledgement, and every later data frame is
       dropped until it, or another frame under its number, is sent again.
     - ``tb_link`` refused_then_register
   * - A refused READS frame followed by a REG frame
     - The REG frame is executed, because the register stream has its own
       numbers. The READS frame runs exactly once when it is resent.
     - ``tb_link`` refused_then_register, top-level ``c1_refused_batch``
   * - A frame sent before a core reset arriving after it
     - Dropped, because its reset count is old, and answered in the next
       upstream header, which carries the new count and is a STATUS frame
       when nothing else is ready. A REG frame is an exception and is
       executed, its ``ack`` included, because the register stream runs on.
     - ``tb_link`` reset_count and stale_ack_after_core_reset, top-level
       ``stale_data_frame`` and ``lost_reset_status``
   * - Register, result and trace frames all waiting
     - The REGRESP goes first, then the RESULT frames. A TRACE frame goes
       only when nothing else is ready, but one that has started is
       finished, so a record can wait behind at most one TRACE frame (16
       trace words of three link words, with header and CRC 54 link
       words). Trace never stalls the core. Trace words that do not fit
       in the trace buffer are counted and marked with gap markers.
     - ``tb_link`` trace_frames, top-level ``trace_modes`` and
       ``link_rate``
   * - A cable pull during any of the above
     - The core holds. Words in the bridge and in the PHY's FIFOs are lost
       in both directions, a partly received downstream frame is dropped and
       a REG frame that is executing finishes. After the clock returns and you
       send RESUME and resend your unacknowledged frames, every outcome
       above is the same as without the pull.
     - ``tb_link`` cable_pull_downstream and cable_pull_upstream, top-level
       ``short``, ``r3_cut_frame`` and ``c6_lost_register_read``

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Case
     - Outcome
     - Checked by
   * - A write and a read of one register back to back
     - The accesses of a REG frame run one at a time in frame order, each
       ending before the next starts, and frames run in arrival order. A
       read after a write returns the value written, limited to the
       register's named bits, unless the write was a dropped index register
       write (below).
     - ``tb_link`` register_access, top-level ``registers``
   * - Your write and a hardware update of one register
     - Cannot meet. The hardware writes ``PHASE`` and ``READ_DELAY`` only at
       the end of a sweep, while your writes of them are refused, and no
       other register bit is written both by you and by the hardware. ``ID``, ``STATUS``, the counters and ``HELD_PEAK`` are
       read-only, and a write to them changes nothing and is answered with
       the value written. The reset flag is set only by a core reset, which
       resets the whole register block, so a ``CLEAR_RESET_FLAG`` write
       cannot meet it.
     - top-level ``registers``
   * - A write of ``CONTROL``
     - Every write sets ``CACHE_DISABLE`` to bit 1 of the value, so you
       write bit 1 again with ``CLEAR_RESET_FLAG`` to keep the cache
       disabled. Bits 0 and 2 act only when they are 1.
     - ``tb_regs`` control
   * - A write of ``SOFT_RESET``
     - The core reset follows six to seven ``clk_osc`` cycles later (240 to
       280 ns), through the sequencer's synchronizer, notice and register. Accesses
       after it in the same frame may or may not run, and the response
       holds zero for each that did not. The REGRESP can be lost in the
       reset. You then resend the frame, which is not executed again and is
       answered from the kept response. Put ``SOFT_RESET`` last in its frame.
     - ``tb_link`` reg_cut_by_core_reset and reg_across_core_reset,
       top-level ``reset_twice``
   * - A write to an index register while a read is queued, being
       dispatched or waiting to be reported
     - Dropped. The REGRESP still echoes the value written, so you read the
       register back to check. While no read is left (``STATUS`` bit 6) the
       write takes effect even when the index is valid, the index stays
       valid and the next reads use the new value.
     - ``tb_regs`` index
   * - ``LOAD_BEGIN`` and ``LOAD_END`` in one write (``INDEX_CONTROL`` = 3)
     - The loader takes ``LOAD_BEGIN`` and ignores ``LOAD_END``.
     - ``tb_regs`` commands checks the two pulses. The loader's choice is
       not checked
   * - Both bits of ``CHANNEL_CONTROL`` in one write
     - Both channels are re-initialized at once. Misses wait in the cache
       until a channel is ready again, and the records are unchanged.
     - ``tb_regs`` commands checks the pulses. The two re-initializations
       together are not checked
   * - A counter read and an increment of that counter
     - The read returns the count that the register block holds when it
       takes the access. Events of the last few core cycles before it show
       only in a later read (see Registers and counters below).
     - ``tb_regs`` counters, top-level ``counters``
   * - A counter clear and an increment
     - Cannot meet, because only a core reset clears a counter and no
       event is counted during the reset.
     - top-level ``counters`` (every counter after a soft reset)

Index loading
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Case
     - Outcome
     - Checked by
   * - ``LOAD_BEGIN`` while reads are in flight
     - Credit drops to 0 in the next header and READS frames are refused.
       Reads accepted before it, including those still in the read queue,
       run on to their records. INDEX frames are refused until every one of
       them has been reported (``STATUS`` bit 6) and both channels are
       ready, and are then taken.
     - ``tb_loader`` wait_for_reads
   * - A READS frame during a load, or without a valid index
     - Refused without acknowledgement. Credit is 0 in every header.
     - top-level ``no_credit`` and ``c2_reset_without_reload``
   * - An INDEX frame after ``LOAD_END``, or while a channel is not ready
     - Refused without acknowledgement, like a READS frame without room.
     - not checked
   * - A channel re-initialization during a load
     - INDEX frames are refused while the channel is not ready, and the
       lines of frames taken after it is ready again are discarded.
       ``LOAD_END`` completes with the load-failed flag, and the index
       stays invalid until a load ends without a channel reset.
     - ``tb_loader`` channel_reset and reload, top-level
       ``r5_damaged_line``
   * - ``LOAD_BEGIN`` during a load
     - The load starts again. The load-failed flag and the record of a
       channel reset are cleared, and lines already written stay in the
       SDRAM.
     - not checked
   * - ``LOAD_END`` without ``LOAD_BEGIN``
     - Ignored.
     - ``tb_loader`` stray_end
   * - ``LOAD_END`` with no INDEX frame taken
     - The load ends with the index valid over whatever the SDRAM holds. A
       line written with another load number then fails its check.
     - top-level ``registers`` (empty load)
   * - A core reset during a load
     - The load ends, the index is invalid and the load flags are clear.
       You start the load again from its first step.
     - ``tb_loader`` reset

Result filter
~~~~~~~~~~~~~

The filter registers are read-write, but a write to either is answered with
a read number, not with the value written. The pair in force filters every
record as its matches enter the reorder unit, and a write makes a pending
pair that comes into force once every accepted read has left its record.

.. list-table:: Filter registers
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Reads
     - Write response
   * - 0x0020
     - ``MIN_MATCH_LENGTH``
     - bits 8:0, reset 0
     - latest value written, bits 31:9 zero
     - reads accepted since the last core reset
   * - 0x0021
     - ``OCCURRENCE_CAP``
     - bits 25:0, reset 0 (no cap)
     - latest value written, bits 31:26 zero
     - reads accepted since the last core reset

``STATUS`` bit 7 is set while a pair is pending. Read ``r`` is filtered
with the pair of the last filter write whose response is at most ``r``, or
with 0 and 0 if there was none since the last core reset. Header bit 26 of
its record is set when the pair dropped at least one of its matches.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Case
     - Outcome
     - Checked by
   * - A filter write while reads are in flight and the replay window is
       full
     - Executed at once and answered at once, because a REGRESP does not
       wait for the window. ``STATUS`` bit 7 is set and the credit is 0
       until every read accepted before the write has left its record.
     - top-level ``filter_mid_batch``
   * - A filter write while no read is in flight
     - The pair comes into force at once, so ``STATUS`` bit 7 is already
       clear in your next register frame.
     - top-level ``filter_limits``
   * - Two filter writes in one frame
     - Both are answered with the same number, and the pending pair holds
       both values.
     - top-level ``filter_limits`` and ``filter_refused_batch``
   * - A second filter write while a pair is pending
     - It replaces the pending pair and gets the same number as the first,
       because no read is accepted while a pair is pending.
     - top-level ``filter_mid_batch``
   * - A READS frame while a pair is pending
     - Refused without acknowledgement, like one without a valid index.
       Credit is 0 in every header.
     - top-level ``filter_mid_batch``
   * - A refused READS frame ahead of a filter write
     - The write is executed and its number leaves out the refused batch.
       The batch, sent again after the pair is in force, is filtered with
       the new pair, although you sent it before the write.
     - top-level ``filter_refused_batch``
   * - A filter write frame sent again after its response was lost
     - Not executed again. The kept response carries the number of the
       first execution, also when reads have been accepted since.
     - top-level ``filter_cable_pull``
   * - A read of a filter register while a pair is pending
     - The latest value written, limited to its field.
     - top-level ``filter_mid_batch``, ``filter_core_reset`` and
       ``filter_index_load``
   * - A core reset while a pair is pending
     - Both pairs return to 0 and 0, ``STATUS`` bit 7 clears, both
       registers read 0 and the read count starts again at 0.
     - top-level ``filter_core_reset``
   * - A filter write in a frame that crosses a core reset
     - A write ahead of ``SOFT_RESET`` in its frame runs before the reset,
       which clears it. A write behind it may or may not run, and its
       response word is 0 when it did not, which is also a valid read
       number. Write the filter registers in a frame of their own after you
       have handled the reset.
     - not checked. The testbench's host reports a core reset while a
       filter write is unanswered as an error
   * - ``LOAD_BEGIN`` while a pair is pending
     - The load does not touch the filter. The pair comes into force during
       the load, once the reads in flight have left their records.
     - top-level ``filter_index_load``
   * - A line failure under the filter
     - The record is unchanged, with no match and header bit 26 clear.
     - top-level ``filter_limits``

SDRAM calibration
~~~~~~~~~~~~~~~~~

A calibration request is a write of 1 to ``CAL_START`` or a manual write of
``PHASE`` or ``READ_DELAY`` (the specification's SDRAM calibration). It is
taken only when the subsystem is idle and is otherwise refused with the
response 0xFFFFFFFF. ``STATUS`` bit 8 is set from a taken request until the
sweep, phase walk or ``READ_DELAY`` change has ended, and the credit is 0
meanwhile. The cases ``cal_round_trips`` and ``full_calibrated`` run
outside CI (``make tb-calibration``, ``make tb-full-calibrated``), and the
others run in CI.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Case
     - Outcome
     - Checked by
   * - A calibration request while reads of a batch are in flight
     - Refused. The batch runs on and its records are unchanged.
     - top-level ``cal_mode_changes``
   * - A calibration request during an index load
     - Refused. The load goes on.
     - top-level ``cal_mode_changes``
   * - A calibration request while a filter pair is pending
     - Refused. The pair comes into force as before.
     - top-level ``cal_mode_changes``
   * - A calibration request during a sweep, a phase walk or a
       ``READ_DELAY`` change on either channel
     - Refused. The running sweep is not disturbed and chooses the same
       point as without the request.
     - top-level ``cal_mode_changes``
   * - A start for channel B while channel A sweeps
     - Refused. A's sweep goes on, and a start of B after it ends is taken.
     - top-level ``cal_split``
   * - Two calibration requests in one REG frame
     - The second is refused while the sweep, walk or change of the first
       is in progress. Send one request per frame and wait for ``STATUS``
       bit 8 to clear.
     - not checked
   * - A filter write during a sweep
     - Taken and answered with the read count. The pair comes into force
       at once, because no read is in flight, so ``STATUS`` bit 7 is clear
       in your next register frame, but the credit stays 0 until the sweep
       ends.
     - top-level ``cal_mode_changes``
   * - A READS frame during a sweep
     - Refused without acknowledgement. Credit is 0 in every header.
     - top-level ``cal_mode_changes``
   * - ``LOAD_BEGIN`` during a sweep
     - The load begins, and INDEX frames are refused until the sweep ends.
     - not checked
   * - A write of ``CAL_RANGE`` during a sweep
     - Taken. The running sweep keeps its range, and the next sweep uses the
       new one.
     - not checked
   * - A core reset during a sweep
     - The sweep is aborted and ``CAL_STATUS`` reads 0x00000010 (bit 4).
       A phase step that has begun finishes, the PLL is walked back to the
       last complete P and the last complete d is applied again before the
       channel reports ready. ``PHASE`` and ``READ_DELAY`` read the setting
       from before the sweep, and ``CAL_RANGE`` its reset value. After the
       reload every record equals the model, and a second sweep chooses the
       same point.
     - top-level ``cal_abort``, ``cal_walk_abort``
   * - A re-initialization of the channel during its sweep
     - The sweep is aborted, ``CAL_STATUS`` bit 4 is set, and the channel
       walks back to its last complete setting as for a core reset. The
       index stays valid.
     - top-level ``cal_abort``, ``cal_walk_abort``
   * - A PLL lock loss during or after a sweep
     - A sweep is aborted as for a core reset. The PLL's reset returns both
       forwarded clocks to P = 14, and after relock and the SDRAM power-up
       both are walked to their last complete P and each channel applies
       its last complete d before it reports ready. Credit returns only
       after that and the reload, and every record equals the model, also
       on a board where the reset setting fails.
     - top-level ``cal_lock_loss``, ``cal_walk_abort``
   * - A cable pull during a sweep
     - The sweep runs to its end. A response lost in the pull is sent again
       from the kept response when you resend the frame, which is not
       executed again, so a start runs once. The credit is 0 until the
       sweep ends.
     - top-level ``cal_cable_pull``
   * - A line request held at a channel when its sweep, walk or walk-back
       ends
     - Taken in the first cycle in which the channel reports ready to the
       cache and the loader.
     - top-level ``cal_first_access``
   * - A manual ``PHASE`` outside 11 to 26, or a sweep whose range leaves
       it
     - Taken. The SDRAM can sample a command wrongly, so you load the index
       again before the next batch.
     - top-level ``cal_limits``

Cache and channels
~~~~~~~~~~~~~~~~~~

These cases are inside the subsystem. You see them only in the counters, in
the trace and in the time at which records arrive, never in a record.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Case
     - Outcome
     - Checked by
   * - Two contexts or two engines miss on one line
     - One fetch is made. The later miss joins the first while the line is
       being fetched, and one fill answers both, in the order in which they
       missed. ``CACHE_MISSES`` grows by 2, ``CACHE_FILLS`` and the
       channel's line counter by 1.
     - ``cache_tb`` "two engines miss on one line" and "three waiters in
       miss order"
   * - Two engines request in one cycle
     - Within each class a round-robin over the engines takes one, and the
       other waits in its lane. The order is free.
     - the RTL assertion on a lane passed over, in every ``cache_tb`` test
   * - An urgent and an ordinary request in one cycle, or an urgent and an
       ordinary miss on one line
     - The urgent request is looked up first, and an urgent miss that
       joins an ordinary one makes its entry urgent. One fetch answers both,
       in miss order.
     - ``priority_tb`` "priority merge into a waiting ordinary miss"
   * - A fill and a lookup on one cache row
     - The fill writes in a slot of its own, so a row is never read and
       written in one cycle. A lookup granted after the write reads the new
       line. A lookup granted in the four slots before it reads the old row,
       misses and fetches the line again, so ``CACHE_FILLS`` counts two
       fills. The cache document gives the cycle rule.
     - ``cache_tb`` "lookups around the write slot" and "miss while the fill
       walks"
   * - A line returns from a channel that was reset after the request
     - Misses that were out on the reset channel go to the other channel. A
       line that the reset channel returns for them later carries the old
       epoch and is dropped (fill trace outcome 3). Which channel serves a
       miss is decided by the cache (the one with fewer lines out, A on a
       tie).
     - ``cache_tb`` "stale line after a reset" and "reset in the cycle of a
       send"
   * - A line fails its check on one channel
     - It is not cached and is fetched again from the other channel.
       ``LINE_FAILURES`` and ``REISSUES`` each grow by 1, and the record is
       unchanged. When both copies fail, the read's record has the
       line-failure flag and no matches, and every later read of that line
       fails the same way.
     - ``cache_tb`` "line bad on A only" and "line bad on both, twice",
       top-level ``r5_damaged_line``, ``errors`` and ``counters``
   * - ``CACHE_DISABLE`` set or cleared while reads run
     - The new value applies to every lookup that reaches the compare after
       the write, including those already in flight. While it is set every
       lookup misses and fills are still written, so lines filled meanwhile
       can hit after you clear it.
     - ``cache_tb`` "cache disabled", with the bit set for the whole test.
       A change in mid-traffic is not checked
   * - Lookups during the invalidation walk
     - After a core reset and at the end of every load, the walk clears the
       512 rows, one a cycle, and holds new lookups and fills. A fill that
       is answering its waiters finishes first. Requests wait in their lanes.
     - ``cache_tb`` "invalidation" and "core reset in mid-traffic"
   * - A channel re-initialization while reads run
     - The channel takes no request until it is ready again. Misses that
       were out on it go to the other channel, except a miss whose line
       failed on the other channel, which waits. With both channels down,
       misses wait until one is ready.
     - ``cache_tb`` "channel resets in mid-traffic" and "failure while B is
       in reset", top-level ``r4_domain_reset``, ``reset_domains`` and
       ``errors``

Registers and counters
----------------------

The register map is in the specification and the counters are listed in the
register document. After a core reset every read-write register reads 0,
except ``PHASE`` and ``READ_DELAY``, which keep the last complete setting,
and ``CAL_RANGE``, which reads 0x0C0A1A0B. ``STATUS`` has its reset flag and
idle bit set. A counter is 32 bits, counts
from 0 after a core reset and wraps. ``HELD_PEAK`` never wraps, and it holds
at most ``REORDER_WORDS`` (4,096) match words.

Events are counted on the core clock and added to the counters at every
register clock edge, which comes every second core cycle. A read returns the
count that the register block holds when it takes the access, so events of
the last few core cycles before the access show only in a later read.
``CLOCK_LOSSES`` comes from the oscillator domain through a toggle and a
two-flop synchronizer and lags the loss by a few more core cycles. Every
other event, those of the channels included, is counted in the core domain.
A core reset clears every counter, no event is counted during the reset, and
counting starts again in the first cycle after it. ``IDLE_CONTEXTS`` takes
its first sample at the first register clock edge after the reset, when all
48 contexts are free.

Resets
------

The clock and reset plan gives each reset in detail, with what the other
domains and the pins do. This table gives what you see as a host.

.. list-table::
   :header-rows: 1

   * - Reset
     - What you see
   * - Button or power-on
     - Every domain resets. Every sequence space starts at 1, the register
       stream restarts and the core-reset count is 0. The first upstream
       frame is a STATUS frame with flag bit 3 set. READS frames are
       refused until you load an index, and INDEX frames until both channels
       have finished the SDRAM power-up (204 us after power-on in the
       four-state run of the clock and reset plan).
   * - Core (soft reset register)
     - Reads in flight and unreleased records are lost. The data, result
       and trace streams restart at 1, the reset count in flags bits 7:4
       advances, flag bit 3 is set and a STATUS frame announces the reset.
       Every register and counter is cleared and the index becomes invalid.
       The register stream runs on. You reload the index and resubmit the
       reads that have no record. The SDRAM keeps its contents and is not
       re-initialized, but the channel ready bits in ``STATUS`` drop until
       the channels' core sides are back. A sweep is aborted, and both
       channels keep their last complete setting.
   * - PLL lock loss
     - As a core reset. Both channels also go through the SDRAM power-up
       wait (200 us) and initialization again after the lock returns, and
       both forwarded clocks are walked back to their last complete P, so
       INDEX frames are refused until then.
   * - Channel re-initialization
     - Nothing changes in the records. The channel's ready bit in
       ``STATUS`` drops until the SDRAM is initialized again, without the
       power-up wait. A load that is running fails, and a sweep of that
       channel is aborted.
   * - Cable loss (usb reset)
     - Nothing is lost in the core. After the clock returns you send RESUME
       and resend your unacknowledged frames. ``CLOCK_LOSSES`` grows by 1
       and LED 7 lights.

No port accepts a transfer while the logic behind it is in reset. At the
bridge pins the first transfer after the core or the usb reset ends comes
within 0.3 us of LED 2 or LED 3 lighting. After a channel re-initialization
the first ACTIVE for a request held at the channel comes within 48
``clk_mem`` cycles of the LOAD MODE REGISTER that ends it. The top-level
case ``reset_domains`` checks both limits for each reset alone in
mid-traffic, and it runs in CI.
