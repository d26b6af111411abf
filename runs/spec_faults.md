# Five RTL faults against the specification

Five faults were found with legal input on `smem_chip`. Each was mended at
its cause, and each has a case that fails on commit b487ad0, the tree before
the first mend, and passes on the commit named below. The cases were written
from the specification apart from the mends.

## Causes and mends

**Read word 0.** The link refused a read batch when any of bits 31:9 of a
read's word 0 was set, which the specification ignores, so the host resent
the batch without end and every later data frame waited behind it. The link
now checks only that bits 8:0 are at most 256 (4449c56). The stand-in had
the same test and follows the rule too.

**BAD_FRAMES.** A register frame whose payload CRC is good but that is
malformed, ends inside an access or holds more than 16 accesses was dropped
without raising `bad_frame_event` (4449c56).

**The reset button at the channel ports.** The button asserts the core and
mem resets of both channels at once, without the notice of a soft reset or a
lock loss. The controller took the mem reset through one more `clk_mem`
flop, so at the next edge it could write a response beat or take a request
across a FIFO whose core half was in reset. Request ready and response valid
now also follow the unregistered mem reset (6691dcc). The other ports that
the button reaches already closed without a clock edge.

**The walk at the end of a sweep.** The engine made the choice its last
complete setting before walking the PLL to it, and did not count the walk as
part of the sweep. `PHASE` read the new P during the walk, and a core reset,
lock loss or re-initialization in it did not abort the sweep. The choice is
now driven as the sweep's point, the walk counts as sweeping, and the setting
and the status word are written in the cycle that the walk ends (75cdc81,
b41be40, c7a4cd5). The first cycle of every walk, and of every new delay
point, is no longer taken as done, because the channel's done falls a cycle
after its delay changes.

**The reorder copy.** With reads that finish in order, the mover waited in
DECIDE for packing to go idle, and a head streamed from its context held it
in `HEAD_STREAM` until its last match entered the two-word packing FIFO.
With the upstream stalled every context filled with finished reads and the
engines stopped. The head is now copied into the reorder RAM like any
finished read, and a reader of its own packs records from the RAM, so the
mover keeps copying while packing waits. A head that does not fit still
streams from its context (c434382).

## Before and after

| Fault | Case | b487ad0 | After the mend |
|---|---|---|---|
| Read word 0 | `read_word0_bits`, `tb_link` read_length_bits | batch never acknowledged, 8 of 8 records missing; unit: 0 of 53 words queued | pass on the stand-in and on `smem_chip` |
| BAD_FRAMES | `bad_frames_count`, `tb_link` bad_frame_count | +0 for each of the three malformed REG frames | +1 for each |
| Button at the ports | `reset_domains` (button step), `reset_ports` (button presses) | `u_channel_b: response FIFO write after the core side went down`, seeds 1 to 6; on 6691dcc^ also a request FIFO read, and 5 and 4 cancelled FIFO words on channels A and B | pass; 4 presses, each with a line in flight on both channels, no word at the bridge pins after a press began |
| Final walk | `cal_final_walk`, `cal_walk_abort`, `tb_calibrate` final_walk_registers and cut cases | `PHASE` 15 read at P 24 of the walk; after a soft reset or lock loss `CAL_STATUS` 0x00000000 and P 15; after a re-initialization 0x0A0A0F0A | pass; 0x00000010, P 14 and d 10, PLL back at P 14 |
| Reorder copy | `reorder_hold`, `tb_reorder` in_order_held | alike reads: 117 to 130 of about 540 line fetches after the 1.5 ms hold, `HELD_PEAK` 0 to 24 | every fetch within the hold, `HELD_PEAK` 536 (alike) and 546 (random); unit: 100 contexts released, 800 words in the RAM |

The figures after the mends come from `tb/top/run.sh all` (100 of 100) and
the unit testbenches on the working trees of those commits. The seven cases
above also pass on `smem_chip` built with the ASIC wrappers (the file list
with `rtl/wrap/asic` in place of `rtl/wrap/fpga` and without the FPGA top),
on commit 801d653.

## Side effects

Out of context (`make ooc`, 67 MHz) the calibration engine grew from 581 to
591 LUT4 and runs at 105.4 MHz, and the reorder unit from 1,631 to 1,666
LUT4 at 91.3 MHz. The link and the channel meet their targets (78.5 and
160.0/191.8 MHz).

The full-size case on the working tree of c434382 gave 396 and 395 MB/s and
8.14 million steps a second with the cache disabled, and 13.94 million with
it enabled, every record equal to the model. `HELD_PEAK` read 4,096 and 721
with the filter at minimum 19 and cap 500 (661 before). With the RAM raised
to 16,384 words in a copy of the package it read 5,486 with the cache
disabled and 4,460 with it enabled, at 396 and 397 MB/s and 8.16 million
steps a second, so 4,096 words still costs no rate.

Words now stay in the RAM until their record has left packing, and the
reclaim frees one word every two cycles, so a full RAM takes about 8,200
cycles to empty after its last record. `tb_urgent` waits for that. A head
takes the direct path only when the RAM is full, so the filter bench's cases
for that path hold a read and send longer match lists. The planted fault m39
(the reset of `force_keeps_all`) shows only on that path, and the bench's
first case now reaches it.

## Not checked

The button case presses while a line of channel B returns and the bridge is
busy, which the case finds by waiting for such a line, so the press moment
is random only in part. The host infers the button from the register stream
restarting. The stand-in has no `HELD_PEAK`, so `reorder_hold` checks only
fetches and records there, and its figures are lower bounds from the
2,048-word replay window, not exact counts.
