Register Block
==============

The register block holds the control, index and trace registers of the
specification's register map and the event counters listed below. It runs on
the divided register clock, which is the core clock divided by two in the
ASIC. On the FPGA it runs on the core clock and every flop is enabled by the
divider's phase, so every port of ``smem_regs`` carries the divided clock or
its phase. A small core-clock half, ``smem_regs_port``, sits between the
block and the logic that runs on the core clock.

Accesses
--------

The link layer hands each register access of a REG frame to
``smem_regs_port``, which holds the address and data and flips a request
toggle. The register block performs the access on its next clock edge,
registers the value and flips an answer toggle, and the port then raises
``reg_done`` for one core cycle with the value in ``reg_read_data``. An access
takes two to four core cycles from ``reg_valid`` to ``reg_done``. You can hold ``reg_valid`` until ``reg_done``
or pulse it for one cycle, because no access is taken in the cycle of
``reg_done``. A write answers with the value written, except a write to a
result filter register and a calibration request (see below).

Commands (``SOFT_RESET``, the channel re-initialization bits, ``LOAD_BEGIN``
and ``LOAD_END``) also leave the block as toggles, and the port turns each
into a pulse of exactly one core cycle. ``SOFT_RESET`` is the exception. It
raises a level towards the reset sequencer in the oscillator domain, and the
core reset that follows clears it, which completes the handshake.

The index registers (``LOAD_NUMBER``, ``BWT_LENGTH``, ``SENTINEL`` and
``COUNT0`` to ``COUNT3``) take a write only while no read is queued, being
dispatched or waiting to be reported. A write at any other time is dropped
and still answered with the value written, so read the register back if you
need to know. Note that index lines waiting in the read queue during a load
also count as queued.

The reset flag (``STATUS`` bit 3) is set by every core reset, including the
power-on reset, and is cleared only by writing 1 to ``CLEAR_RESET_FLAG``.
The block's own flops are reset asynchronously, because the ASIC divider
holds the register clock still while the core reset is asserted.

Result filter registers
-----------------------

``MIN_MATCH_LENGTH`` (0x0020) and ``OCCURRENCE_CAP`` (0x0021) are not held in
the register block. The pair in force and the pending pair are kept in the
reorder unit, because a pair may only change once no read is left before or
in the reorder.

.. list-table:: Filter access path
   :header-rows: 1

   * - Access
     - What happens
   * - write
     - ``smem_regs_port`` raises ``filter_write`` for one core cycle in the
       cycle it takes the access, with ``filter_select`` (0 for
       ``MIN_MATCH_LENGTH``, 1 for ``OCCURRENCE_CAP``) and bits 25:0 of the
       write data in ``filter_data``. The reorder loads its pending pair from
       them and raises ``filter_pending`` on the next cycle
   * - write answer
     - the register block answers with ``reads_accepted`` from the link, the
       number of reads committed to the read queue since the last core
       reset
   * - read
     - the register block returns the reorder's ``filter_min_length`` or
       ``filter_cap``, the latest value written whether it is pending or in
       force, with the bits above 8 and above 25 read as zero
   * - ``STATUS`` bit 7
     - ``filter_pending``

The link takes no frame while it executes a register frame, so
``reads_accepted`` cannot change between the cycle in which the port takes a
filter write and the cycle in which the register block answers it. A
simulation check in the link reports any change of ``reads_accepted`` while
a register frame executes.

The pending pair comes into force in the first cycle in which the read
queue is empty, the dispatcher holds no read and the reorder has no read
outstanding, no context left to release and no record word in packing. A
write in that same cycle starts a new pending pair. Until then the link
gives read-batch frames no credit and no room. A core reset clears both
pairs and ``filter_pending``.

Calibration registers
---------------------

The calibration registers of channel A (0x0030 to 0x003B) and channel B
(0x0040 to 0x004B) are not held in the register block either. The block
decodes their addresses and hands each access to the calibration engine in
``smem_core``, which holds the registers, applies the idle test and returns
the response. The last complete P and d live in the engine's own flops,
which only power-on resets, because a core reset resets the whole register
block. The fields are those of the specification (Seeding Subsystem
Specification, SDRAM calibration).

.. list-table:: Calibration registers, offsets from 0x0030 (A) or 0x0040 (B)
   :header-rows: 1

   * - Offset
     - Name
     - Write mask
     - Reset
     - Response to a write
   * - +0x0
     - ``PHASE``
     - 0x0000001F
     - 14, power-on only
     - the value written, masked, when taken. 0xFFFFFFFF when refused
   * - +0x1
     - ``READ_DELAY``
     - 0x0000000F
     - 10, power-on only
     - as ``PHASE``
   * - +0x2
     - ``CAL_RANGE``
     - 0x0F0F1F1F
     - 0x0C0A1A0B, core reset
     - the value written, masked. Always taken
   * - +0x3
     - ``CAL_START``
     - 0x00000001
     - none, reads 0
     - 1 when a sweep starts, 0xFFFFFFFF when refused, 0 for a write with
       bit 0 clear
   * - +0x4
     - ``CAL_STATUS``
     - read-only
     - 0, core reset, bit 4 set when the reset cuts a sweep short
     - the value written, and nothing changes
   * - +0x5
     - ``CAL_ERROR_MASK``
     - read-only
     - 0, core reset
     - as ``CAL_STATUS``
   * - +0x8 to +0xB
     - ``CAL_MAP0`` to ``CAL_MAP3``
     - read-only
     - 0, core reset
     - as ``CAL_STATUS``

