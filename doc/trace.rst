Trace Capture
=============

``smem_trace`` records what the engines, the cache, the channels and the link
do, and sends it to you in TRACE frames behind the result frames. It runs on
clk_core and only watches the signals it records. It has no output towards
any source, so it can never stall one. When it cannot keep an event, it
counts it, and the count reaches you in a gap marker.

Every event becomes a 72-bit word with a timestamp, a source number and a
32-bit payload. Each source has a one-word holding register and a lost-event
counter. A round-robin merge writes one word a cycle into a buffer of 4,096
words in sixteen EBRs (``smem_ram_sdp``), and the buffer drains to the link's
trace port.

Sources
-------

``TRACE_MASK`` bit *n* enables source *n*. Bits 31:12 are ignored. A source
makes at most one event a cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 40

   * - Source
     - Name
     - Event
     - Payload
   * - 0 to 3
     - engine 0 to 3
     - ``trace_valid`` of the engine
     - the engine's ``trace_data`` unchanged: context (31:28), backward
       phase (27), position (24:16), size (15:0)
   * - 4
     - cache lookup
     - ``cache_trace_valid[0]``
     - ``cache_trace_data[0]`` unchanged
   * - 5
     - cache fill
     - ``cache_trace_valid[1]``
     - ``cache_trace_data[1]`` unchanged
   * - 6, 8
     - request A, B
     - a channel request handshake
     - request id (31:24), line (23:4), write (0)
   * - 7, 9
     - return A, B
     - the last beat of a returned line
     - response id (31:24), line number from the line's own field (23:4)
   * - 10
     - back-pressure
     - any change of the four ``req_hold`` signals
     - the new ``req_hold`` of engines 3 to 0 (7:4)
   * - 11
     - link
     - a frame, bad-frame or replay strobe, or a change of the usb reset
     - usb reset level (7), replay (6), bad frame (5), frame (4)
   * - 12 to 14
     - gap marker
     - written by the trace itself
     - see below
   * - 15
     - none
     - never written
     -

Unnamed payload bits are zero. A channel return takes the line number from
bits 19:0 of beat 6 (bits 415:384 of the line), so a line that came back from
the wrong address shows in the trace. The beat count restarts at every
``rsp_last``, so after a reset it is correct from the first whole line. The
link source and the back-pressure source put their bits at 4 and up because
the trigger comparators do not see payload bits 3:0.

Trace words
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - payload
   * - 35:32
     - source
   * - 71:36
     - timestamp

The timestamp counts core cycles from the end of a core reset. The first
cycle in which ``reset_n`` is high is cycle 0, and an event is stamped with
the cycle in which its source signal was high. The count wraps after 2^36
cycles (about 23 minutes at 50 MHz).

Following the little-endian rule of the specification, a TRACE frame carries
each word as three link words: bits 31:0 first, then bits 63:32, then bits
71:64 in the low byte of the third word.

Holding registers and gap markers
---------------------------------

An enabled event is registered at the unit boundary and stored in its
source's holding register in the next cycle. The merge picks one of fifteen
requesters a cycle in round-robin order: the twelve holding registers and
the three marker groups. A source whose events are at least 15 cycles apart
never loses one while the buffer has room, because every requester is served
within 15 cycles.

An event that finds its holding register occupied is lost and counted. The
count belongs to one of two places in the source's stream:

- If the held word is older than the losses, the count is reported after
  that word has been written.
- If the holding register was empty, the next event is held back until a gap
  marker has carried the count. While it waits, a newer event replaces it
  and the replaced word is counted as well.

As a result, every lost event of a source is reported by gap markers that lie
after the source's last word before the loss and before its first word after
it. You rebuild each source's own sequence by reading its words and its
counts in stream order. Different sources are not in timestamp order
relative to each other, because a held word waits for its turn.

Gap markers are grouped by four sources. Marker source 12 reports sources 0
to 3, 13 reports sources 4 to 7 and 14 reports sources 8 to 11. The count of
the *i*-th source of the group is in payload bits 8\ *i* + 7 : 8\ *i*. A
marker is stamped on the same count when it is selected, and every loss it
reports has an earlier stamp. A group requests a marker whenever one of its
sources has a count that may be reported, so no count is left behind when
the sources stop.

