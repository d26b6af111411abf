Seeding Subsystem Specification
===============================

The subsystem finds the super-maximal exact matches (SMEMs) of short reads
against a bidirectional FM-index (FMD-index) held in SDR SDRAM. Four seeding
engines share one checkpoint-line cache, which fetches its misses from two
SDRAM channels. Each channel holds a full copy of the index. Reads arrive over
a 32-bit synchronous FIFO bridge, and their records leave over the same bridge
in the order in which the reads arrived.

The bit-exact model in ``model/`` is the authority for every record described
here. When this document and the model disagree, the disagreement is a defect
in one of them and is fixed, never waived.

Numbers and encodings
---------------------

Every multi-bit field is little-endian: bit 0 is the least significant bit,
and word 0 of a multi-word structure holds its lowest bits.

.. list-table:: Base codes
   :header-rows: 1

   * - Code
     - Base
   * - 0
     - A
   * - 1
     - C
   * - 2
     - G
   * - 3
     - T
   * - 4 to 15
     - ambiguous (N)

The complement of base code ``c`` (0 to 3) is ``3 - c``.

Index
-----

Text and BWT
~~~~~~~~~~~~

For a reference ``R`` of ``L`` bases (1 to 16,777,215), the indexed text is
``R`` followed by its reverse complement, ``n = 2L`` symbols, terminated by a
sentinel ``$`` that sorts before A. The BWT has ``n + 1`` rows, numbered 0 to
``n``. The row whose suffix is the whole text holds the sentinel, and its row
number is the sentinel position ``P``. A reference holds only A, C, G and T,
and the model refuses any other character.

The count array ``C[0..4]`` holds the number of text symbols smaller than
each base: ``C[0] = 0``, ``C[1]`` is the number of A, ``C[2] = C[1]`` plus the
number of C, and so on, with ``C[4] = n``. The sentinel is not counted.

The rank ``Occ(c, p)`` is the number of rows ``0..p`` (inclusive) whose BWT
symbol is ``c``, not counting the sentinel row. ``Occ(c, -1) = 0``.

Checkpoint lines
~~~~~~~~~~~~~~~~

Row ``p`` lives in line ``p >> 7`` at offset ``p & 127``. A 16,777,215-base
reference has 33,554,431 rows and so at most 262,144 lines (16 MB). Each line
is 512 bits:

.. list-table:: Checkpoint line
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 31:0
     - count A
     - occurrences of A in the rows before the line's first row, sentinel excluded
   * - 63:32
     - count C
     - as above, for C
   * - 95:64
     - count G
     - as above, for G
   * - 127:96
     - count T
     - as above, for T
   * - 383:128
     - symbols
     - the BWT symbol of offset ``i`` in bits ``128 + 2i + 1 : 128 + 2i``
   * - 415:384
     - line number
     - ``p >> 7`` of the line's rows, upper 14 bits zero
   * - 447:416
     - check
     - CRC of bits 383:0, seeded with the index-load number
   * - 479:448
     - load number
     - the index-load number the line was written with
   * - 511:480
     - reserved
     - zero

The sentinel row holds symbol code 0 (A) in its slot. Offsets past the last
row of the last line hold code 0 and are never ranked.

The rank at row ``p`` is formed from the line ``p >> 7`` as the checkpoint
count of ``c`` plus the number of offsets ``0..(p & 127)`` holding ``c``. For
``c = A`` one is taken off when the line holds the sentinel row and
``p >= P``.

Line check
~~~~~~~~~~

The check is CRC-32C (polynomial 0x1EDC6F41) computed most significant bit
first, without reflection and without a final inversion. The register starts
at the bitwise inverse of the index-load number, so an all-zero line never
passes, whatever the load number. The 384 data bits are fed as six 64-bit words, word
0 (bits 63:0) first, and each word from its bit 63 down to bit 0. For each
bit ``b``: ``f = crc[31] ^ b`` and ``crc = (crc << 1) ^ (f ? 0x1EDC6F41 : 0)``.

A line passes its check when its line number equals the requested line, its
check equals the CRC computed with the current index-load number, and its
load number equals that register. A line that came back from the wrong
address, was damaged, or was left from an earlier index load fails.

Line placement in SDRAM
~~~~~~~~~~~~~~~~~~~~~~~

