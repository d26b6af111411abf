Host Link
=========

The host link carries reads, index lines and register accesses down to the
subsystem, and records, register responses, status and trace up to the host.
It runs over a 245-style synchronous FIFO bridge with 32 data bits and a
100 MHz clock driven by the bridge. The bridge PHY runs on that clock. The
link layer runs on the core clock, so it keeps its state when the bridge
clock stops.

Frames
------

Both directions use the same frame. Words are 32 bits, sent with all four
byte enables set.

.. list-table:: Frame
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - sync word 0x1ACFFC1D
   * - 1
     - 15:0
     - payload length in words
   * - 1
     - 23:16
     - flags (upstream status, zero downstream)
   * - 1
     - 31:24
     - type
   * - 2
     - 15:0
     - acknowledgement ``ack``
   * - 2
     - 31:16
     - sequence number ``seq``
   * - 3
     - 15:0
     - second acknowledgement ``ack2`` upstream, reset count downstream
   * - 3
     - 31:16
     - read credit (upstream only, zero downstream)
   * - 4
     - 31:0
     - header CRC of words 1 to 3
   * - 5 to 4 + length
     - 31:0
     - payload
   * - 5 + length
     - 31:0
     - payload CRC of the payload words

Both CRCs are CRC-32C (polynomial 0x1EDC6F41), most significant bit first,
unreflected, starting at 0xFFFFFFFF with no final inversion. Each word is fed
from bit 31 down to bit 0. The payload CRC of an empty payload is
0xFFFFFFFF.

