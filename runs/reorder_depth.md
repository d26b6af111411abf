# Reorder RAM depth on the design of release 1.3

The full-size case (16,000,000-base reference, 1,024 reads, cache enabled
and then disabled) was run on `smem_chip` on commit 3871054, whose RTL,
model and cases equal those of release 1.3 (801d653). The depths other than
4,096 were set by changing `REORDER_WORDS` in a copy of `rtl/core/smem_pkg.sv`
and naming that copy in a file list given to the bench:

    BUILD=DIR TB_FILES=DIR/files.f tb/top/run.sh --chip full

The 4,096-word figures are those of the release 1.3 record (`make release`
on 801d653).

| Depth | `HELD_PEAK`, cache off / on | Channels over the run, cache off | Steps a second, cache off | Steps a second, cache on |
|---|---|---|---|---|
| 1,024 | 1,024 / 1,024 (full) | 355, 350 MB/s, tenths down to 277 | 7.26 million | 12.38 million |
| 4,096 | 4,096 / 4,096 (full) | 396, 395 MB/s | 8.14 million | 13.94 million |
| 16,384 | 5,486 / 4,460 | 397, 396 MB/s | 8.16 million | 13.97 million |

Every record equals the model's in each run. With 1,024 words the channels
run at 277 to 306 MB/s in four tenths of the run (channel A 400 400 306 304
400 400 386 284 304 365, channel B 400 400 294 293 400 400 382 277 297 360),
and the case fails its 350 MB/s check on both channels (A 349, B 344 MB/s
steady); with the cache enabled the channels give 341 and 335 MB/s over the
run. The 16,384-word run passes, each channel at 400 MB/s in every tenth but
the last (370, 364). The 1,024-word run took 80 s, the 16,384-word run 73 s.

## Not checked

One seed of the SDRAM and bridge models, without flag gaps. The filtered
case (`make tb-full-filter`) was not run at the other depths.