Each channel is 32 bits wide with 4 banks of 8192 rows by 512 columns
(64 MB, 2^20 lines). Line ``x`` is placed at bank ``x[1:0]``, row
``x[19:7]`` and columns ``{x[6:2], 4'b0000}`` to ``{x[6:2], 4'b1111}``.
Column ``j`` of the line (0 to 15) holds bits ``32j + 31 : 32j``. A line is
read as two bursts of eight. Both channels hold the same image.

Search
------

The search is the first seeding pass of BWA-MEM (``bwt_smem1`` with a minimum
interval size of 1 and no maximum), as in the reference thesis (SMEM++,
section 2.1, Algorithm 1). A bi-interval ``(k, l, s)`` holds the first row
of a pattern, the first row of its reverse complement, and the number of
occurrences.

Extension
~~~~~~~~~

A backward extension of ``(k, l, s)`` by base ``c`` reads the ranks of all
four bases at rows ``k - 1`` and ``k + s - 1`` (``tk`` and ``tl``) and forms,
for every base ``b``:

- ``k'[b] = C[b] + 1 + tk[b]``
- ``s'[b] = tl[b] - tk[b]``

The chained bounds are ``l'[3] = l + (k <= P && P <= k + s - 1)``,
``l'[2] = l'[3] + s'[3]``, ``l'[1] = l'[2] + s'[2]`` and
``l'[0] = l'[1] + s'[1]``. The result is ``(k'[c], l'[c], s'[c])``.

A forward extension of ``(k, l, s)`` by base ``c`` is the backward extension
of ``(l, k, s)`` by ``3 - c`` with the first two fields swapped back. It
reads rows ``l - 1`` and ``l + s - 1``. One step therefore reads at most two
lines, and one line when both rows fall in one line.

The starting bi-interval of base ``c`` is ``(C[c] + 1, C[3 - c] + 1,
C[c + 1] - C[c])``. It needs no line.

Calls
~~~~~

A read of length ``len`` (0 to 256) is searched by calls from successive
start positions. The first call starts at ``x = 0``. A call at an ambiguous
base moves ``x`` on by one. Any other call returns the end of its longest
forward match, and the next call starts there. The read is done when ``x``
reaches ``len``.

A call from ``x`` works in two phases.

Forward phase. The current interval starts as the starting bi-interval of
``R[x]`` with end ``x + 1``. For each ``i`` from ``x + 1`` while ``i < len``:
at an ambiguous base the current interval is pushed and the phase ends.
Otherwise the current interval is extended forward by ``R[i]``. When the new
size differs from the current size, the current interval is pushed, and the
phase ends if the new size is 0. The extended interval becomes current with
end ``i + 1``. When the loop reaches ``len``, the current interval is pushed.
The call returns the end of the last interval pushed.

Backward phase. The pushed list is visited from the last pushed (longest)
to the first. For each ``i`` from ``x - 1`` down to ``-1`` a round visits
every interval of the list in that order, with ``c = R[i]`` (ambiguous when
``i < 0`` or ``R[i]`` is N):

- When ``c`` is ambiguous or the backward extension by ``c`` has size 0, the
  interval is a candidate. It becomes a match with start ``i + 1`` only when
  nothing has been kept yet in this round and ``i + 1`` is smaller than the
  start of the last match of this call. Otherwise it is dropped.
- Otherwise the extended interval is kept when nothing has been kept yet in
  this round or its size differs from that of the last kept interval.

The kept intervals form the next round's list, in the order in which they
were kept. The phase ends after a round that keeps nothing.

The last match of the call is the one found most recently.

A base that does not occur in the text at all (C in a reference of only A
and T) has a starting interval of size 0, which no extension changes. Such a
call reports one match with ``s = 0``, from its start to the next ambiguous
base or the end of the read, as BWA does. Containment is
tested only against matches of the same call, because a match of a later
call contains a base past the end of every earlier match and cannot be
contained in one.

Size of the interval store
~~~~~~~~~~~~~~~~~~~~~~~~~~

A call pushes at most ``len - x`` intervals. Every earlier match ends at or
before ``x`` and has a distinct start, so there are at most ``x`` of them.
Every round turns an interval into at most one kept interval or one match.
List entries and the read's matches therefore never exceed ``len``, and 256
words per context are enough.