Counts saturate at 255, which you read as "255 or more". They cannot
saturate while the buffer has room, because a group waits at most 15 writes
for its marker. They saturate only while the buffer is full and the link is
held, for example behind a long result frame or during a cable pull.

A full buffer loses nothing directly. The merge stops, the holding
registers stay full, and new events are counted as above.

``drop_event`` is high for one cycle in every cycle in which at least one
event was lost. The register block counts these cycles. Exact numbers of
lost events are only in the gap markers.

Capture modes
-------------

.. list-table:: Register use
   :header-rows: 1

   * - Register
     - Use
   * - ``TRACE_CONTROL``
     - bit 0 enables the trace, bit 1 selects triggered capture, and bit 2
       arms a triggered capture when it is set
   * - ``TRACE_MASK``
     - source enables, bits 11:0
   * - ``TRIGGER0_VALUE``, ``TRIGGER0_MASK``
     - first comparator
   * - ``TRIGGER1_VALUE``, ``TRIGGER1_MASK``
     - second comparator
   * - ``TRIGGER_COUNT``
     - matches of the first comparator before the sequence advances
   * - ``TRIGGER_DEPTH``
     - pre-trigger words (11:0) and post-trigger words (27:16)

Streaming capture (bit 1 clear) records every enabled source while bit 0 is
set, and the buffer drains to the link at once. When you clear bit 0, no new
events are taken, but the words and counts already held are still written
and sent.

Triggered capture (bits 0 and 1 set) records only after you arm it. A
capture is armed when bits 0, 1 and 2 become set together, so to arm again
you write ``TRACE_CONTROL`` with bit 2 clear and then with bit 2 set. The
capture then waits until the buffer and the link port are empty, so that it
follows any earlier capture whole. From then on every word the merge writes
is compared:

1. In the first state, every word that matches the first comparator counts
   one. When the count reaches ``TRIGGER_COUNT``, the sequence moves to its
   second state, starting with the next word. A ``TRIGGER_COUNT`` of 0
   starts in the second state.
2. In the second state, the first word that matches the second comparator
   is the trigger word.

A comparator sees bits 35:4 of the word, which are the source in its top
four bits and payload bits 31:4 below them. A word matches when
``((word[35:4] ^ VALUE) & MASK) == 0``. A mask of zero matches every word.
For example, a ``TRIGGER1_VALUE`` of 0xC0000000 with a ``TRIGGER1_MASK`` of
0xF0000000 triggers on the first gap marker of the engines.

Until the trigger, the buffer is a ring that keeps the newest words and is
not drained. At the trigger it keeps the pre-trigger depth of words before
the trigger word, or all of those written since the capture started if there
are fewer. It then writes the post-trigger depth of words after the trigger
word and stops. The link starts to take the window at the trigger. You get
the pre-trigger words, the trigger word and the post-trigger words, and you
find the trigger word as the post-trigger depth plus one from the end. Gap
markers are words like any other here. The post-trigger words can be more
than the buffer holds, in which case the window continues as in streaming
capture while the link takes it, with losses marked.

The pre-trigger depth is limited to 4,094 words. The ring needs one slot for
the word being written and one for the word being selected, and a deeper
window could lose its oldest word to the ring.

After a capture stops, events are no longer recorded and the holding
registers and counts are cleared. Arm again for the next capture. Clearing
bit 0 or bit 1 ends a triggered capture. If that happens before the trigger,
the pre-trigger words are dropped. Change the mode, the mask and the trigger
registers only while the trace is disabled or between captures.

Reset
-----

A core reset clears the buffer, the holding registers, the counts and the
timestamp. ``trace_valid`` is low from the first clock edge of the reset. An
event in the first cycle after the reset is recorded with stamp 0.

Ports
-----

