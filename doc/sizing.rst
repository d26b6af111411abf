Sizes and Margins
=================

The main sizes of the design follow from the channel rate. This page derives
them once. Figures that depend on a read set name the run that produced them.

Channel rate
------------

A 64-byte line is sixteen 32-bit words, two bursts of eight, so it occupies
16 data cycles of 8 ns (128 ns) on a channel. At 70% bus efficiency a line
takes 16 / 0.7 = 22.9 memory cycles (183 ns). A channel then returns
5.47 million lines a second, which is 350 MB/s, and the pair returns
10.9 million lines a second. A step reads at most two lines, so with the
cache disabled the pair sustains at least 5.47 million steps a second. Steps
whose two rows fall in one line need only one fetch and run faster.

The core drains each channel's response FIFO at 64 bits a core cycle, so a
line takes 8 core cycles (160 ns, 400 MB/s). A channel delivers a line every
183 ns (9.14 core cycles), leaving 1.14 cycles of slack a line. A size-1 step
has two waiters on one line, whose responses take two cycles of the shared
response bus. With one line register the next line would wait for both, so
each channel assembles fills in two line registers.

Lines in flight
---------------

With a loaded latency of about 2 us from miss to fill, Little's law asks for
10.9 million lines a second times 2 us, or 22 lines in flight across the two
channels. The 48 contexts can have 96 lines in flight, so the engines can
keep both channels busy with a little over a fifth of their contexts waiting.

Request-queue headroom
----------------------

The arbiter's almost-full flag reaches each engine through registers only.
An engine issues at most one request a cycle and can still issue
``REQ_HOLD_SLACK`` (8) requests after the flag rises. Each engine's request
queue therefore raises the flag with at least 8 free entries, and no request
that was issued is ever refused.

Read queue and credit
---------------------

The read queue holds 1,024 words. A 256-base read takes 33 words and a
150-base read 20. The host may send only within the credit carried by the
last upstream header, so the queue refills once per host round trip. With a
round trip of 1 ms (an assumed figure for a host driver and the bus), the
queue must hold at least 1 ms of reads. At 5.4 million steps a second and
the steps per read of the full-size case, that is the figure checked below
once that run exists.

Replay window
-------------

The replay window holds 2,048 payload words (four EBRs). Framing is not
stored, so eight full result frames are held. A read with three matches
takes 14 words. The window covers a host round trip of 1 ms at up to 2
million result words a second, far above what the engines can produce.

Reorder RAM
-----------

The reorder RAM holds 4,096 match words of 108 bits (the match and the low
12 bits of its read's number) in 24 EBRs, 1K x 18 six wide and four deep, and
the descriptors of the reads it holds in two more. A completed read, the
head included, is copied there when its matches fit, which frees its
context, and its record is then packed from the RAM while the copying goes
on. A head whose matches do not fit streams straight from its context, so
the head never needs space.

The depth comes from the full-size run with the read priority and the
channel credit in place (``make tb-full``, the 1,024-read case, on the design
of release 1.3, the other depths in a simulation-only copy of the package).
With the depth raised to 16,384 words, the high-water register read 5,486
words with the cache disabled and 4,460 with it enabled. With 4,096 words
the RAM fills in the longest stretches, but the finished reads then wait in
their contexts for only a short time, and the run gives the rates of the
unlimited RAM within half a percent: 396 and 395 MB/s and 8.14 million steps
a second with the cache disabled, against 397 and 396 MB/s and 8.16 million.
With 1,024 words the channels fall to between 277 and 306 MB/s in four
tenths of the run, average 355 and 350 MB/s and give 7.26 million steps a
second. Even 8,192 words, short of twice the measured peak, would take 48
EBRs and the whole design past its estimate of 148, while 4,096 words leave
it at 139.

The result filter drops matches before they reach the RAM, so a filtering
pair lowers the peak. With a minimum length of 19 and a cap of 500, which
keep 1,943 of the 15,140 matches of the full-size case, the high-water
register read 721 words with the cache disabled (``make tb-full-filter``),
against 4,096 for the same reads unfiltered. A copy still waits for room
for the read's whole unfiltered count, because the kept count is known only
once the copy ends.

Cache row
---------

A row holds the 512-bit line, a 9-bit tag (line number bits 17:9) and a valid
bit, 522 of the 576 bits of sixteen 512 x 36 EBRs.
