# Full-size case with read priority

The full-size case (16,000,000-base reference, 1,024 reads) was run on
`smem_chip` with `make tb-full` (`tb/top/run.sh --chip full`), with the
cache enabled and then disabled, before and after the read-priority change.
Before is commit 7f32aa1, the last commit without the change, run again
with the bench's new head and link figures. After is commit d454876. Every
record of every run equals the model's.

## Result with the cache disabled

| Figure | Before (7f32aa1) | After (d454876) |
|---|---|---|
| Channel A, B over the whole run | 343, 335 MB/s | 396, 396 MB/s |
| Channel A, B steady (busy stretches) | 335, 325 MB/s | 400, 400 MB/s |
| Uncached steps a second | 6.99 million | 8.16 million |
| Run time | 59.37 ms | 50.86 ms |
| Slowest step of a head read, lower bound | 4.70 us (read 394) | 1.49 us (read 0) |
| Reads that were the head for over 1 ms | 13, 54.5 ms in all | 10, 38.1 ms in all |
| Reorder RAM | 1,024 words, full in the dips | 4,096 words, high-water register 4,096 |

Channel rate in each tenth of the run, MB/s:

| Tenth | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 |
|---|---|---|---|---|---|---|---|---|---|---|
| A before | 400 | 398 | 217 | 352 | 400 | 391 | 400 | 235 | 269 | 373 |
| B before | 400 | 397 | 204 | 344 | 400 | 386 | 400 | 227 | 226 | 369 |
| A after | 400 | 400 | 400 | 400 | 400 | 400 | 400 | 400 | 400 | 365 |
| B after | 400 | 400 | 400 | 400 | 400 | 400 | 400 | 400 | 400 | 359 |

The last tenth falls because the last reads drain. With the cache enabled
the run took 29.63 ms (14.00 million steps a second, was 12.25), and both
channels ran at 400 MB/s in every tenth but the last (390 and 392 MB/s over
the run).

A head step is the time that the oldest read without a record takes per
step while it is the head. The bench bounds it from below by the time the
read spent as the head over its step count. The top-level case `head_read`,
whose first read (poly-A, 7,836 steps) is by far the slowest, measures it
directly from the engine trace: 1,460 ns a step after the change and
2,516 ns before.

## Cause and fix

Before the change, a slow read at the head held every finished read behind
it in the 1,024-word reorder RAM, the contexts could not unload, and the
channels fell to about 200 MB/s. The oldest reads now issue urgent
requests, which the cache serves ahead of ordinary ones, and each channel
has only five lines out, so that the backlog waits in the miss table,
where priority applies.

The first run after the change (working tree, 22:53) passed the channel
rates at 363 and 359 MB/s but showed a 389-step read as the head for 3.4 ms.
An ordinary miss that the read had issued before it became the head sat in
state SEND for 2 ms, because the cache sent the lowest eligible entry first
and the credit keeps a backlog there. Each class of miss is now sent in
turn from past its last send.

## After the send stage was pipelined

Commit 125e5d3, in which the cache picks the miss to send a cycle ahead of
its send, gave with the cache disabled 396 and 395 MB/s over the run, 392
MB/s or more in every tenth but the last (365 and 360), 8.14 million steps a
second, and with the cache enabled 14.00 million. Every record equals the
model's with the cache on and off.

## Reorder RAM depth

The same tree was run with the reorder depth changed in a copy of the
package (`TB_FILES` naming it):

| Depth | Peak held words, cache off / on | Channels over the run, cache off | Steps a second, cache off |
|---|---|---|---|
| 1,024 | 1,024 / 1,024 (full) | 363, 359 MB/s, tenths down to 241 | 7.43 million |
| 4,096 | 4,096 / 4,050 (full) | 396, 396 MB/s | 8.16 million |
| 16,384 | 5,213 / 4,358 | 396, 396 MB/s | 8.15 million |

4,096 words (24 EBRs) was kept. See the sizing document for the reasoning.

## Not checked

The head-step figures other than `head_read`'s are lower bounds. The run
used one seed of the SDRAM and bridge models, without flag gaps.