.. list-table:: Frame types
   :header-rows: 1

   * - Type
     - Name
     - Direction
     - Sequence space
     - Payload
   * - 0x01
     - READS
     - down
     - data
     - reads, at most 512 words
   * - 0x02
     - INDEX
     - down
     - data
     - index lines, 17 words each: line number (below 2^20, a larger one
       is forbidden), then 16 words of line, at most 30 lines (510
       words). A payload that is not a whole number of lines is malformed
   * - 0x03
     - REG
     - down
     - register
     - register accesses, at most 16
   * - 0x04
     - RESUME
     - down
     - none
     - empty
   * - 0x05
     - ACK
     - down
     - none
     - empty
   * - 0x81
     - RESULT
     - up
     - result
     - a piece of the record stream, 1 to 256 words
   * - 0x82
     - REGRESP
     - up
     - register (the request's)
     - one word per access
   * - 0x83
     - STATUS
     - up
     - none (``seq`` is the next result number)
     - empty
   * - 0x84
     - TRACE
     - up
     - trace frame count, not replayed
     - at most 16 trace words, three link words each

Sequence numbers are 16 bits and wrap. Each stream starts at 1 after a core
reset, and an acknowledgement of 0 means that nothing has been received yet.
Acknowledgements are cumulative and name the last frame taken in order.

Upstream header fields
~~~~~~~~~~~~~~~~~~~~~~

Every upstream header carries the device's state, so that any frame brings
the host up to date:

.. list-table:: Upstream header fields
   :header-rows: 1

   * - Field
     - Content
   * - ``ack``
     - last data frame taken
   * - ``ack2``
     - last register frame executed
   * - credit
     - free words in the read queue, after every data frame up to ``ack``
       has been taken. It is 0 while the index is not valid, while a
       result filter pair is pending and while ``STATUS`` bit 8 shows an
       SDRAM calibration at work (a sweep, phase walk or ``READ_DELAY``
       change on either channel).
   * - flags bit 0
     - index valid
   * - flags bit 1
     - index load in progress
   * - flags bit 2
     - index load failed
   * - flags bit 3
     - a core reset happened since the host last cleared this bit
   * - flags bits 7:4
     - core-reset count, modulo 16. Only the power-on reset clears it, so
       it changes only across a core reset and survives it

Downstream header fields
~~~~~~~~~~~~~~~~~~~~~~~~

Every downstream header carries ``ack``, the last result frame that the host
holds. The link acts on it before it takes or refuses the payload, so an
acknowledgement is never held up behind a frame that cannot be taken.

Bits 3:0 of a downstream ``ack2`` carry the core-reset count that the host
last saw in flags bits 7:4. The device drops every READS, INDEX, ACK and
RESUME frame whose count differs from its own, acknowledgement included,
so a frame sent before a core reset is never taken after it, whatever its
sequence number. REG frames are taken whatever their count, acknowledgement
included, because the register stream runs on across a core reset. The
device answers every frame that it drops for its count with a STATUS frame,
so that a host that lost the announcement of a core reset learns the new
count from its next frame.

Receiving
---------

The receiver hunts for the sync word, then checks the header CRC. A bad
header CRC, a type that is not a downstream type, or a length over the
type's limit sends the receiver back to hunting from the word after the
failed sync word. A frame whose payload CRC fails is dropped, but its
acknowledgement is still taken, because the header was good.

Data stream (READS and INDEX)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The device keeps the next expected data sequence number ``E``. Data frames
are taken strictly in order:

- ``seq = E``, payload CRC good, well formed and with room: taken, ``E``
  advances, ``ack = E - 1``.
- ``seq = E`` without room, with a bad payload CRC or malformed: refused.
  Nothing is acknowledged, and you resend it.
- ``seq`` in the 32,768 numbers before ``E``: a duplicate. It is dropped
  and acknowledged again.
- any other ``seq``: dropped without acknowledgement. After a refusal every
  later data frame is dropped until the refused one is resent.

A data frame that was never acknowledged was never taken, so you can send
another frame under its number instead (for example, index frames in place
of a read batch that was refused after a core reset).

You keep fewer than 32,768 data frames unacknowledged. A frame that you
resend then never matches ``E`` by wrapping, and the device acknowledges it
again if it was already taken. After a time-out or a reconnect you resend
every data frame after the last ``ack`` you hold, in order.

A read batch has room when its payload fits the read queue, the index is
valid, no result filter pair is pending and ``STATUS`` bit 8 is clear. An
index frame has room when a load is in progress, every read in flight has
been reported, ``STATUS`` bit 8 is clear and both channels can take its
lines. Reads of a batch enter the read queue only when its payload CRC
passes.

Register stream (REG and REGRESP)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Register frames have their own sequence numbers and are always taken, so a
register access never waits for a refused data frame. The device keeps the
next expected register sequence number ``Q`` and the response to the last
register frame it executed.

- ``seq = Q`` and payload CRC good: executed, its REGRESP sent with the same
  ``seq``, kept, and ``Q`` advances.
- ``seq = Q - 1`` and a response is kept: a duplicate. It is not executed
  again. The kept response is sent again.
- any other ``seq``, or a bad payload CRC: dropped.

You keep at most one register frame outstanding: send the next only after
the response to the previous one has arrived. A response whose ``seq`` is
that of your previous frame is a repeat, and you drop it.

A core reset does not restart the register stream. ``Q`` and the kept
response are cleared only at power-on, so a register frame that crosses a
core reset, including the write that caused it, is executed exactly once and
answered.

A register access is one word, followed by a data word for a write:

.. list-table:: Register access
   :header-rows: 1

   * - Bits
     - Content
   * - 15:0
     - register address
   * - 30:16
     - zero
   * - 31
     - 1 for a write, 0 for a read

The response carries one word per access: the value read, or for a write the
value written. A write to ``MIN_MATCH_LENGTH`` or ``OCCURRENCE_CAP`` is
answered instead with the number of reads accepted since the last core
reset, the first read under the new pair (see the specification's Result
filter). A calibration start that is taken is answered with 1. A start, or
a write of ``PHASE`` or ``READ_DELAY``, that the device refuses because it
is not idle is answered with 0xFFFFFFFF and changes nothing (see the
specification's SDRAM calibration). A register frame whose payload CRC is
good but whose accesses do not fill it exactly, that holds more than 16
accesses, or that sets bits 30:16 of an access, is dropped like one with a
bad payload CRC. When a core
reset cuts the execution of a frame short, the response is sent all the same,
with zero for each access that did not run.

Result stream (RESULT)
~~~~~~~~~~~~~~~~~~~~~~

Result frames are numbered and kept in the replay window until the host
acknowledges them. When the window is full, packing waits. An ``ack`` in a
downstream header releases every frame up to the one it names. An ``ack``
that names no frame in the window, which only a frame sent before a core
reset can carry, is ignored. A released frame is never sent again, so when
an ``ack`` passes the frame that the transmitter would send next, sending
continues after it.

A RESUME frame makes the device send again every result frame after the
RESUME's ``ack``, in order, before any new one. You send a RESUME after
every reconnect and whenever a result frame is missing. You take a result
frame whose ``seq`` is the next you expect. You drop one whose ``seq`` is in
the 32,768 numbers before that, because you already hold it. Any other
result frame shows that one was lost: you drop it and send a RESUME.

Status frames
~~~~~~~~~~~~~

A STATUS frame carries only the header. The device sends one when its
header state (``ack``, ``ack2``, credit or flags) has changed since the last
frame it sent and no RESULT or REGRESP frame is ready to go. A core reset,
taking a data frame, a duplicate data frame and a RESUME each count as a
change. A change of credit alone, as reads leave the read queue, waits until
256 core cycles have passed since the last frame, to avoid a stream of
STATUS frames while the queue drains. Without STATUS frames a core reset
that meets an idle result stream is never announced.

Cable loss
----------

When the bridge clock stops, the clock monitor resets the usb domain. The PHY
and both async FIFOs are reset. The core holds, and the link layer keeps its
sequence state, replay window and kept register response. It drops a
partially received downstream frame and restarts its transmitter at a frame
boundary, so a frame that was cut is never continued. Frames that were in the
FIFOs are lost in both directions. After the clock returns, you send RESUME,
resend every data frame after the last ``ack`` you hold, and resend the
outstanding register frame if its response has not arrived. No record is
lost and none is repeated in the record stream, because you drop result
frames whose ``seq`` you already hold.

Trace frames are not replayed. Their ``seq`` counts trace frames, so you see
when one was lost. A 72-bit trace word is sent as three link words, bits
31:0 first, then bits 63:32, then bits 71:64 with 24 zero bits above them.

Core reset
----------

A core reset aborts the batch. Reads in flight and unacknowledged results are
discarded, the data and result streams restart at 1, and flag bit 3 is set
in every upstream header until you clear it. The register stream carries on
(see above). Whenever the core-reset count in flags bits 7:4 changes, you
restart your data and result numbering at 1, put the new count in your
``ack2``, reload the index, clear the flag and resubmit the reads that have
no record. A register response that arrives after the change does not show
whether its access ran before the reset, so you repeat the reload, and any
other write that a core reset clears, with frames sent after the change. A
second reset before you cleared the flag still changes the count, so you
restart once for each change of the count that you see. Frames that you sent
before you saw the new count carry the old one and are dropped.

Link layer and bridge PHY
-------------------------

The bridge PHY (``smem_bridge_phy``) runs on ``clk_usb`` and meets the core
through two ``smem_fifo_async``. The downstream FIFO holds 512 words of 32
bits in one EBR. The upstream FIFO holds 256 entries of 65 bits in two EBRs,
each entry a word pair (``tx_data``, lower word first) and a flag
(``tx_pair``) that is low when only the lower word is valid. Every bridge pin
passes through an input or output register. The PHY reads in bursts while
``usb_rxf_n`` is low and the downstream FIFO has at least 16 free words, and
it finds out which edges moved a word from the registered flags. It writes a
word at every edge while ``usb_txe_n`` is low, under the bridge rule given in
the bridge pin document (FIFO Bridge Pins, Writing), so the upstream path
carries 400 MB/s, the same as 64 bits a core cycle. When both directions
have work, the PHY turns the bus round after 128 words and leaves one idle
cycle after reading before it drives the bus. The strobes stop at the second
``usb_clk`` edge after the core reset reaches the usb domain.

The link layer issues two neighbouring words of a frame in each cycle. The
window is split into an even and an odd RAM, so that any two neighbours can
be read together, and the running CRC takes up to two words a cycle. The
header CRC is computed from the three registered header words. The payload
CRC word goes alone, one cycle after the last payload word, because the
running CRC takes its words from the late stage. An eight-word output queue
sends a pair whenever it holds two words, and a single word only when
nothing follows it, so a frame that ends on an odd word shares its last
pair with the next frame when one is ready. The words, their order and the
frames at the pins are the same as with one word a cycle.

.. list-table:: Upstream rate at the link's core side, PHY never refusing
   :header-rows: 1

   * - Case (``tb/link/run.sh``, seed 1)
     - Words
     - Rate
   * - seven held result frames of 256 words, released at once
     - 1,568 in 800 cycles
     - 392.0 MB/s
   * - records at one word a cycle, with trace words always offered
     - 3,330 in 2,000 cycles
     - 333.0 MB/s

Results alone cannot pass 200 MB/s, because the reorder unit gives one
32-bit record word a cycle. The rate above it comes from trace frames and
replays, which share the same transmitter. At the pins the PHY testbench
measured 999 words in 1,000 bridge cycles (399 MB/s) with the bridge never
refusing, and 1,389 words in 2,000 cycles against a host that empties the
bridge at 70% of the pin rate.

.. list-table:: Bridge timing, assumed until the part is chosen
   :header-rows: 1

   * - Figure
     - Value
   * - ``usb_clk`` period
     - 10 ns
   * - bridge output valid after ``usb_clk`` (data, ``usb_rxf_n``,
       ``usb_txe_n``), maximum
     - 7.0 ns (assumed)
   * - bridge output hold after ``usb_clk``
     - 1.0 ns (assumed)
   * - bridge input setup before ``usb_clk`` (``usb_rd_n``, ``usb_oe_n``,
       ``usb_wr_n``, data)
     - 2.0 ns (assumed)
   * - bridge input hold after ``usb_clk``
     - 0.5 ns (assumed)

With the registers in the I/O cells, an input has 3.0 ns less the board
flight time to meet the input register's setup, and an output has 8.0 ns
less the flight time for the clock-to-output delay of its register.

The link layer (``smem_link``) runs on ``clk_core``. It keeps the replay
window of 2,048 words in four EBRs, split into an even and an odd RAM, with
up to 31 frames, and closes a result frame at 256 words or after 16 cycles
without a record word. A new frame is
opened only when a full one fits. The payload of a register frame (32 words),
the kept response (16 words) and a trace frame (16 trace words) are held in
LUT RAM. Besides the core reset ``reset_n``, the link layer takes
``power_reset_n``, the power-on reset synchronized to ``clk_core``, which
alone clears the register stream and the core-reset count. The count steps
in the first cycle of every core reset.

Timing
------

``make ooc UNIT=smem_link CLOCKS="clk=67"`` (seed 1, working tree of
2026-12-20) times the link layer alone.

.. list-table::
   :header-rows: 1

   * - Design
     - clk Fmax
     - LUT4
     - Flip-flops
     - EBRs
   * - one word a cycle (earlier out-of-context run)
     - 87.70 MHz
     - 1,550
     - 1,042
     - 4
   * - two words a cycle, serial CRC chained in one cycle
     - 41.91 MHz, failed
     - not recorded
     - not recorded
     - 4
   * - two words a cycle, CRC as one parity per bit
     - 84.53 MHz
     - 3,992
     - 1,489
     - 4

The failed run chained serial word CRCs in one cycle, three of them for the
header, and its worst path ran through 28 LUTs. The CRCs are now written as
one parity per output bit, with the columns computed at elaboration, and the
header CRC takes two cycles. The worst path of the last run is in the
receiver (from ``replay_count`` to ``rx_crc``, 11.8 ns, 13 LUTs), which the
change did not touch. The link layer now uses 2.6 times the LUTs of the
one-word design, which is above the plan's estimate for the host link unit.
Folding the header words one a cycle and sharing one single-word CRC in the
running CRC saved only 217 LUT4 in a trial synthesis, so it was not kept.
How the rest of the increase divides between the two-lane CRC, the two-port
reads of the trace buffer and kept response, and the eight-word output
queue has not been measured.

Verification
------------

``tb/link/run.sh`` lints both units, then builds and runs the link and PHY
testbenches in Verilator and a four-state check of the PHY in Icarus
Verilog 13. It ends with the sum of their "N passed, N failed" lines and
exits non-zero on any failure.

.. code-block:: sh

   BUILD=/tmp/link tb/link/run.sh
   SEED=7 BUILD=/tmp/link tb/link/run.sh

.. list-table::
   :header-rows: 1

   * - Testbench
     - What it checks
     - Result (seed 1)
   * - ``tb_link``
     - the frame rules above case by case, and the upstream rate with the
       PHY side never refusing (see Link layer and bridge PHY)
     - 25 passed
   * - ``tb_bridge_phy``
     - both directions against a bridge model that obeys the ``usb_txe_n``
       rule, upstream rate with and without back-pressure, flag gaps, core
       back-pressure, cable pull, core reset, and the pins while the usb
       side is in reset with its clock stopped and running
     - 8 passed, 999 words in 1,000 bridge cycles
   * - ``tb_bridge_phy`` with ``WRITE_EVERY_CYCLE`` 0
     - the same cases against a bridge that can refuse single edges
     - 8 passed, 499 words in 1,000 bridge cycles
   * - ``fourstate_phy``
     - no X or Z on the strobes, enables and core-side valid and ready
       outputs from the moment the usb reset is asserted, before any clock
       edge, and traffic in both directions after it
     - 1 passed

Seeds 2 to 4 gave the same counts for the three Verilator testbenches.

Two faults were planted in copies of the sources, and the testbenches
failed. The PHY with ``WRITE_EVERY_CYCLE`` 1 against single-edge gaps
reordered upstream words in three cases of ``tb_bridge_phy``. Strobe
registers with a synchronous reset were unknown before the first edge, and
``fourstate_phy`` failed.

Protocol model
--------------

The sequence, acknowledgement, credit, resume, replay and core-reset rules
above, with the credit that a pending filter pair or a calibration withholds
and the responses of their register writes, are checked by a Murphi model in
``formal/link.m``. The model holds
the host and the device link layer as state machines, with a channel in each
direction that keeps frames in order. A frame in a channel can be lost, or
can arrive cut, with a good header and a bad payload CRC. A cable pull
empties both channels and makes the host reconnect. A core reset can come at
any step. It clears the device's data and result streams, its read queue and
the index-valid bit, and steps the core-reset count. Frames carry the
identity of their read batch, result or register access beside their
sequence number, so that a frame that is taken under a wrapped number is
seen. Every frame also carries the core-reset epoch of its sender: the
device's own epoch upstream, and downstream the epoch of the count that the
host echoes. The count on the wire is the epoch modulo 16, and the checks
compare epochs.

Every register frame besides the reload is a filter write or a calibration
request, which stands for a start and for a manual write of ``PHASE`` or
``READ_DELAY``. A filter write loads the pending pair and is answered with
the number of reads accepted since the core reset. The pair comes into
force at any later step at which every accepted read has its record. A
calibration request passes the idle test when no accepted read is without
its record, no pair is pending and no calibration runs. It is then taken,
answered with 1, and the calibration ends at any later step. Otherwise it is
refused and answered with 0. While a pair is pending or a calibration runs,
every upstream header carries a credit of 0 and a read batch has no room. A
core reset clears the pending pair and returns the pair in force to the
reset pair. A calibration that a core reset cuts short still walks back, so
it ends at a later step as well. The response of a register frame is kept,
and a duplicate is answered from it.

The device drops every frame other than REG whose count differs from its
own, acknowledgement included, and answers it with a STATUS frame. It
executes a REG frame and acts on its acknowledgement whatever its count. The
host follows the rules given to you above. It sends read batches within
credit, or past it, and it resends after a time-out or a reconnect. A
time-out fires only when nothing is in flight. When an upstream header
carries a new count, the host restarts its data and result numbering,
resubmits every read batch without a record, and reloads the index with a
register frame sent after the restart. From sending a filter write or a
calibration request until its response arrives, the host takes the credit
as 0, and no batch sent before counts as sent within credit. Every read
batch holds one read, and every read gives one result frame.

You run the model with ``formal/run_link.sh`` (``make model`` runs it too).
It builds into ``$BUILD``, by default ``build/formal``, and checks the sizes
that ``SIZES`` names with two threads (``THREADS``), by default ``wide``,
``reset``, ``twice``, ``plant``, ``credit``, ``room`` and ``kept``. A size
fails on any error, on a time-out after 300 s, or when a tool is missing.
The last four sizes, and two of the sizes that you run on request, must fail
with a given message, and the script fails when they do not.

.. list-table:: Model sizes
   :header-rows: 1

   * - Size
     - wide
     - reset
     - twice
   * - Sequence numbers modulo
     - 4
     - 3
     - 3
   * - Duplicate span before ``E``
     - 2
     - 1
     - 1
   * - Read batches (and result frames)
     - 3
     - 2
     - 2
   * - Data frames the host keeps unacknowledged
     - 3
     - 2
     - 2
   * - Read queue, in reads
     - 1
     - 1
     - 1
   * - Replay window, in frames
     - 2
     - 2
     - 2
   * - Register frames, each a filter write or a calibration request
     - 1
     - 2, and the reload
     - 1, and a reload for each reset
   * - Frames in flight each way
     - 2
     - 1
     - 1
   * - Core resets
     - 0
     - 1
     - 2
   * - States
     - 7,297,409
     - 6,787,284
     - 6,306,889
   * - Run time with two threads
     - 167 s
     - 119 s
     - 115 s

The states and times come from ``make model`` on the working tree of 21
December 2026 (committed as d099612) on a machine shared with other jobs (load average 2 to 5).
The default set of this model took about 7.5 minutes in all, compiling
included, and ``make model`` took 16 min 3 s with the cache model. Every size
wraps the data and result numbers, and the two sizes with core resets wrap
the register numbers too. The wide size has no core reset, because with one
it had explored 44 million states after 240 s and was still running, and
one register frame, because with two and the mode changes it had explored
30 million states after 900 s on one thread. A core reset may or may not
happen, so the ``twice`` size also runs every schedule of ``reset`` with one
register frame less. Only ``reset`` has two register frames after a reset,
so it is the size in which a filter write replaces a pending pair, a filter
write comes during a calibration and a pair comes into force while a
calibration holds the credit.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - How it is made
   * - Ownership
     - A result frame is released only when the host holds it, a released
       frame is never sent, and the window slot that is sent holds the frame
       with that number.
   * - Data
     - Every read batch is taken in its place and once in each core-reset
       epoch. The host receives the result stream once and in order, every
       register access executes once, and a response names the access that
       the host is waiting for. Across a core reset this means that the
       batches the host resubmits are exactly those without a record, and
       that no record is lost or repeated.
   * - Core reset
     - No read batch or RESUME from an earlier epoch is taken, and no
       acknowledgement from an earlier epoch releases a result frame. The
       host never sees an upstream epoch older than one it has already
       seen.
   * - Credit
     - A read batch sent within credit is never refused for room.
   * - Mode changes
     - No read batch is taken while a filter pair is pending or a
       calibration runs. Each record is filtered with the pair of the last
       filter write whose response is at most its read number: its read
       number is at least the response of the pair in force and below that
       of a pending pair. Every register response, repeated ones included,
       carries the value that its access gave when it was executed. The
       check that every register access executes once covers a duplicate
       filter write and a duplicate calibration request.
   * - Sequence
     - A data acknowledgement never names a frame that was not sent, and a
       result acknowledgement does so only from before a core reset.
   * - Deadlock
     - Rumur's ``stuck`` detection fails any state without an enabled rule.
       A finished batch has an idle rule.
   * - Progress
     - A ``liveness`` property requires that from every reachable state a
       state is reachable in which the host holds every record and register
       response and the device has released its whole window. Rumur has no
       fairness, so this shows that no state is a trap, not that every
       schedule finishes.

``cover`` statements show that each case below is reached, and a cover that
is never reached fails the run: a cut data frame, a read batch without
credit, a duplicate data frame, a register frame taken while a read batch is
owed, a register response lost to a cable pull, a duplicate register frame
answered from the kept response, a RESUME that rewinds over frames already
sent, a missing result frame, a repeated result frame, and a wrap of the
data and result numbers. For the core reset they show a reset with frames in
flight both ways, with a register frame outstanding, during a replay and
with a read in the core, a register frame from before a reset executed after
it, a result frame sent before a reset and taken by the host after it, a
RESUME, an ACK and a read batch from before a reset dropped, the read batch
at the number the device expects and with room, an acknowledgement from
before a reset ignored, a second reset before the host finished its reload,
and a count that steps by two between two headers that the host receives.
For the mode changes they show a read batch refused with room in the queue
under a pending pair and during a calibration, a filter write with reads in
the core, a refused calibration request, a duplicate filter write and a
duplicate calibration request answered from the kept response, a filter
write that replaces a pending pair, a filter write during a calibration,
and a pair that comes into force while a calibration holds the credit. A
cover that needs more core resets or register frames than a size has is
counted as reached in that size.

The model leaves out the following. Index frames follow the data-stream
rules with their own room rule, and only read batches are modelled. Trace
frames, the upstream ``ack2``, the STATUS ``seq`` and the flag bits are left
out, and the host acts on the count alone. At most two core resets happen,
so a count that wraps at 16 while a frame is held is not explored. A core
reset in the middle of a frame is a reset followed by the loss of that
frame, which the model reaches by interleaving. The write that causes a soft
reset is not tied to its reset, which can come at any step. Records are
whole frames, so a record split across result frames is not modelled. A
frame with a bad header is lost as a whole, and hunting is not modelled.
Register frames carry one access, and the index reload after a core reset
is one register access that makes the index valid. The dispatcher and
result reorder are one in-order step. A usb-domain reset is the same event
as a cable pull. Time-outs fire only while no frame is in flight. The filter
pair is named by the response of its write, and its values are left out. A
calibration is one busy flag for both channels, so a start and a manual
write are the same request, the sweep itself is not modelled, and an index
load in progress is not part of the idle test. A plain register write is
left out, because it behaves as a refused calibration request does.

Planted faults
~~~~~~~~~~~~~~

Each planted size sets one constant false in a copy of the model, at the
settings of ``reset``, and passes only when the check named below fails.
The traces vary from run to run, because the model is checked on two
threads. The other new checks were each seen to fail once on a copy with
a fault planted by hand: a read batch with room under a pending pair, a
pair that comes into force with reads still in the core, and a filter
write whose response names one read too early.

.. list-table:: Planted faults
   :header-rows: 1

   * - Size
     - Fault
     - Check that must fail
     - Result in the default run above
   * - ``plant``
     - ``COUNT_CHECKED``: the device takes every frame whatever its count
     - a message that ends in "from before a core reset taken after it"
     - failed after 236 states. The host timed out and sent RESUME, the
       core was reset, and the device took the RESUME
   * - ``credit``
     - ``CAL_CREDIT_WITHHELD``: headers carry credit during a calibration
     - "read batch sent within credit was refused"
     - failed after 45,592 states. A calibration request was taken once
       the read before it had its record, a result frame sent during the
       calibration carried a credit of 1, and the read batch that the host
       sent on it was refused for room
   * - ``room``
     - ``CAL_ROOM_WITHHELD``: read batches have room during a calibration
     - "read batch accepted during a calibration"
     - failed after 171 states. A read batch sent past credit arrived while
       the calibration ran
   * - ``kept``
     - ``DUPLICATE_KEPT``: a duplicate filter write is answered with the
       read count of the moment
     - "register response differs from the one its access gave"
     - failed after 18,252 states. A filter write ran after reads were
       accepted, its response was lost to a cable pull, a core reset came,
       and the resent frame was answered with the count after the reset

Rules that the model needed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules above were changed where the model failed without them:

- A core reset that restarted the register stream let a register frame
  execute twice. The host resends a frame whose response has not come, a
  core reset clears ``Q``, and the resent frame matches ``Q`` again. The
  register stream is therefore cleared only at power-on.
- An acknowledgement sent before a core reset names a result frame that the
  new window does not hold. It is ignored.
- Without STATUS frames, a core reset with no result traffic was never
  announced and the host waited for ever. The device sends STATUS when its
  header state changes and nothing else is ready to go.
- An ``ack`` that passes the transmitter's replay point must move that point,
  or a released frame is sent from a slot that may already hold a newer one.
- With as many unacknowledged data frames as sequence numbers, a resent
  frame matched ``E`` after a wrap and was refused or taken in the wrong
  place, so the host keeps fewer than 32,768 unacknowledged.
- A frame with an old count was dropped without an answer. When the STATUS
  frame that announced a core reset was lost, the host went on sending
  RESUME and data frames under the old count, the device dropped them all,
  and the link hung. The device therefore answers every frame that it drops
  for its count with a STATUS frame, which carries the new count.
- The host counted a reload that was outstanding when the count changed.
  The reload had run before a second core reset, its response was lost, and
  the response sent again from the kept one carried the new count, so the
  index stayed invalid for ever. A response never shows on which side of a
  core reset its access ran. After a change of the count you therefore
  repeat every register write that a core reset clears, the reload
  included, with frames that you send after the change.
- A read batch sent on credit from a header that left the device before a
  filter write was executed was refused for room, because the write had
  made the pair pending meanwhile. Credit therefore promises room only
  until a filter write or calibration request is executed. From sending
  such a frame until its response arrives, you take the credit as 0, and a
  batch that you sent before it may be refused and must then be sent again
  after the credit returns. The model's credit check holds under this rule.
  The top-level testbench host follows it for INDEX frames and resends as
  well, and reports an error for any data frame that leaves in that time
  unless the case sends without credit on purpose. The planted case
  ``plant_mode_change`` shows that this check fails.

.. list-table:: Sizes that reproduce the last two rules
   :header-rows: 1

   * - Size
     - Setting
     - Expected
     - Result
   * - ``silent``
     - ``STALE_ANSWERED`` false, otherwise as ``reset``
     - the liveness property fails
     - failed after 6,754,136 states (139 s)
   * - ``early-reload``
     - ``RELOAD_AFTER_RESTART`` false, otherwise as ``twice``
     - the liveness property fails
     - failed after 5,113,230 states (89 s)
   * - ``reg-ack``
     - ``REG_ACK_ANY_COUNT`` false, otherwise as ``twice``
     - pass
     - passed, 6,306,889 states (126 s)

The results above come from ``SIZES="silent early-reload reg-ack"
formal/run_link.sh`` on the working tree of 21 December 2026, with the
mode changes in the model. The traces were first found on the working tree
of 20 December 2026, before the mode changes. In the
``silent`` trace the STATUS frame of the reset is lost in a cable pull, and
the host's resent read batch and RESUME are then dropped for their count. In
the ``early-reload`` trace the reload runs after the first reset, its
response is lost, the host resends it, the device answers from the kept
response after the second reset, and the host counts that answer.

The model also fixed these points that the text left open: a duplicate
register frame is answered only when a response is kept, the host keeps its
register numbering across a core reset, and a RESUME takes its
acknowledgement first and then rewinds to the oldest frame left. The host
restarts once for each change of the count that it sees, so a count that
steps by two between two headers gives one restart. The acknowledgement of
a REG frame is taken whatever its count. A REG frame with an old count was
sent before the host saw the new count, so it reaches the device before any
frame that can fill the new window, and its acknowledgement is ignored like
any other that names no frame in the window. The ``reg-ack`` size shows that
dropping it instead is equally safe.

Tests from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link tests run on ``smem_link`` alone. The last two rows are cases of
the top-level testbench, which you run with ``tb/top/run.sh``.

.. list-table:: Link tests
   :header-rows: 1

   * - Test
     - Steps
     - Expected outcome
   * - ``reg_across_core_reset``
     - Send REG ``seq`` 1 (a write), hold its response, reset the core,
       resend REG ``seq`` 1
     - The write executes once, and the kept response is sent with ``seq`` 1
       and flag bit 3
   * - ``stale_ack_after_core_reset``
     - Take two result frames, reset the core, send ACK and RESUME with
       ``ack`` 2
     - Both are ignored, no frame is sent or released, and the link runs on
   * - ``status_after_core_reset``
     - Reset the core with no traffic in either direction
     - A STATUS frame with flag bit 3 is sent without any downstream frame
   * - ``ack_passes_replay``
     - Send two result frames, RESUME with ``ack`` 0, then ACK 2 before the
       replay of frame 2
     - Frame 2 is not sent again, and the next new frame is 3
   * - ``data_window_wrap``
     - Take a read batch, then resend it with ``seq`` ``E - 1``,
       ``E - 32768`` and ``E - 32769``
     - The first two are acknowledged again, the third is dropped without an
       acknowledgement, and none is taken
   * - ``lost_reset_status`` (top level)
     - Run 8 reads and stop reading the bridge. Drop the PLL lock, and once
       the STATUS frame of the reset is in the bridge, pull the cable. Plug
       it in and queue 16 reads, sending only under the old count
     - A STATUS frame answers the frames with the old count within 400 us,
       the host restarts once, the count has stepped by one, and all 24
       records match
   * - ``write_across_reset`` (top level)
     - Run 8 reads and stop reading the bridge. Write ``LOAD_NUMBER``, and
       once its response is in the bridge, pull the cable. Drop the PLL
       lock and plug the cable in
     - The response echoes the write and arrives with the new count,
       ``LOAD_NUMBER`` then reads 0, and after the reload all 24 records
       match

.. list-table:: Top-level results, seed 1, on the working tree over commit 0842b59
   :header-rows: 1

   * - Case
     - Loopback stub
     - ``smem_chip``
   * - ``lost_reset_status``
     - pass
     - pass
   * - ``write_across_reset``
     - pass
     - pass

The results come from ``tb/top/run.sh lost_reset_status write_across_reset``.
In ``lost_reset_status`` on ``smem_chip`` the host saw the new count after
three frames sent under the old one, 6.9 us after the cable was plugged in,
because the link layer answers each frame that it drops for its count with a
STATUS frame. On the working tree of 20 December 2026 ``smem_chip`` failed
this case with no STATUS frame within 400 us, because the link layer then
dropped such a frame without an answer. The testbench's stand-in now
answers such a frame with a STATUS frame as well, and no longer sends
STATUS frames of its own accord after 1,000 idle core cycles, which the
rules do not ask for. Every stand-in case passes with that change (27 of
27, working tree over commit f0c6e9a).
