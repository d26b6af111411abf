# nechako-smem

nechako-smem is a pre-silicon prototype of the seeding subsystem of a
sequence-alignment ASIC: four bidirectional FM-index (FMD-index) seeding
engines, a shared checkpoint-line cache, two SDR SDRAM channels and a
32-bit FIFO bridge to the host, for an LFE5U-85F-8 in CABGA554. One
SystemVerilog source serves the FPGA and the ASIC. Only the wrappers in
`rtl/wrap/fpga` and `rtl/wrap/asic` differ.

## Testing

The test command, which CI runs through `.ci/run`, is

    make -j4 test

(`make test` runs the same stages one after another.)

It builds and checks the bit-exact model, cross-checks it against a
brute-force search, against `bwa fastmap` and against a suffix array of the
whole text, runs every unit testbench,
lints the RTL, checks the pins against the pin plan and sees that check
fail on a planted moved pin, runs every top-level case but the full-size
one against the testbench's own stand-in and against `smem_chip`,
synthesizes and packs the whole design, and runs the planted-fault check.
Everything is written under `build/`, which you can make a link to a cache
folder.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi models of the link protocol and the cache pipeline (rumur) |
| `make full-case` | the model on the full-size case, checked against bwa and a suffix array |
| `make tb-full` | the full-size case on `smem_chip`, cache on and off, with rates |
| `make pnr SEED=n` | place and route of the whole design on one seed |
| `make pnr-seeds` | one synthesis, then seeds 1 to 4 side by side, with a table of every clock and hold |
| `make pins-check`, `make pins-fault` | the LPF against the pin plan, and the same check on a planted moved pin |
| `make crossings-fault SEED=n` | the crossing check on a copy of a routed seed's report with one crossing lengthened past its bound |
| `make fourstate` | a short four-state run of `smem_chip` in Icarus Verilog |
| `make coverage` | Verilator line coverage of the top-level CI set |
| `make netlist-smoke` | the top-level `short` case on the synthesized netlist of `smem_chip` (about 30 minutes) |
| `make io-budget SEED=n` | pin timing budgets of both SDRAM channels and the bridge from a routed seed |
| `make placement-picture SEED=n` | placement of a routed seed, coloured by unit |
| `make ooc UNIT=name` | one unit timed out of context |
| `make release` | every release result from a clean export of `HEAD` |

The tools are Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator,
Icarus Verilog and, for `make model` only, rumur (Debian package). `.ci/run`
installs the Debian packages that CI uses (bwa, libdivsufsort) and fails
when a tool is missing. CI took 7 min 9 s on a clean clone of commit
a15a936 with an empty home folder.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | index, checkpoint lines, search, reads, records, registers |
| `doc/link.rst`, `doc/bridge.rst` | frames, streams, replay, bridge pins |
| `doc/interface.rst` | what is seen at the pins and registers, and every meeting request |
| `doc/units.rst` | unit ports and wrappers |
| `doc/cache.rst`, `doc/channel.rst`, `doc/trace.rst`, `doc/registers.rst` | unit designs |
| `doc/clocks_resets.rst`, `doc/pins.rst` | clock, reset and crossing plan with each reset alone, pin and bank plan |
| `doc/floorplan.rst` | where each unit is placed, and how to constrain it |
| `doc/sizing.rst` | derived sizes and margins |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `doc/model.rst` | the bit-exact model |

## Status

Release 1.0 is commit 9f63dce. Its release run, `make release` from a clean
export of that commit, is recorded in `runs/release-1.0.md`, with the
report's excerpts in `runs/release/` and the placement picture, coloured by
unit, in `runs/release/placement.png`. Each figure below names the commit of
the tree it was measured on.

