# nechako-smem

nechako-smem is a pre-silicon prototype of the seeding subsystem of a
sequence-alignment ASIC: four bidirectional FM-index (FMD-index) seeding
engines, a shared checkpoint-line cache, two SDR SDRAM channels and a
32-bit FIFO bridge to the host, for an LFE5U-85F-8 in CABGA554. One
SystemVerilog source serves the FPGA and the ASIC. Only the wrappers in
`rtl/wrap/fpga` and `rtl/wrap/asic` differ.

## Testing

The test command, which CI runs through `.ci/run`, is

    make test

It builds and checks the bit-exact model, cross-checks it against a
brute-force search and against `bwa fastmap`, runs every unit testbench,
lints the RTL, runs every top-level case but the full-size one against the
testbench's own stand-in and against `smem_chip`, synthesizes and packs the
whole design, and runs the planted-fault check. Everything is written under
`build/`, which you can make a link to a cache folder.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi models of the link protocol and the cache pipeline (rumur) |
| `make full-case` | the model on the full-size case, checked against bwa |
| `make tb-full` | the full-size case on `smem_chip`, cache on and off, with rates |
| `make pnr SEED=n` | place and route of the whole design |
| `make ooc UNIT=name` | one unit timed out of context |
| `make release` | every release result from a clean export of `HEAD` |

The tools are Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator,
Icarus Verilog and rumur. `.ci/run` installs the Debian packages (bwa,
rumur, libdivsufsort) and fails when a tool is missing.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | index, checkpoint lines, search, reads, records, registers |
| `doc/link.rst`, `doc/bridge.rst` | frames, streams, replay, bridge pins |
| `doc/interface.rst` | what is seen at the pins and registers, and every meeting request |
| `doc/units.rst` | unit ports and wrappers |
| `doc/cache.rst`, `doc/channel.rst`, `doc/trace.rst`, `doc/registers.rst` | unit designs |
| `doc/clocks_resets.rst`, `doc/pins.rst` | clock, reset and crossing plan, pin and bank plan |
| `doc/sizing.rst` | derived sizes and margins |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `doc/model.rst` | the bit-exact model |

## Status

Each figure names the commit of the tree it was measured on. The run
records in `runs/` give the commands and report excerpts.

| Item | Result | Commit |
|---|---|---|
| Bit-exact model | self-test 318 of 318; equal to a brute-force search field by field on 120 small references and the CI case | 7cf32f7, 3612dc6 |
| Model against bwa | all 15,140 SMEMs (start, end, count) of the full-size case equal to `bwa fastmap -l 1` | 3612dc6 |
| Full-size case | 16,000,000 bases, 1,024 reads, 414,902 steps, 1.53 lines a step (`runs/model_full_case.md`) | 3612dc6 |
| Murphi models (`make model`) | link: 6,533,657 and 1,260,629 states, no error; cache: 1,914,352 states, no error | 6d6a833, d5238dc |
| Unit testbenches | all pass: common 88, engine 528, channel 9, trace 13, link 30, cache 18, host 45 | 2ff3b4c |
| Top-level testbench, CI set, on `smem_chip` | 22 of 22 pass | 2ff3b4c |
| Full-size run on `smem_chip`, records | all 1,024 records equal to the model, with the cache on and with it off (`runs/full_case_chip.md`) | 2ff3b4c |
| Uncached steps a second (target 5.4 million) | 6.98 million uncached, 12.25 million cached (met) | 2ff3b4c |
| Each channel at 350 MB/s | 343 and 336 MB/s over the run, 400 MB/s while enough reads are in flight (not met) | 2ff3b4c |
| Place and route, every clock with hold | not met: clk_core 47.41, clk_mem 160.98, clk_usb 93.47, clk_osc 220.80 MHz on seed 1; seeds 2 and 4 within 2 MHz on clk_core and clk_usb; no hold violation printed (`runs/pnr_second.md`) | 2ff3b4c |
| Utilization | 41,367 logic cells (49%), 22,612 flip-flops, 120 EBRs (57%), 167 pins | a9202d5 |
| Pins | every port on a pin in its required bank, LVCMOS33, bank 8 unused | 90e039d |
| Units out of context | every unit meets its target (`runs/ooc_units.md`) | 159faa4, 2ff3b4c |
| Planted faults (`make mutants`) | 7 caught, 3 shown equivalent | e43309f |
| Line coverage 90%, netlist smoke test, four-state run, four seeds, bitstream of the full design | not run | |
| Minimum match length and occurrence cap | not started | |

