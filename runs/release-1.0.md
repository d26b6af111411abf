# Release 1.0

Release 1.0 is commit 9f63dce. `make release` laid out a clean export of
that commit (`git archive`) in `build/release/checkout`, with an empty build
folder, and ran every stage there in three chains side by side: the
implementation (synthesis, seeds 1 to 4, bitstream, placement picture,
planted crossing fault, pin budgets), the eleven units out of context, and
the tests (lint, unit testbenches, full-size model run, full-size
testbench, four-state run, line coverage, netlist smoke test). The whole
run took 29 min 41 s on 15 cores, and the netlist smoke test was the
longest stage (972 s, of which 634 s went to verilating the netlist).

The report's excerpts are in `runs/release/`, and
`runs/release/placement.png` is the placement picture, coloured by unit.
`runs/release/top_full.txt` was written again from the same logs by the
report script of the commit after 9f63dce, which adds the rate lines of the
chip run.

| Stage | Result |
|---|---|
| Lint | passed |
| Unit testbenches | all pass: common 88 (each wrapper set twice), engine 578, channel 11, trace 13, link 42, cache 18 plus priority 6 for each of 1, 2 and 4 urgent reads, host 65 |
| Full-size model run | 1,024 reads, 414,902 steps, 15,140 SMEMs, 0 disagreements with `bwa fastmap` |
| Synthesis | passed in 238 s |
| Place and route, seeds 1 to 4 | every clock met with hold on every seed (table below) |
| Clock crossings | 9 of 9 pairs within their bounds on every seed |
| Planted crossing fault | a crossing lengthened from 4.71 to 24.71 ns against its 10 ns bound, caught |
| Bitstream | seed 1 packed, 1,314,369 bytes |
| Pin budgets (`make io-budget`) | failed as undecided: every SDRAM margin positive, the bridge rules that lose margin with the clock network delay g undecided (below) |
| Units out of context | every unit meets its target, a third above its clock |
| Full-size testbench on `smem_chip` | all 1,024 records equal with the cache on and off, rates below |
| Four-state run | 65 of 65 |
| Line coverage | 98.5% of 2,608 lines, every unit at 96.0% or more |
| Netlist smoke test | `short` passes on the synthesized ECP5 netlist of `smem_chip` |

## Place and route

The same synthesis was placed and routed on four seeds at once with
`--placer static`, real pins, the PLL and I/O cells, and no allow-fail or
allow-unconstrained option. The results equal those of the fourth run on
commit 125e5d3, because the only change to the netlist since then is the
PLL's CLKOS2 phase, which clocks only the forwarded SDRAM clocks.

| Item | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core Fmax (MHz) | 50 | 71.52 | 74.48 | 72.84 | 72.96 |
| clk_mem Fmax (MHz) | 125 | 161.37 | 148.37 | 168.24 | 163.08 |
| usb_clk_in Fmax (MHz) | 100 | 114.90 | 116.33 | 126.90 | 124.77 |
| osc_in Fmax (MHz) | 25 | 189.00 | 199.04 | 180.51 | 184.88 |
| worst hold slack (ns) | > 0 | 0.407 | 0.407 | 0.407 | 0.407 |
| nextpnr hold violations | 0 | 0 | 0 | 0 | 0 |
| clock crossings | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 |

Utilization on seed 1: 44,496 of 83,640 logic cells (53%), 23,630
flip-flops, 879 LUT-RAM cells, 139 of 208 EBRs (66%), 167 I/O. The largest
crossing path on seed 1 is 5.00 ns from clk_core to usb_clk_in against its
bound of 10 ns.

```
crossings: 9 of 9 clock pairs pass
clk_core           usb_clk_in            24    4.713   5.000   10.00  PASS (asynchronous)
crossings-fault: ... lengthened from 4.713 to 24.713 ns
    clk_core           usb_clk_in            24   24.713  25.000   10.00  FAIL (asynchronous)
crossings-fault: caught
```

## Pin budgets

