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
     - index lines, 17 words each: line number, then 16 words of line,
       at most 30 lines (510 words)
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
       has been taken. It is 0 while the index is not valid.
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
sequence number. REG frames are taken whatever their count, because the
register stream runs on across a core reset.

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

A read batch has room when its payload fits the read queue and the index is
valid. An index frame has room when a load is in progress, every read in
flight has been reported, and both channels can take its lines. Reads of a
batch enter the read queue only when its payload CRC passes.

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
value written. A register frame whose payload CRC is good but whose accesses
do not fill it exactly, that holds more than 16 accesses, or that sets bits
30:16 of an access, is dropped like one with a bad payload CRC. When a core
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
no record. A second reset before you cleared the flag still changes the
count, so you restart once for each reset. Frames that you sent before you
saw the new count carry the old one and are dropped.

Link layer and bridge PHY
-------------------------

The bridge PHY (``smem_bridge_phy``) runs on ``clk_usb`` and meets the core
through two ``smem_fifo_async`` of 512 words by 32 bits, one EBR each. Every
bridge pin passes through an input or output register. The PHY reads in
bursts while ``usb_rxf_n`` is low and the downstream FIFO has at least 16
free words, and it finds out which edges moved a word from the registered
flags. It writes one word every other cycle: ``usb_txe_n`` is seen a cycle
late through its input register, and a word must be known to have moved
before the next one is presented. The upstream rate is therefore 200 MB/s,
the same as the link layer's 32 bits a core cycle. When both directions
have work, the PHY turns the bus round after 128 words and leaves one idle
cycle after reading before it drives the bus. The strobes stop one cycle
after the core reset reaches the usb domain.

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
window in four EBRs (2,048 words) with up to 31 frames, and closes a result
frame at 256 words or after 16 cycles without a record word. A new frame is
opened only when a full one fits. The payload of a register frame (32 words),
the kept response (16 words) and a trace frame (16 trace words) are held in
LUT RAM. Besides the core reset ``reset_n``, the link layer takes
``power_reset_n``, the power-on reset synchronized to ``clk_core``, which
alone clears the register stream and the core-reset count. The count steps
in the first cycle of every core reset.

Protocol model
--------------

The sequence, acknowledgement, credit, resume and replay rules above are
checked by a Murphi model in ``formal/link.m``. The model holds the host and
the device link layer as state machines, with a channel in each direction
that keeps frames in order. A frame in a channel can be lost, or can arrive
cut, with a good header and a bad payload CRC. A cable pull empties both
channels and makes the host reconnect. A core reset clears the device's data
and result streams, its read queue and the index-valid bit, and sets flag
bit 3. Frames carry the identity of their read batch, result or register
access beside their sequence number, so that a frame that is taken under a
wrapped number is seen.

The host follows the rules given to you above. It sends read batches within
credit, or past it, and it resends after a time-out or a reconnect. A
time-out fires only when nothing is in flight. Every read batch holds one
read, and every read gives one result frame.

You run the model with ``formal/run_link.sh`` (``make model`` runs it too).
It builds into ``$BUILD``, by default ``build/formal``, and checks the two
sizes below with three threads. A size fails on any error, on a time-out
after 300 s, or when a tool is missing.

.. list-table:: Model sizes
   :header-rows: 1

   * - Size
     - wide
     - reset
   * - Sequence numbers modulo
     - 4
     - 3
   * - Duplicate span before ``E``
     - 2
     - 1
   * - Read batches (and result frames)
     - 3
     - 2
   * - Data frames the host keeps unacknowledged
     - 3
     - 2
   * - Read queue, in reads
     - 1
     - 1
   * - Replay window, in frames
     - 2
     - 2
   * - Register frames
     - 2
     - 2, and the reload after the reset
   * - Frames in flight each way
     - 2
     - 1
   * - Core resets
     - 0
     - 1
   * - States
     - 6,533,657
     - 1,260,629
   * - Run time with three threads
     - 108 s
     - 15 s

Both sizes wrap the data and result numbers, and the reset size wraps the
register numbers too. The wide size has no core reset, because with one it
had explored 44 million states after 240 s and was still running.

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
       the host is waiting for.
   * - Credit
     - A read batch sent within credit is never refused for room.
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
sent, a RESUME and an acknowledgement from before a core reset, a missing
result frame, a repeated result frame, and a wrap of the data and result
numbers. The two covers that need a core reset are counted as reached in the
wide size.

The model leaves out the following. Index frames follow the data-stream
rules with their own room rule, and only read batches are modelled. Trace
frames, ``ack2``, the STATUS ``seq`` and flag bits other than bit 3 are left
out, so the core-reset count and the dropping of frames that carry an old
count were added to the rules after the model and are checked only by the
testbench. Records are whole frames, so a record split across result frames is not
modelled. A frame with a bad header is lost as a whole, and hunting is not
modelled. Register frames carry one access, and the index reload after a
core reset is one register access that also clears the flag. The dispatcher
and result reorder are one in-order step. A usb-domain reset is the same
event as a cable pull. Time-outs fire only while no frame is in flight.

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

The model also fixed these points that the text left open: a duplicate
register frame is answered only when a response is kept, the host restarts
once for each core reset and keeps its register numbering, and a RESUME
takes its acknowledgement first and then rewinds to the oldest frame left.

Tests from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
