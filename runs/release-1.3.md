# Release 1.3

Release 1.3 is commit 801d653. It mends five faults against the
specification, each with a case that fails on the tree before the mend
(`runs/spec_faults.md`): a read batch refused for bits 31:9 of a read's word
0, malformed register frames missing from `BAD_FRAMES`, a channel FIFO word
moved after a press of the reset button had put its core side in reset, the
walk at the end of a sweep that read back and kept the new setting too early
and could not be aborted, and finished reads behind the head that were not
copied into the reorder RAM while a record waited. The documents also state
several behaviours that a reader had to guess before.

`make release` laid out a clean export of that commit (`git archive`) in
`build/release/checkout` and ran every stage there in three chains side by
side. The whole run took 37 min on 15 cores. The four seeds took 965 to
1,006 s each and the netlist smoke test 1,005 s. The report's excerpts are in
`runs/release/`, with the placement picture of seed 1, coloured by unit, in
`runs/release/placement.png`.

| Stage | Result |
|---|---|
| Lint | passed |
| Unit testbenches | all pass (`runs/release/units.txt`): common 60 and 55 on each wrapper set, engine 578, channel 13 and 1, trace 14, link 53, cache 21 plus priority 6 for each of 1, 2 and 4 urgent reads, calibration 50, host 94 |
| Full-size model run | 1,024 reads, 15,140 SMEMs, 0 disagreements with `bwa fastmap -l 1`; 1,951 kept at a minimum of 19 and 1,441 at 30, 0 disagreements with `-l 19` and `-l 30`; k, l and s of every match equal to the suffix array |
| Synthesis | 32,297 LUT4, 3,262 carry cells, 24,412 flip-flops, 887 LUT RAM cells, 139 EBRs, 64 IDDRX1F |
| Place and route, seeds 1 to 4 | every clock met with hold on every seed (table below) |
| Clock crossings | 9 of 9 clock pairs within their bounds on every seed |
| Planted crossing fault | a crossing lengthened past its bound in seed 1's routed report, caught |
| Bitstream | seed 1 packed, 1,339,897 bytes |
| Pin budgets | passed at the reset setting and at the calibrated setting of the assumed board, every margin positive |
| Units out of context | every unit meets its target, a third above its clock |
| Full-size testbench on `smem_chip` | `full` and `full_filter` pass, every record equal to the model |
| Calibration testbench on `smem_chip` | `cal_round_trips` and `full_calibrated` pass |
| Four-state run | 69 of 69 |
| Line coverage | 98.2% of 3,113 lines, every unit at 96.2% or more |
| Netlist smoke test | `short` passes on the synthesized ECP5 netlist of `smem_chip` |

## Place and route

One synthesis was placed and routed on four seeds at once with `--placer
static`, real pins, the PLL with its dynamic phase port, the I/O cells with
their input delays and IDDRX1F, and no allow-fail or allow-unconstrained
option.

| Item | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core Fmax (MHz) | 50, 60 wanted | 67.65 | 71.79 | 67.32 | 64.96 |
| clk_mem Fmax (MHz) | 125 | 175.53 | 155.67 | 170.04 | 166.89 |
| usb_clk_in Fmax (MHz) | 100 | 130.33 | 144.28 | 128.19 | 135.43 |
| osc_in Fmax (MHz) | 25 | 202.43 | 201.01 | 203.09 | 206.70 |
| worst hold slack (ns) | > 0 | 0.327 | 0.342 | 0.342 | 0.342 |
| nextpnr hold violations | 0 | 0 | 0 | 0 | 0 |
| clock crossings | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 |

clk_core keeps the wanted fifth of margin on every seed. On seeds 1, 3 and 4
its worst path ends at the cache's send candidate and starts at what decides
whether a channel can take a miss, the calibration engine's state or channel
A's `reinit` flag, as in release 1.2. On seed 2 it runs inside the cache's
entry join.

```
setup u_chip.u_channel_a.reinit_TRELLIS_FF_Q -> u_chip.u_core.u_cache.candidate_entry_TRELLIS_FF_Q_4
15.40 ns, 3.82 ns logic, 11.58 ns routing (clk_core, seed 4)
setup u_chip.u_core.u_calibrate.state_TRELLIS_FF_Q_3 -> u_chip.u_core.u_cache.candidate_channel_TRELLIS_FF_Q
14.78 ns, 2.91 ns logic, 11.87 ns routing (clk_core, seed 1)
```

Utilization on seed 1: 46,187 of 83,640 logic cells (55%), 24,127
flip-flops, 887 LUT-RAM cells, 139 of 208 EBRs (66%), 167 I/O, 114 I/O
logic cells, one PLL. Synthesis grew by 69 LUT4 over release 1.2 (32,228),
most of it in the reorder unit's record reader and the calibration engine's
walk.

The crossing check on seed 1 finds every pair well inside its bound, the
largest arrival being clk_core to usb_clk_in (25 nets, 4.30 ns against 10
ns); `runs/release/crossings.txt` lists every pair.

## Pin budgets

The channel margins are those of release 1.2: the smallest is the first
write word's setup at the reset setting (0.75 ns) and the read capture setup
at the calibrated setting of the assumed board, P 15 and d 10 (0.59 ns). The
bridge's smallest margin is the enable setup at the bridge (0.58 ns).

## Full-size runs

| Run | Channels over the run | Steps a second | `HELD_PEAK` |
|---|---|---|---|
| cache disabled | 396, 395 MB/s | 8.14 million | 4,096 |
| cache enabled | 390, 388 MB/s | 13.94 million | 4,096 |
| minimum 19, cap 500, cache disabled | 396, 396 MB/s | 8.16 million | 721 |
| A calibrated at 7.5 ns, B at 3.5 ns, cache disabled | 396, 395 MB/s | 8.15 million | |

Every record equals the model's in each run. The reorder RAM now holds the
head too when it fits, so the filtered peak rose from 663 to 721 words.

## Not checked here

The top-level CI set, the planted faults and the pin check run in CI, not in
the release run; their figures in the README come from the CI dry run. The
release run uses one seed of the SDRAM and bridge models per case.
