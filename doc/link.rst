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
     - second acknowledgement ``ack2`` (upstream only, zero downstream)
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
     - index lines, 17 words each: line number, then 16 words of line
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
     - trace words, three link words each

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
     - zero

Downstream header fields
~~~~~~~~~~~~~~~~~~~~~~~~

Every downstream header carries ``ack``, the last result frame that the host
holds. The link acts on it before it takes or refuses the payload, so an
acknowledgement is never held up behind a frame that cannot be taken.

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
- ``seq = Q - 1``: a duplicate. It is not executed again. The kept response
  is sent again.
- any other ``seq``, or a bad payload CRC: dropped.

You keep at most one register frame outstanding: send the next only after
the response to the previous one has arrived.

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
value written.

Result stream (RESULT)
~~~~~~~~~~~~~~~~~~~~~~

Result frames are numbered and kept in the replay window until the host
acknowledges them. When the window is full, packing waits. A RESUME frame
makes the device send again every result frame after the RESUME's ``ack``,
in order, before any new one. You send a RESUME after every reconnect and
whenever a result frame is missing.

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
when one was lost.

Core reset
----------

A core reset aborts the batch. Reads in flight and unacknowledged results are
discarded, every sequence space restarts at 1, and flag bit 3 is set in every
upstream header until you clear it. You then reload the index, restart your
own sequence numbers and resubmit the reads that have no record.