## Known issues

Each of these is open, with its reason.

1. Timing is not closed. The second place and route of the whole design
   misses clk_core at 47.2 to 49.0 MHz and clk_usb at 90.0 to 93.5 MHz
   (`runs/pnr_second.md`). The clk_core path runs from a channel's write-beat
   counter through its unregistered request ready into the cache's channel
   choice, and the clk_usb path from the usb reset synchronizer through the
   strobe logic to `usb_oe_n`. The cache also misses its out-of-context
   target (56.7 MHz against 67) on its fill ownership path
   (`runs/ooc_units.md`). The committed seed and seeds 2 and 4 were run, seed
   3 was not.
2. Both channels fall below 350 MB/s while a slow read is the oldest without
   a record. The finished reads behind it fill the 1,024-match reorder RAM,
   only one or two contexts still issue, and the channel rate drops from
   400 MB/s to about 200 MB/s in those stretches (a waveform at 48 ms showed
   read 146, 5,570 steps, at the head with the reorder RAM full). A larger
   reorder RAM narrows the gap but cannot hold a whole long tail. The fix is
   an architecture decision and needs a review.
3. The host link's async FIFOs are 32 bits wide on the core side and the PHY
   writes one upstream word every other bridge cycle, so the link carries
   200 MB/s each way instead of the plan's 64-bit core side.
4. Pin budgets rest on assumed part and board figures. The SDRAM read setup
   margin is 0.38 ns (`doc/channel.rst`). The bridge capture hold margin is
   0.69 ns less the clock-network delay to the I/O cells, which nextpnr does
   not report (`doc/bridge.rst`).
5. The core-reset count and the dropping of frames that carry an old count
   were added to the link rules after the protocol model, so only the
   top-level testbench checks them (`reset_twice`, `stale_data_frame`).
6. The cache model leaves out beats and the CRC, the core reset, the
   invalidation walk and a second reset of one channel (`doc/cache.rst`).
7. Icarus Verilog rejects constructs in several units (`inside` and named
   assignment patterns), so the four-state run of the chip cannot run yet.
8. Line coverage, the smoke test on the synthesized netlist, the four-state
   run, place and route on four seeds, the crossing report of a routed
   design that meets timing and the bitstream of the full design have not
   been run, so `make release` does not pass.
9. The pin check compares the LPF with the bank rules but not with the pin
   plan, so a pin moved to a free ball of the same bank would survive it.
10. The top-level bench cannot see the first cycle after a channel's
    re-initialization at the pins. The channel's unit testbench covers that
    access. RTL assertions in the first 0.5 us after power-on are not
    counted, while the reset tree settles from random initial values.
11. On the ASIC target, the bridge strobes are reset only synchronously and
    can glitch on the first bridge clock edge after power-up.
12. At full size, k and l of each match are checked against the model only.
    The independent checks (brute force, bwa) cover them on small cases and
    start, end and count at full size.
13. Trace triggers cannot compare payload bits 3:0, and a gap marker goes
    before the source's next word rather than being the very next word
    written (`doc/trace.rst`).
14. The design uses fewer LUTs and EBRs than the customer's estimates
    (about 35,000 LUT4 against 45,500, and 120 EBRs against 148). Nothing was
    padded or cut to match them.