`make io-budget` on seed 1 found every SDRAM and bridge pin register in its
I/O cell (57 pins on each channel, 41 on the bridge), and both PLL outputs
reaching their I/O cells 0.15 ns after the PLL. With φ = 3.5 ns and
`READ_LATENCY` 5:

```
channel A  command setup at the SDRAM                              0.85
channel A  command and write data hold at the SDRAM                3.10
channel A  first write word setup, enable on at the same edge      0.75
channel A  read capture setup                                      0.83
channel A  read capture hold                                       1.27
bridge     capture setup                                           2.83  at g = 0.250, grows with g
bridge     capture hold                                                  0.74 - g, at most 0.49, needs g <= 0.74
bridge     data and strobe setup at the bridge                           2.32 - g, at most 2.07, needs g <= 2.32
bridge     enable setup at the bridge, first word of a burst             2.23 - g, at most 1.98, needs g <= 2.23
bridge     data and strobe hold at the bridge                      4.01  at g = 0.250, grows with g
io_budget: FAIL, undecided, the clock network delay g is not known beyond its routed 0.250 ns
```

Channel B equals channel A. The stage fails because nextpnr gives the
primary clock network no delay and the Trellis database has no figure for
it, so the routed design bounds g only from below (0.25 ns from the clock's
input buffer to its clock buffer). The bridge capture hold closes only for
g up to 0.74 ns. The part and board figures are assumed, as the channel and
bridge documents mark them.

## Rates

From `tb/top/run.sh full` on `smem_chip`:

| Item | Cache enabled | Cache disabled |
|---|---|---|
| Steps a second (target 5.4 million uncached) | 14.00 million | 8.14 million |
| Channel A over the run (target 350 MB/s) | 392 MB/s | 396 MB/s |
| Channel B over the run | 390 MB/s | 395 MB/s |
| Channel A in each tenth | 400 400 400 400 400 400 400 400 400 320 | 400 400 400 400 400 395 400 400 400 365 |
| Channel B in each tenth | 400 400 400 400 400 400 399 400 399 309 | 400 400 400 400 400 392 400 400 400 360 |
| Slowest step of a head read, lower bound | 1,483 ns | 1,640 ns |
| Reorder high-water register | 4,096 | 4,096 |

The chip run noted two RTL assertion failures of the reorder at 0 us,
while the reset tree settles from random initial values. The testbench
does not count assertions before 0.5 us after power-on.

## Units out of context

| Unit | Clock | Fmax (MHz) | Target (MHz) |
|---|---|---|---|
| smem_engine | clk | 106.04 | 67 |
| smem_cache | clk | 83.11 | 67 |
| smem_link | clk | 84.81 | 67 |
| smem_read_queue | clk | 159.87 | 67 |
| smem_dispatch | clk | 93.35 | 67 |
| smem_loader | clk | 277.16 | 67 |
| smem_reorder | clk | 94.26 | 67 |
| smem_trace | clk | 94.57 | 67 |
| smem_regs | clk | 181.92 | 67 |
| smem_channel | clk_core, clk_mem | 196.23, 194.17 | 67, 167 |
| smem_bridge_phy | clk_core, clk_usb | 229.10, 181.69 | 67, 133 |

## Not run or not met

- The testbench of commit 9f63dce clocked its SDRAM models 4 ns after
  clk_mem, while the FPGA top forwards the SDRAM clock 3.5 ns after it.
  Commit 44bb302 moved both testbenches to 3.5 ns. All 62 top-level cases
  and the channel testbench pass there, and `tb/top/run.sh full` on
  `smem_chip` gives the same rates as the release run (8.14 million steps a
  second uncached, 396 and 395 MB/s).

- The pin budget stage failed as undecided, for the reason above.
- Planted faults (`make mutants`) and the Murphi models (`make model`) are
  not release stages. The mutants run in CI on every landing, and the
  models were last run on commits a7a1015 and f3f6999.
- The routed I/O cell check of the channels (`tb/channel/iocells.sh`) was
  not run again.
