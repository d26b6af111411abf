Interface
=========

This document says what you see at the subsystem's pins and registers, with
enough detail to verify it from outside. The pins and their banks are listed
in the pin plan, the frame format and the link rules in the host link
document, and the line, read and record formats in the specification. Here
they are put together as one contract, and every place where two requests
can meet on one address or resource is given its outcome, or is said to have
a free order.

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
     - LVCMOS33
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
     - ``usb_*`` (46)
     - LVCMOS33
     - 245-style synchronous FIFO at 100 MHz, as in the bridge document

.. list-table:: LEDs
   :header-rows: 1

   * - LED
     - Lit when
   * - 0
     - the osc domain is out of reset
   * - 1
     - PLL locked and stable
   * - 2
     - the core is out of reset
   * - 3
     - bridge clock present
   * - 4, 5
     - channel A, B ready
   * - 6
     - heartbeat, toggling every 0.34 s
   * - 7
     - the bridge clock has been lost at least once since power-on

Host transactions
-----------------

Everything you do goes through frames on the bridge. A register access is a
REG frame and its REGRESP. A batch of reads is a READS frame, accepted when
it is acknowledged, and each read comes back as one record in RESULT
frames, in the order in which the reads were accepted. An index is loaded by
register writes around INDEX frames, as the specification's index loading
section describes.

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

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two contexts miss on one line
     - One fetch is made, and both contexts receive the line. The order of
       their two responses on the response bus is free. Each request gets
       exactly one response, so the records are those of the model.
   * - Two engines request in one cycle
     - The round-robin takes one and the other waits. The order is free and
       does not change any record.
   * - An urgent and an ordinary request in one cycle, or an urgent and an
       ordinary miss on one line
     - The urgent request is looked up first, and an urgent lookup that
       joins an ordinary miss makes it urgent. One fetch answers both, and
       the order of their responses is free. Neither changes any record.
   * - A fill and a lookup on one cache row
     - The lookup never hits on a row that is being written. It hits on the
       new line after the write or misses and waits for a fetch. The cache
       document gives the cycle rule.
   * - A line returns on one channel while a miss on it is reissued to the
       other
     - The first good copy fills the cache and serves the waiters. Which
       channel serves a miss is free.
   * - A line fails its check on one channel
     - It is not cached and is fetched again from the other channel. The
       record is unchanged. When both copies fail, the read's record has
       the line-failure flag and no matches.
   * - ``LOAD_BEGIN`` while reads are in flight
     - Credit drops to 0 at once. INDEX frames are refused until every read
       in flight has its record, then taken.
   * - A READS frame during a load, or without a valid index
     - Refused without acknowledgement. Credit is 0 in every header.
   * - A write to an index register while reads are in flight
     - Ignored. The REGRESP still echoes the value written, so you read the
       register back to check.
   * - A channel re-initialization during a load
     - ``LOAD_END`` completes with the load-failed flag, and the index
       stays invalid until a new load.
   * - A channel re-initialization while seeding
     - The channel takes no request until it is ready again. Misses that
       were outstanding on it are reissued. The records are unchanged.
   * - A duplicate downstream data frame
     - Dropped and acknowledged again. Nothing is executed twice.
   * - A duplicate REG frame
     - Not executed again. The kept REGRESP is sent again.
   * - A RESUME naming an old ``seq``
     - Frames up to its ``ack`` are released, and the rest are sent again in
       order. An ``ack`` that names no frame in the window, which only a
       frame from before a core reset can carry, is ignored.
   * - A READS frame without credit
     - Refused without acknowledgement, and every later data frame is
       dropped until it, or another frame under its number, is sent again.
   * - A refused READS frame followed by a REG frame
     - The REG frame is executed, because the register stream has its own
       numbers. The READS frame runs exactly once when it is resent.
   * - A frame sent before a core reset arriving after it
     - Dropped, because its reset count is old. A REG frame is an exception
       and is taken, because the register stream runs on.
   * - A cable pull during any of the above
     - The core holds. After the clock returns and you send RESUME and
       resend your unacknowledged frames, every outcome above is the same as
       without the pull.
   * - Trace and results both waiting
     - Result and register frames go first. Trace words that do not fit in
       the trace buffer are counted and marked with gap markers. Trace never
       delays a record.

Registers and counters
----------------------

The register map is in the specification and the counters are listed in the
register document. A counter is 32 bits, counts from 0 after a core reset and
wraps. A read of a counter returns its value in the cycle the access is
executed. Counters of different clock domains are moved to the core clock
through handshakes, so a counter read can lag its event by a few cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What you see
   * - Button or power-on
     - Every domain resets. Every sequence space starts at 1 and the
       register stream restarts.
   * - Core (soft reset register or PLL lock loss)
     - Reads in flight and unreleased records are lost. The data and result
       streams restart at 1, the reset count in flags bits 7:4 advances, flag
       bit 3 is set and the index becomes invalid. You reload the index and
       resubmit the reads that have no record.
   * - Channel re-initialization
     - Nothing changes in the records. The channel's ready bit in
       ``STATUS`` drops until it is initialized again.
   * - Cable loss (usb reset)
     - Nothing is lost. After the clock returns you send RESUME and resend
       your unacknowledged frames.

No port accepts a transfer while the logic behind it is in reset. The first
transfer after a reset ends is accepted in its first cycle.