| Item | Result | Commit |
|---|---|---|
| Bit-exact model | self-test 318 of 318; equal to a brute-force search field by field on 120 small references and the CI case | 7cf32f7, 3612dc6 |
| Model against bwa | all 15,140 SMEMs (start, end, count) of the full-size case equal to `bwa fastmap -l 1` (release run) | 9f63dce |
| Model against a suffix array | k, l and s of all 15,140 full-size matches equal to binary searches in a suffix array of the reference, its reverse complement and the sentinel (`make full-case`, `tests/check_intervals.cpp`); the CI cases too, and a planted fault is caught | b0e44fa |
| Full-size case | 16,000,000 bases, 1,024 reads, 414,902 steps, 1.53 lines a step (`runs/model_full_case.md`) | 3612dc6 |
| Murphi models (`make model`) | link with the core-reset count: 6,533,657 and 3,063,882 states, no error, planted stale-count fault caught; cache with the priority class: 1,110,877 states, no error, planted merge fault caught | a7a1015, f3f6999 |
| Unit testbenches | all pass in the release run: common 88 (each wrapper set twice), engine 578, channel 11, trace 13, link 42, cache 18 plus priority 6 for each of 1, 2 and 4 urgent reads, host 65 | 9f63dce |
| Top-level testbench, every case but the full-size one | 62 of 62 pass on the stand-in and on `smem_chip` in CI, chip-only cases on the chip | a15a936 |
| Full-size run on `smem_chip`, records | all 1,024 records equal to the model, with the cache on and with it off (release run) | 9f63dce |
| Each channel at 350 MB/s over the whole run, cache disabled | 396 and 395 MB/s, 392 MB/s or more in every tenth but the last (met) | 9f63dce |
| Uncached steps a second (target 5.4 million) | 8.14 million uncached, 14.00 million cached (met) | 9f63dce |
| Upstream link at the pins | 322.6 MB/s in the busiest 100 us with trace beside results (`link_rate`); 399 MB/s in the PHY's unit test | d454876 |
| Place and route, every clock with hold | met on seeds 1 to 4: clk_core 71.52 to 74.48 MHz (50), clk_usb 114.90 to 126.90 (100), clk_mem 148.37 to 168.24 (125), osc 180.51 to 199.04 (25), worst hold slack 0.407 ns, no hold violation (met) | 9f63dce |
| Clock crossings | 9 of 9 pairs within their bounds on every seed; a crossing lengthened past its bound in the routed report of seed 1 is caught (met) | 9f63dce |
| Utilization | 44,496 logic cells (53%), 23,630 flip-flops, 139 EBRs (66%), 167 pins | 9f63dce |
| Pins | every port on its planned ball in its required bank, LVCMOS33, bank 8 unused; the check catches a pin moved within its bank | a6a6fe4 |
| External interface budgets (`make io-budget`) | every pin register in its I/O cell; SDRAM smallest margin 0.75 ns (first write word setup) with the forwarded clock at 3.5 ns; bridge capture hold 0.74 ns less the clock network delay g, which the routed design bounds only from below (0.25 ns), so the stage reports it undecided (not met) | 9f63dce |
| Units out of context | every unit meets its target: cache 83.1, engine 106.0, reorder 94.3, trace 94.6, link 84.8 MHz (67), channel 196.2 and 194.2 (167), PHY 229.1 and 181.7 (133) | 9f63dce |
| Planted faults (`make mutants`, `make pins-fault`, `make crossings-fault`) | 7 caught and 4 shown equivalent; a moved pin caught; a crossing lengthened past its bound caught | 6d7eac6, 9f63dce |
| Four-state run (`make fourstate`) | 65 of 65: no chip output and no handshake between units unknown in the 20 us after the resets, idle chip (met) | 9f63dce |
| Netlist smoke test (`make netlist-smoke`) | `short` passes on the synthesized ECP5 netlist of `smem_chip` in the release run (met) | 9f63dce |
| Bitstream of the full design | packed from the routed seed 1, 1,314,369 bytes (met) | 9f63dce |
| Line coverage (`make coverage`, CI cases on `smem_chip`) | 98.5% of 2,608 RTL lines hit at least once; every unit at 96.0% or more (cache and arbiter lowest), so 90% is met per unit and overall; the file `smem_cache_fill` alone is at 75.0%, its 14 missed lines being two constant functions that Verilator evaluates before the run; nothing excluded, and the FPGA top `smem_top_fpga` (pads and PLL) is not simulated | 9f63dce |
| Minimum match length and occurrence cap | not started | |