The engine places each call's list just below the blocks of the earlier
calls, growing down from word 255. A call pushes at most ``r - x`` intervals,
where ``r`` is the end it returns and the next call's start, so the blocks of
all calls add up to at most ``len`` words. A match is written over the list
word it was read from, which is always the first word of its round, and is
marked by a match bit. Unloading walks down from word 255 and takes the
marked words, which gives every call's matches in ascending start.

Match order
~~~~~~~~~~~

Within a call, matches are found in descending start. Every match of a later
call starts after every match of an earlier call. The records report the
matches of a read in ascending start, which is the order of BWA's first pass.
Starts within a read are distinct.

Line failures
~~~~~~~~~~~~~

When a line fails its check on both channels, the read that requested it is
retired at once. Its record has the line-failure flag set and no matches.
A line that fails on both channels is never cached, so every read that
requests it fails the same way, whatever the timing.

Reads
-----

Reads reach the subsystem in read-batch frames (see the link specification).
A batch's payload is a sequence of reads, each laid out as:

.. list-table:: Read in a read batch
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 8:0
     - length ``len``, 0 to 256
   * - 0
     - 31:9
     - zero
   * - 1 to ``ceil(len / 8)``
     - 31:0
     - bases, eight to a word, base ``i`` in bits ``4(i mod 8) + 3 : 4(i mod 8)``
       of word ``1 + i / 8``

Unused base slots of the last word and bits 31:9 of word 0 should be zero
and are ignored. A batch whose reads do not
exactly fill its payload, or that holds a length over 256, is malformed and
is refused like a batch with a bad payload CRC.

Each read gets a 32-bit read number from the dispatcher, counting from 0
after a core reset in the order in which the reads were accepted.

Records
-------

Each read produces exactly one record, in read-number order, even when it
has no match. Records form a stream of 32-bit words that result frames carry
in consecutive pieces, so a frame can end inside a record.

.. list-table:: Record header
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:0
     - read number
   * - 1
     - 8:0
     - match count ``m`` (0 to 256)
   * - 1
     - 24:16
     - read length
   * - 1
     - 25
     - line failure: a line failed its check on both channels
   * - 1
     - 26
     - filtered: the result filter dropped at least one of the read's matches
   * - 1
     - 31:27, 15:9
     - zero

The header is followed by ``m`` matches of four words each:

.. list-table:: Match
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 25:0
     - ``k``
   * - 1
     - 25:0
     - ``l``
   * - 2
     - 25:0
     - ``s``
   * - 3
     - 8:0
     - start (0 to 255)
   * - 3
     - 24:16
     - end (1 to 256, exclusive)

All other bits are zero.

Result filter
-------------

The result filter drops matches after the search, before they enter the
reorder unit. A match is kept when both hold:

- its length, end less start, is at least ``MIN_MATCH_LENGTH`` (bits 8:0 of
  its register), and
- ``OCCURRENCE_CAP`` (bits 25:0 of its register) is 0, or ``s`` is at most
  ``OCCURRENCE_CAP``.

The other bits of both registers are ignored and read as zero, so a minimum
of 512 is a minimum of 0 and a cap of 0x4000001 is a cap of 1. The match
count ``m`` in the header is the number of kept matches, the kept matches
keep their order, and header bit 26 is set when at least one match was
dropped. A read that keeps no match still has its header, with ``m = 0``.
The filter changes neither the search nor the containment test, so a read's
kept matches are a subset of its unfiltered matches. A line-failure record
has no match and is unchanged. At the reset values (0 and 0) every match is
kept and every record equals the unfiltered record bit for bit. For a
minimum ``L`` of 1 to 511 and no cap, a read's kept (start, end, ``s``) are
exactly the SMEMs that ``bwa fastmap -l L`` prints for it.

Every read is filtered with one pair of values, the pair in force when its
matches enter the reorder unit. A change of pair therefore waits until no
read is queued, in flight or without its record:

1. A write to either filter register is executed at once and never waits.
   It loads a pending pair, made of the value written and the other
   register's latest value. ``STATUS`` bit 7 is set while a pair is pending.
2. While a pair is pending, read-batch frames get no credit and no room, as
   while the index is not valid, so no read is accepted under a pending
   pair. A second filter write while a pair is pending replaces it.
3. When every accepted read has left its record, the pending pair comes
   into force, ``STATUS`` bit 7 clears and the credit returns, unless a
   calibration still holds it (SDRAM calibration, Credit).