Offsets +0x6 and +0x7 read as zero and ignore writes. ``STATUS`` bit 8 is
set while a sweep, a phase walk or a ``READ_DELAY`` change is in progress on
either channel. A refused request is recognized by its response alone,
because a taken write of ``PHASE``, ``READ_DELAY``, ``CAL_RANGE`` or
``CAL_START`` is never answered with 0xFFFFFFFF. Like every
register frame, a duplicate is answered from the kept response, so a start
is never executed twice.

Event counters
--------------

Every counter is 32 bits wide, read-only, cleared by a core reset and wraps
at 2^32. Events are counted on the core clock in a four-bit tally for each
counter, and the register block adds the growth of the tally on each of its
own clock edges. No event is lost between two register clock edges as long
as a counter sees at most seven events per core cycle, which holds for every
source below.

.. list-table:: Event counters
   :header-rows: 1

   * - Address
     - Name
     - Counts
   * - 0x0100
     - ``ENGINE_STEPS``
     - extension steps written back, summed over the four engines
       (``step_event``)
   * - 0x0101
     - ``HOLD_STALLS``
     - cycles in which an engine had a context ready to issue and left it
       waiting on the hold of its class (``req_hold`` or
       ``req_urgent_hold``), summed over the engines (``hold_event``)
   * - 0x0102
     - ``IDLE_CONTEXTS``
     - the number of free read contexts, added once every 1,024 register
       clock cycles (2,048 core cycles, 40.96 us at 50 MHz)
   * - 0x0103
     - ``CACHE_HITS``
     - cache lookups that hit (``hit_event``)
   * - 0x0104
     - ``CACHE_MISSES``
     - cache lookups that missed (``miss_event``)
   * - 0x0105
     - ``CACHE_FILLS``
     - lines written into the cache (``fill_event``)
   * - 0x0106
     - ``LINE_FAILURES``
     - lines that failed their check (``fail_event``)
   * - 0x0107
     - ``REISSUES``
     - misses sent again to the other channel (``reissue_event``)
   * - 0x0108
     - ``CHANNEL_A_LINES``
     - lines read or written by channel A (``line_event``)
   * - 0x0109
     - ``CHANNEL_B_LINES``
     - lines read or written by channel B
   * - 0x010A
     - ``CHANNEL_A_BUSY``
     - core cycles with a request queued or in flight on channel A
       (``busy_event``)
   * - 0x010B
     - ``CHANNEL_B_BUSY``
     - core cycles with a request queued or in flight on channel B
   * - 0x010C
     - ``LINK_FRAMES``
     - downstream frames with a good header (``frame_event``)
   * - 0x010D
     - ``BAD_FRAMES``
     - frames dropped for a bad header (CRC, type or length) or a bad
       payload (CRC, or a malformed read batch, index frame or register
       frame) (``bad_frame_event``)
   * - 0x010E
     - ``REPLAYS``
     - result frames sent again (``replay_event``)
   * - 0x010F
     - ``TRACE_DROPS``
     - trace words lost to a collision or a full buffer
   * - 0x0110
     - ``CLOCK_LOSSES``
     - bridge clock losses declared by the clock monitor

Reorder high-water mark
-----------------------

.. list-table:: High-water mark
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Content
   * - 0x0111
     - ``HELD_PEAK``
     - 0
     - the largest number of match words held in the reorder RAM since the
       last core reset, 0 to 4,096 (``REORDER_WORDS``), in bits 12:0. Bits
       31:13 read 0

``HELD_PEAK`` is read-only and never wraps. The maximum is taken on the core
clock from the reorder's ``held_words``, so a peak that lasts a single core
cycle is kept, and the register block only reads it out. Read it after a
full-size run to size the reorder RAM.

Addresses 0x0112 to 0x01FF read as zero.

To turn ``IDLE_CONTEXTS`` into the mean number of idle contexts, divide its
growth by the number of samples in the interval, which is the interval in
core cycles divided by 2,048. With all 48 contexts idle the counter wraps
after about an hour.

The clock-loss count crosses from the oscillator domain as a toggle, which
is safe because two losses are at least 160 oscillator cycles apart. The
clock must first qualify again with 32 regular changes of at least three
cycles each, and a loss then takes 64 cycles without a change.