## Known issues

Each of these is open, with its reason.

1. The bridge's pin budget is not closed. nextpnr gives the primary clock
   network no delay and the Trellis database has no figure for it, so the
   routed design bounds the bridge clock's network delay g only from below
   (0.25 ns). The capture hold margin is 0.74 ns less g, so at most
   0.49 ns, and `make io-budget` reports it undecided until an upper bound
   of g is given (`doc/bridge.rst`). An input delay in the I/O cells or a
   PLL on the bridge clock would remove the limit, and neither is done.
   Every part and board figure of both budgets is assumed.
2. The upstream link reaches the PHY at 64 bits a core cycle, but results
   alone still leave the reorder unit at one 32-bit word a cycle (200 MB/s),
   and the downstream path is 32 bits (200 MB/s). Trace fills the rest of
   the upstream rate.
3. Writing an upstream word on every bridge cycle assumes that the bridge
   keeps `usb_txe_n` high for at least two edges once it is high, a part
   figure marked as assumed in `doc/bridge.rst`. `WRITE_EVERY_CYCLE = 0`
   falls back to every other cycle for a bridge without that rule.
4. The link model leaves out index frames, trace, the flag bits, a count
   wrapping at 16 and more than two resets (`doc/link.rst`). The cache
   model has one lane per engine, a reserve of one entry, no cache disable
   and no request register, and leaves out beats and the CRC, the core
   reset and the invalidation walk (`doc/cache.rst`).
5. The reorder RAM holds 4,096 match words. The full-size run needs up to
   5,213 with an unlimited RAM, so it fills in the longest stretches. The
   rates are then equal to those with an unlimited RAM, but a longer tail in
   a real batch would fill it for longer (`doc/sizing.rst`).
6. After a channel's re-initialization the top-level bench bounds the first
   access at the pins (the first ACTIVE 38 clk_mem cycles after the mode
   register load, limit 48). The exact first cycle at the channel port is
   seen only in the channel's unit testbench. A channel reset alone reaches
   the channel's core side through synchronizers, so requests taken in the
   first three core cycles are dropped and reissued by the cache.
7. Head-step figures of the full-size run are lower bounds (time as the
   head over the step count). Only `head_read` measures a head read's steps
   from the trace. The cache's no-starvation assertion is bounded in open
   lookup slots, not in cycles.
8. Line coverage counts a line hit once. RTL assertions in the first 0.5 us
   after power-on are not counted, while the reset tree settles from random
   initial values (the release run's full-size case noted two reorder
   assertions at 0 us). The four-state run covers the idle chip only.
9. Trace triggers compare trace word bits 35:4, so payload bits 3:0 cannot
   take part in a trigger (the specification's register map), and a gap
   marker goes before the source's next word rather than being the very
   next word written (`doc/trace.rst`).
10. Against the customer's estimates, the cache uses 6,599 logic cells out
    of context (estimate 3,500) and the link layer 3,992 LUT4 since its
    upstream path was widened (3,000 for link, dispatch and loader), while
    the whole design uses 44,496 logic cells (estimate 45,500 LUTs) and 139
    EBRs (148). Nothing was padded or cut to match them.
11. The cache's send candidate is picked from the channels' ready and credit
    flags, not from their request registers. A forced candidate whose
    channel holds an untaken request is picked again every cycle, and the
    other channel gets nothing meanwhile. A miss is forced only when its
    line failed its check and is retried on the other channel, so this
    happens only after a damaged line. No test targets this case.
12. No floorplan constraint is used (`doc/floorplan.rst`). clk_core is
    limited by the cache's selection stage on three seeds and by the read
    queue's RAM output on one (`runs/pnr_fourth.md`), with 43% margin or
    more on the committed seed.
13. The SDRAM phase of 3.5 ns and `READ_LATENCY` 5 rest on assumed board
    figures and must be set again from the round trip measured on a board.
14. The minimum match length and occurrence cap are not started.