.. list-table:: ``smem_trace``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``reset_n``
     - in
     - 1 each
     - clk_core and the synchronous core reset
   * - ``engine_trace_valid``, ``engine_trace_data``
     - in
     - 4, 4 x 32
     - the engines' step traces
   * - ``cache_trace_valid``, ``cache_trace_data``
     - in
     - 2, 2 x 32
     - the cache's lookup (0) and fill (1) traces
   * - ``channel_req_valid``, ``channel_req_ready``, ``channel_req_write``,
       ``channel_req_line``, ``channel_req_id``
     - in
     - 2, 2, 2, 2 x 20, 2 x 8
     - both channels' request ports, as seen between the cache and the
       channel (A is index 0)
   * - ``channel_rsp_valid``, ``channel_rsp_ready``, ``channel_rsp_last``,
       ``channel_rsp_id``
     - in
     - 2, 2, 2, 2 x 8
     - both channels' response ports
   * - ``channel_rsp_word``
     - in
     - 2 x 20
     - bits 19:0 of each channel's ``rsp_data``
   * - ``engine_req_hold``
     - in
     - 4
     - the cache's back-pressure to each engine
   * - ``link_frame_event``, ``link_bad_frame_event``,
       ``link_replay_event``
     - in
     - 1 each
     - the link's counter strobes
   * - ``link_usb_reset``
     - in
     - 1
     - the usb reset as the link sees it
   * - ``trace_control``, ``trace_mask``
     - in
     - 3, 32
     - ``TRACE_CONTROL`` and ``TRACE_MASK``
   * - ``trigger0_value``, ``trigger0_mask``, ``trigger1_value``,
       ``trigger1_mask``, ``trigger_count``
     - in
     - 32 each
     - trigger registers
   * - ``trigger_pre``, ``trigger_post``
     - in
     - 12 each
     - the two fields of ``TRIGGER_DEPTH``
   * - ``trace_valid``, ``trace_ready``, ``trace_data``
     - out, in, out
     - 1, 1, 72
     - trace words to the link
   * - ``drop_event``
     - out
     - 1
     - counter strobe, a cycle with a lost event

The register inputs come from the register block on the divided register
clock. They are registered once on entry and are treated as static, which is
safe because the divided clock is derived from clk_core and the registers
change only between captures. The source inputs are registered at the
boundary, so the trace adds one load to each signal it records and no logic
to its path.

Verification
------------

The testbench in ``tb/trace`` drives every source from its own random
schedule, never from anything the trace returns, and keeps its own list of
the events each source offered. You run it with ``tb/trace/run.sh`` (seed in
``SEED``). Before the simulation the script lints the unit and checks from
Verilator's elaborated tree that the only outputs of ``smem_trace`` are the
link port and ``drop_event``.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - spaced sources lose nothing
     - every source fires every 15 cycles with the link always ready. Every
       event is delivered and no marker or drop strobe appears
   * - full rate, random link
     - all twelve sources every cycle, link ready half the time. For every
       source, words delivered plus marker counts equal events offered, and
       every count lies between the right two words of its source
   * - full rate, link stalls
     - as above with 1,500-cycle link stalls, so that counts saturate. A
       saturated count is checked as a lower bound
   * - source mask
     - masked sources never appear, and a disabled trace sends nothing
   * - reset in mid-traffic
     - ``trace_valid`` stays low in reset, nothing from before the reset is
       sent, and events of cycle 0 after it are recorded
   * - trigger tests
     - the testbench finds the trigger word among the words written, with
       the same comparator and sequence rules, and expects exactly the
       window around it: a trigger on an injected fill, a 4,095-word
       pre-trigger depth cut to 4,094, no post-trigger words, a trigger
       before the pre-trigger depth fills, a sequence of five hold changes
       before the fill, a post-trigger window larger than the buffer with a
       slow link, three captures armed one after another, and a trigger on
       a gap marker

The timing and size figures come from ``tb/trace/ooc.sh``, which synthesizes
the unit alone with ``synth_ecp5 -nowidelut`` and places and routes it out of
context with nextpnr-ecp5 at 67 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - LUT4
     - 1,801 (2,227 logic cells with carry)
   * - flip-flops
     - 1,887
   * - EBRs
     - 16
   * - Fmax, seeds 1, 2 and 3
     - 87.1, 93.4 and 89.2 MHz against 67 MHz