The response of a filter write is not the value written. It is the number
of reads accepted since the last core reset at the moment of the write,
which is the read number of the first read filtered with the new pair. A
repeated response for a duplicate register frame carries the same number.
Read ``r`` is filtered with the pair of the last filter write whose response
is at most ``r``, or with the reset pair if there is none since the last
core reset. Take the boundary from the response, never from the order in
which you sent frames, because a refused read batch and its resend can fall
on either side of a register frame. A read of either filter register
returns its latest value, pending or in force.

A change in mid-batch costs a drain. The reads already accepted run to the
end and leave their records before any new read is accepted, which in the
full-size case takes up to the longest head read, about 10 ms. Change the
pair between batches where you can. A core reset returns both pairs to 0,
clears the pending pair and ends the drain. An index load does not touch
the filter, and a pending pair comes into force during a load once the
reads in flight have left.

SDRAM calibration
-----------------

A channel reads its SDRAM correctly only when the phase of its forwarded
SDRAM clock and the delay of its read sample suit the board's round trip.
Calibration finds, for one channel at a time and without reconfiguration,
the setting at which a write and read-back pattern passes with the widest
margin, and applies it. A record depends only on its read and the index, so
records equal the model bit for bit at every setting at which the lines pass
their check.

Setting
~~~~~~~

A channel's setting is a pair (P, d). P is the step count of the channel's
forwarded SDRAM clock (``CLKOS2`` for channel A, ``CLKOS3`` for channel B),
which lags ``clk_mem`` by φ = 0.25 ns × P. d is ``READ_DELAY``, the number
of half cycles of ``clk_mem`` that chooses the sample of a READ's first
word. The channel document derives the read window of each d (SDRAM
Channel, Read capture). P from 11 to 26 (φ from 2.75 to 6.50 ns) is the
command range, inside which commands meet their setup and hold at the
SDRAM whatever the board's round trip. The reset setting, P = 14 and d = 10, is the fixed
setting of release 1.1.

Sweep
~~~~~

You start a sweep of one channel by writing 1 to its ``CAL_START``. The
sweep visits every P from P first to min(P last, P first + 15) in rising
order, and at each P every d from d first to min(d last, d first + 7). A
last value below its first gives that axis one point. At each point the
channel writes the test pattern to its four test lines and reads them back
16 times, 64 line reads in all, and the point passes when every word of
every read equals the pattern. Meanwhile the calibration engine alone uses
the channel, and the other channel is not touched.

The test lines are 2^20 - 4 to 2^20 - 1, the last line of each bank. An
index uses at most 2^18 lines (Checkpoint lines), so a sweep never writes an
index line. The pattern is 64 words, and word ``w`` is column ``w mod 16``
of test line 2^20 - 4 + ``w / 16``:

.. list-table:: Test pattern
   :header-rows: 1

   * - Words
     - Content
   * - 0 to 7
     - a walking one across the eight pins of every byte lane at once,
       ``{4{8'h01 << w}}`` (0x01010101 to 0x80808080)
   * - 8 to 15
     - a walking zero, ``~{4{8'h01 << (w - 8)}}`` (0xFEFEFEFE to
       0x7F7F7F7F)
   * - 16 to 23
     - 0x00000000 and 0xFFFFFFFF in turn, starting with 0x00000000
   * - 24 to 31
     - 0x55555555 and 0xAAAAAAAA in turn, starting with 0x55555555
   * - 32 to 63
     - a 32-bit Galois LFSR seeded with 0xACE1F00D. Each word takes one
       step: the state shifts right by one, and when the bit shifted out
       is 1 it is XORed with 0x80200003. The word is the state after its
       step, so word 32 is 0xD650F805, word 33 0xEB087C01 and word 63
       0xCA52D37F

Each of the first two groups drives every DQ pin both ways, so a stuck pin
differs at every point and shows in ``CAL_ERROR_MASK``.

Choice of the point
~~~~~~~~~~~~~~~~~~~

After the last point the engine chooses the setting from the pass map:

1. For each d it finds the longest run of consecutive passing P. Two
   equally long runs of one d are ranked as in step 2, and a tie that
   remains goes to the lower P.
2. It takes the d whose run is longest. A tie goes to the run whose middle,
   (first + last) / 2, lies nearest 18.5, the middle of the command range,
   and a tie that remains goes to the lower d.
3. The chosen P is floor((first + last) / 2) of that run.

The cut flag is set when the chosen run includes the first or the last P of
the sweep, because the window may then reach further than the sweep
showed. When no point passes, the sweep fails and the channel keeps the
setting it had before. In either case the sequencer walks the PLL to the
setting that results and the channel applies its d before busy clears. The
chosen P lies at least floor((width - 1) / 2) steps inside the run on each
side. At nominal figures the default sweep finds a run of 7 to 15 steps for
every supported round trip (3.5 to 9.5 ns), and the chosen point lies at
least 0.75 ns inside its read window.

Registers
~~~~~~~~~

Each channel has its own block of calibration registers, at 0x0030 for
channel A and 0x0040 for channel B. All are 32 bits. Bits outside a field
read as zero and are ignored on a write.

.. list-table:: Calibration registers, by offset from the channel's base
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
     - Reset
   * - +0x0
     - ``PHASE``
     - RW
     - P in bits 4:0. A write is a manual setting. A read returns the last
       complete P
     - 14, by power-on only
   * - +0x1
     - ``READ_DELAY``
     - RW
     - d in bits 3:0. A write is a manual setting. A read returns the last
       complete d
     - 10, by power-on only
   * - +0x2
     - ``CAL_RANGE``
     - RW
     - P first in bits 4:0, P last in bits 12:8, d first in bits 19:16, d
       last in bits 27:24
     - P 11 to 26, d 10 to 12 (0x0C0A1A0B), by a core reset
   * - +0x3
     - ``CAL_START``
     - WO
     - bit 0 starts a sweep of the channel. Reads zero
     -
   * - +0x4
     - ``CAL_STATUS``
     - RO
     - bit 0 busy, bit 1 done (the last sweep finished), bit 2 failed (no
       point passed, previous setting kept), bit 3 cut, bit 4 aborted (by a
       core reset or a re-initialization of the channel), bits 12:8 chosen
       P, bits 19:16 chosen d, bits 28:24 width of the chosen run in steps.
       After a failed sweep bits 28:8 read 0
     - 0 by a core reset, except bit 4, which a core reset sets when it cuts
       a sweep short
   * - +0x5
     - ``CAL_ERROR_MASK``
     - RO
     - bit i set when DQ pin i differed at every point of the last sweep
     - 0, by a core reset
   * - +0x8 to +0xB
     - ``CAL_MAP0`` to ``CAL_MAP3``
     - RO
     - the pass map. Bits 8r + 7 : 8r of ``CAL_MAP`` k hold the row of
       P = P first + 4k + r, and bit j of a row is d = d first + j, 1 for a
       pass
     - 0, by a core reset

A last complete P or d is the value that the channel had fully applied when
the last sweep, manual write or walk ended. A read of ``PHASE`` or
``READ_DELAY`` during a sweep or a walk therefore returns the setting from
before it. Read ``CAL_STATUS``, the mask and the map once busy is clear.

Responses and the idle test
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start and a manual write of ``PHASE`` or ``READ_DELAY`` are taken only
when the subsystem is idle:

- no read has been accepted without its record having left,
- no index load is in progress and no filter pair is pending,
- no sweep, phase walk or ``READ_DELAY`` change is in progress on either
  channel (``STATUS`` bit 8 clear).

A request that fails the test is refused. It changes nothing and is
answered with 0xFFFFFFFF. A start taken before its channel is ready sweeps
once the channel is ready. A write that is taken is answered with the value
written, limited to its fields, and a start that is taken with 1. A write of
``CAL_START`` with bit 0 clear starts nothing and is answered with 0. A
write of ``CAL_RANGE`` is always taken, and a sweep that is running keeps
the range with which it started. A duplicate register frame gets the kept
response and is not executed again, as the host link document says, so a
resent start never starts a second sweep.

A taken write of ``PHASE`` walks the PLL one step at a time from the last
complete P to the value written, and a taken write of ``READ_DELAY`` sends
the new d to the channel, which applies it once no read is outstanding in
it. ``STATUS`` bit 8 is set from the taken request until the sweep, walk or
change has ended on the channel, and the channel takes no line request from
the cache or the loader meanwhile.

Credit
~~~~~~

While ``STATUS`` bit 8 is set, read-batch frames get no credit and no room
and index frames are refused, as while a filter pair is pending. A filter
write during a sweep is taken and comes into force at once, because no read
is in flight, but the credit stays 0 until the sweep has ended. An index
load begun during a sweep takes no index frame until it has ended.

Resets and lock loss
~~~~~~~~~~~~~~~~~~~~

P and ``READ_DELAY`` describe the board, not the batch, so the last complete
setting of each channel survives a core reset and only power-on returns it
to 14 and 10.

A core reset or a re-initialization of the channel aborts a sweep. A phase
step that has begun finishes, the PLL is walked back to the last complete
P, the last complete d is sent to the channel again, and only then does the
channel report ready to the cache and the loader. ``CAL_STATUS`` bit 4 is
set and the setting is the one from before the sweep. A core reset ends a
manual walk and walks the PLL back to the last complete P. A
re-initialization of the channel does not stop a manual walk.

A PLL lock loss pulses the PLL's reset, which returns ``CLKOS2`` and
``CLKOS3`` to their static phase (P = 14). After relock the sequencer walks
both outputs to their last complete P and each channel applies its last
complete d before it reports ready, so the credit returns only once both
settings are back. A lock loss is also a core reset, so it aborts a sweep
as above.

Command range and the index
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Outside the command range the SDRAM can sample a command wrongly, and a
READ or a refresh can turn into a WRITE at any address. After a sweep whose
range leaves P 11 to 26, or a manual write of a P outside it, you must load
the index again before the next batch. A sweep inside the command range
writes only the test lines and leaves the index intact.

Read priority
-------------

Records leave in read-number order, so one slow read holds back every record
behind it. The subsystem therefore speeds up the oldest reads. The priority
window holds the ``URGENT_READS`` oldest reads whose records have not left
yet, counted in read-number order. A record has left once its last word is
in the reorder unit's output register. ``URGENT_READS`` is 2 in this build,
and the design supports 1 to 4.

The reorder unit marks every context that holds a read of the window. A read
that has finished and left its context, or that waits in the reorder RAM, is
not marked, and it still counts towards the window until its record has
left. The mark is registered in the reorder unit and again at each engine,
and may trail the window by up to 9 core cycles. Finished reads behind the
head wait in the reorder RAM, which holds ``REORDER_WORDS`` (4,096) match
words, and in their contexts once it is full.

An engine selects an urgent context ahead of an ordinary one, and each line
request carries the urgent bit of its context at the selection of its step.
The cache keeps urgent requests apart from ordinary ones and serves them
first. The cache document gives its rules. Each class of request has its
own hold. After ``req_hold`` rises the engine sends at most
``REQ_HOLD_SLACK`` (8) more ordinary requests, and after ``req_urgent_hold``
rises at most 8 more urgent ones, while the other class keeps going.

.. list-table:: Cache priority figures
   :header-rows: 1

   * - Figure
     - Value
     - Rule
   * - ``CREDIT``
     - 5
     - lines out per channel, from the send into the cache's request
       register until the eighth beat of the line is taken
   * - ``RESERVE``
     - 2 x ``URGENT_READS``
     - miss-table entries that an ordinary lookup leaves free, beyond one
       for each lookup in flight

Priority changes only the order in which lines are requested and served. A
read's record depends only on the read and the index, so the records equal
the model bit for bit whatever the window holds.

Index loading
-------------

You load an index in this order:

1. Write the load number, BWT length ``n``, sentinel position ``P`` and
   ``C[0..3]`` registers.
2. Write ``LOAD_BEGIN``. The index-valid bit clears, the read credit drops to
   0, and index frames are refused until every read in flight has been
   reported and while ``STATUS`` bit 8 shows a calibration at work.
3. Send the lines in index frames. Each line is written to both channels.
4. Write ``LOAD_END``. When both channels have finished every write, the
   cache is invalidated and the index-valid bit is set, unless a channel was
   reset during the load. In that case the load-error bit is set, the index
   stays invalid, and you load again from step 1.

Read batches are refused while the index is not valid. A core reset clears
the index-valid bit and the index registers, even though the SDRAM keeps its
contents, so you reload the index before you resubmit reads after a core
reset. Calibrate both channels before the first load after power-on, and
load again after any sweep or manual ``PHASE`` write outside the command
range (SDRAM calibration).

Registers
---------

Registers are 32 bits at word addresses. Reading an unused address returns
zero, and writing one has no effect. Bits that a table does not name read as
zero. A write-only register reads as zero.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x534D4531
   * - 0x0001
     - ``CONTROL``
     - RW
     - bit 0 ``SOFT_RESET`` (write 1 to reset the core, reads 0), bit 1
       ``CACHE_DISABLE``, bit 2 ``CLEAR_RESET_FLAG`` (write 1, reads 0)
   * - 0x0002
     - ``STATUS``
     - RO
     - bit 0 index valid, bit 1 load in progress, bit 2 load failed, bit 3
       core reset seen, bit 4 channel A ready, bit 5 channel B ready, bit 6
       idle (no read queued, in flight or unreported), bit 7 filter pair
       pending, bit 8 calibration busy (a sweep, phase walk or
       ``READ_DELAY`` change on either channel)
   * - 0x0003
     - ``CHANNEL_CONTROL``
     - WO
     - bit 0 re-initialize channel A, bit 1 re-initialize channel B
   * - 0x0004
     - ``INDEX_CONTROL``
     - WO
     - bit 0 ``LOAD_BEGIN``, bit 1 ``LOAD_END``
   * - 0x0005
     - ``LOAD_NUMBER``
     - RW
     - index-load number, the seed of the line check
   * - 0x0006
     - ``BWT_LENGTH``
     - RW
     - ``n`` in bits 25:0
   * - 0x0007
     - ``SENTINEL``
     - RW
     - ``P`` in bits 25:0
   * - 0x0008 to 0x000B
     - ``COUNT0`` to ``COUNT3``
     - RW
     - ``C[0]`` to ``C[3]`` in bits 25:0
   * - 0x0010
     - ``TRACE_CONTROL``
     - RW
     - bit 0 enable, bit 1 triggered mode (0 streaming), bit 2 arm
   * - 0x0011
     - ``TRACE_MASK``
     - RW
     - one enable bit per trace source
   * - 0x0012, 0x0013
     - ``TRIGGER0_VALUE``, ``TRIGGER0_MASK``
     - RW
     - first comparator, compared with trace word bits 35:4 (the source and
       payload bits 31:4), so payload bits 3:0 cannot take part in a trigger
   * - 0x0014, 0x0015
     - ``TRIGGER1_VALUE``, ``TRIGGER1_MASK``
     - RW
     - second comparator
   * - 0x0016
     - ``TRIGGER_COUNT``
     - RW
     - events of the first comparator before the sequence advances, in
       bits 31:0
   * - 0x0017
     - ``TRIGGER_DEPTH``
     - RW
     - pre-trigger words in bits 11:0, post-trigger words in bits 27:16
   * - 0x0020
     - ``MIN_MATCH_LENGTH``
     - RW
     - minimum match length in bits 8:0, reset 0 (see Result filter)
   * - 0x0021
     - ``OCCURRENCE_CAP``
     - RW
     - largest kept ``s`` in bits 25:0, 0 for no cap, reset 0
   * - 0x0030, 0x0040
     - ``PHASE``
     - RW
     - channel A, B clock phase P in bits 4:0, reset 14 by power-on only
       (see SDRAM calibration)
   * - 0x0031, 0x0041
     - ``READ_DELAY``
     - RW
     - channel A, B read delay d in bits 3:0, reset 10 by power-on only
   * - 0x0032, 0x0042
     - ``CAL_RANGE``
     - RW
     - channel A, B sweep range
   * - 0x0033, 0x0043
     - ``CAL_START``
     - WO
     - bit 0 starts a sweep of channel A, B
   * - 0x0034, 0x0044
     - ``CAL_STATUS``
     - RO
     - channel A, B result of the last sweep
   * - 0x0035, 0x0045
     - ``CAL_ERROR_MASK``
     - RO
     - channel A, B DQ pins that failed at every point
   * - 0x0038 to 0x003B, 0x0048 to 0x004B
     - ``CAL_MAP0`` to ``CAL_MAP3``
     - RO
     - channel A, B pass map
   * - 0x0100 to 0x01FF
     - counters
     - RO
     - event counters and ``HELD_PEAK``, listed in the Register Block
       document under Event counters and Reorder high-water mark

The index registers can be written only while no read is queued or in
flight. A write at any other time is ignored.
