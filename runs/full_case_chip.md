# Full-size case on the whole chip

The full-size case (16,000,000-base reference, 1,024 reads, from
`tests/cases/make_cases.py full`) was run on `smem_chip` in Verilator with
`tb/top/run.sh --chip full` on commit 2ff3b4c. The index was loaded into
both SDRAM models by backdoor and its registers were written through the
link. The batch ran twice, first with the cache enabled and then with
`CACHE_DISABLE` set, and every record of both runs was compared word for
word with the bit-exact model. The case took 124 s of wall time.

## Results

| Figure | Cache enabled | Cache disabled |
|---|---|---|
| Records equal to the model | 1,024 of 1,024 | 1,024 of 1,024 |
| Steps | 414,902 | 414,902 |
| Simulated time | 33.87 ms | 59.42 ms |
| Steps a second | 12.25 million | 6.98 million |
| Channel A, over the run and steady | 339, 334 MB/s | 343, 335 MB/s |
| Channel B, over the run and steady | 335, 326 MB/s | 336, 326 MB/s |

```
cache disabled: 1024 reads, 414902 steps in 59421.5 us, 6.98 million steps/s
cache disabled: channel A MB/s in each tenth of the run: 400 388 211 371 400 390 400 209 299 365
cache disabled: channel B MB/s in each tenth of the run: 400 385 201 364 400 383 400 197 259 366
ERROR test: channel A is below the 350 MB/s target
ERROR test: channel B is below the 350 MB/s target
```

The uncached rate of 6.98 million steps a second is above the 5.4 million
that the requirement asks for, because 47% of the steps read one line only.
The channel rate is not met. A channel runs at 400 MB/s, the core drain
limit, while the engines have enough reads in flight, and falls to about
200 MB/s in three of the ten stretches.

## Cause

A few reads take 5,000 to 7,000 steps against a median of 228 (read 702 takes
6,956). While such a read is the oldest without a record, every read behind
it that finishes is copied into the 1,024-match reorder RAM. When the RAM is
full, finished reads stay in their contexts, so only one or two contexts
still issue requests. A waveform at 48 ms showed read 146 (5,570 steps) at
the head with the reorder RAM full. This follows the plan, which accepts
that a slow head read delays the others, but it contradicts the requirement
that both channels run at rate. A reorder RAM large enough for the whole
long tail would need tens of EBRs, so the fix needs an architecture
decision.

## Not checked

The records of the full case are compared with the model only. The power-on
assertions at time 0, before the reset tree has settled, are printed but not
counted.
