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
brute-force search, against `bwa fastmap` (with and without a minimum match
length) and against a suffix array of the whole text, runs every unit
testbench,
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
| `make tb-full-filter` | the full-size case with the cache off, unfiltered and then with the result filter at minimum 19 and cap 500, with rates and the reorder RAM's peak |
| `make tb-calibration` | calibration of each channel at every round trip from 3.5 to 9.5 ns in 0.5 ns steps, each followed by a batch, on `smem_chip` |
| `make tb-full-calibrated` | the full-size case with the cache off after calibrating channel A at 7.5 ns and B at 3.5 ns, with rates |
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
when a tool is missing. CI took 22 min 58 s on a clean clone of commit
16a778a with an empty home folder on an otherwise idle 15-core machine, of
which the planted-fault check took 1,028 s running four rows at a time beside
the other stages.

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
| `doc/bringup.rst` | calibrating both SDRAM channels of a new board before the first index load |
| `doc/model.rst` | the bit-exact model |

## Status

Release 1.3 is commit 801d653. Its release run, `make release` from a clean
export of that commit, is recorded in `runs/release-1.3.md`, with the
report's excerpts in `runs/release/` and the placement picture, coloured by
unit, in `runs/release/placement.png`. The five faults that it mends, each
with the case that fails before and passes after, are in
`runs/spec_faults.md`. Releases 1.2 (commit 0937e5c), 1.1 (commit 89b3793)
and 1.0 (commit 9f63dce) are recorded in `runs/release-1.2.md`,
`runs/release-1.1.md` and `runs/release-1.0.md`. No ECO script or patch is
used. Each figure below names the commit of the tree it was measured on.

| Item | Result | Commit |
|---|---|---|
| Bit-exact model | self-test 380 of 380, with the result filter at its limits; equal to a brute-force search field by field on 120 small references and the CI case, unfiltered and with a filtering pair | 20054d9 |
| Model against bwa | all 15,140 SMEMs (start, end, count) of the full-size case equal to `bwa fastmap -l 1`; with a minimum match length, the 1,951 kept at 19 and the 1,441 kept at 30 equal to `-l 19` and `-l 30` (release run) | 801d653 |
| Model against a suffix array | k, l and s of all 15,140 full-size matches equal to binary searches in a suffix array of the reference, its reverse complement and the sentinel (release run); the CI cases too, and a planted fault is caught | 801d653 |
| Full-size case | 16,000,000 bases, 1,024 reads, 414,902 steps, 1.53 lines a step (`runs/model_full_case.md`) | 3612dc6 |
| Murphi models (`make model`) | link with the credit that a pending filter pair or a calibration withholds and the kept register response with its duplicate: 7,297,409, 6,787,284 and 6,306,889 states in its three sizes, no error, each within 167 s; the `silent` and `early-reload` sizes fail as they must. Cache with the request register, the hold-back of a forced miss and its reservation: 2,416,788 states (154 s) and, in the hold size, 612,829 states (59 s), no error; the forced miss waits for the request its channel held and at most one more. `make model` took 16 min 3 s in all (`doc/link.rst`, `doc/cache.rst`) | d099612 |
| Unit testbenches | all pass in the release run: common 60 and 55 on each wrapper set, engine 578, channel 13 and 1, trace 14, link 53, cache 21 plus priority 6 for each of 1, 2 and 4 urgent reads, calibration 50 (engine, sequencer and registers on both wrapper sets), host 94 | 801d653 |
| Top-level testbench, every case but the full-size and round-trip ones | 100 of 100 pass in CI (40 on the stand-in, 60 on `smem_chip`), the eleven calibration cases on the chip only; `read_word0_bits`, `bad_frames_count`, `reorder_hold`, `cal_final_walk`, `cal_walk_abort` and the button presses of `reset_domains` and `reset_ports` fail on b487ad0 (`runs/spec_faults.md`) and pass on the chip built with the ASIC wrappers as well (801d653) | 16a778a |
| Full-size run on `smem_chip`, records | all 1,024 records equal to the model with the cache on and off, with the result filter at minimum 19 and cap 500, and after calibrating channel A at 7.5 ns and B at 3.5 ns (release run) | 801d653 |
| Each channel at 350 MB/s over the whole run, cache disabled | 396 and 395 MB/s; 396 and 396 MB/s with the filter on; 396 and 395 MB/s after calibration, 399 to 400 MB/s steady in each (met) | 801d653 |
| Uncached steps a second (target 5.4 million) | 8.14 million uncached, 13.94 million cached; 8.16 million with the filter on and 8.15 million after calibration (met) | 801d653 |
| Upstream link at the pins | 322.6 MB/s in the busiest 100 us with trace beside results (`link_rate`); 399 MB/s in the PHY's unit test | d454876 |
| SDRAM calibration, round trips | every round trip from 3.5 to 9.5 ns in 0.5 ns steps on each channel calibrated, each followed by a batch equal to the model, with the chosen point checked against the pass region of the specification's windows; at 7.0 and 9.0 ns the reset setting fails 1,921 to 3,514 line checks a batch (`cal_round_trips`, release run) | 801d653 |
| SDRAM calibration, cases | `cal_basic`, `cal_split`, `cal_limits`, `cal_mode_changes`, `cal_abort`, `cal_lock_loss`, `cal_cable_pull`, `cal_first_access`, `cal_stuck_pin`, `cal_final_walk` and `cal_walk_abort` pass on `smem_chip`; the last two read `PHASE` and `READ_DELAY` on the walk to the choice and cut that walk by a soft reset, a lock loss and a re-initialization, and fail on b487ad0; the planted faults in the sequencer, the choice of the middle, the `READ_DELAY` handshake and the idle test (rows m44 to m47) are caught | 801d653 |
| SDRAM calibration, size | no EBR; about 990 LUT4 for its own parts, the engine at 591 after the walk to the choice became part of the sweep (581 in release 1.2), and the design 1,099 LUT4 above release 1.1 (32,297 against 31,198), against a budget of about 800 (not met, known issue 16, `runs/calibration.md`, `runs/spec_faults.md`) | 801d653 |
| Place and route, every clock with hold | met on seeds 1 to 4: clk_core 64.96 to 71.79 MHz (50, with the wanted fifth of margin, 60), clk_usb 128.19 to 144.28 (100), clk_mem 155.67 to 175.53 (125), osc 201.01 to 206.70 (25), worst hold slack 0.327 ns, no hold violation (met) | 801d653 |
| Clock crossings | 9 of 9 pairs within their bounds on every seed; a crossing lengthened past its bound in the routed report of seed 1 is caught (met) | 801d653 |
| Utilization | 46,187 logic cells (55%), 24,127 flip-flops, 139 EBRs (66%), 167 pins, 114 I/O logic cells, 64 of them IDDRX1F | 801d653 |
| Pins | every port on its planned ball in its required bank, LVCMOS33, bank 8 unused; the check catches a pin moved within its bank | a6a6fe4 |
| External interface budgets (`make io-budget`) | every pin register in its I/O cell, each bridge input behind its zero-hold delay; every margin positive: SDRAM smallest 0.75 ns at the reset setting (first write word setup) and 0.59 ns at the calibrated setting of the assumed board, P 15 and d 10 (read capture setup), bridge capture setup 1.71 and hold 0.90 ns, smallest bridge margin 0.58 ns (enable setup at the bridge), on data sheet and assumed figures (met, see known issues 1 and 13) | 801d653 |
| Units out of context | every unit meets its target: cache 77.3, engine 106.0, reorder 91.3, trace 94.6, link 78.5, calibration engine 105.4, phase sequencer 248.7 MHz (67), channel 191.8 and 160.0 (167, 67), PHY 183.2 and 225.1 (133, 67) | 801d653 |
| Result filter, size | the reorder grows from 1,504 to 1,594 LUT4 out of context with the same tools (a tenth allows 137), 26 EBRs before and after, 85.0 MHz (`runs/ooc_filter.md`, met); 1,631 LUT4 with the registered match stage of release 1.2, 127 over the same tools' 1,504 (`runs/calibration.md`); 1,666 LUT4 in release 1.3, where the head copy into the reorder RAM added 35 outside the filter (`runs/spec_faults.md`) | 496192d, 0937e5c, 801d653 |
| Result filter, function | `MIN_MATCH_LENGTH` and `OCCURRENCE_CAP` with the pending pair and the boundary in the write response; top-level cases `filter_limits`, `filter_mid_batch`, `filter_refused_batch`, `filter_cable_pull`, `filter_core_reset` and `filter_index_load` pass on both targets; `full_filter` keeps 1,943 of 15,140 matches, with the reorder RAM's peak at 721 words against 4,096 unfiltered (release run) | 801d653 |
| Ports in reset | every core reset announced 160 ns ahead to both channels' mem sides and the bridge PHY, and the reset button, which comes without a notice, closes every port on the reset itself; `reset_ports` finds no word taken at the bridge pins after 13 soft resets, 2 lock losses and 4 button presses and no channel FIFO word of a cancelled request, each press with a line in flight on both channels (16a778a), and fails with the controller's ports on the registered mem reset (5 and 4 channel words, 6691dcc^) or with either notice fix reverted (28e46a1) (met) | 16a778a, 6691dcc, 28e46a1 |
| Planted faults (`make mutants`, `make pins-fault`, `make crossings-fault`) | 46 rows: 41 caught and 5 shown equivalent. The 35 rows drawn in the hard places (`tools/draws.sh`: rank count, bound update, containment test, synchronizers, trace gap marker, link replay and duplicates, SDRAM refresh, cache fill ownership, merge and urgent lane, reorder record order, the result filter and its boundary, the phase sequencer, the choice of the middle, the `READ_DELAY` handshake and the idle test) give 34 caught and 1 equivalent; the two lint-flag rows stay listed as equivalent and are not counted. A moved pin caught; a crossing lengthened past its bound caught | 16a778a |
| Four-state run (`make fourstate`) | 69 of 69: no chip output and no handshake between units unknown in the 20 us after the resets, idle chip (met) | 801d653 |
| Netlist smoke test (`make netlist-smoke`) | `short` passes on the synthesized ECP5 netlist of `smem_chip` in the release run (met) | 801d653 |
| Bitstream of the full design | packed from the routed seed 1, 1,339,897 bytes (met) | 801d653 |
| Line coverage (`make coverage`, CI cases on `smem_chip`) | 98.2% of 3,113 RTL lines hit at least once; every unit at 96.2% or more (cache and arbiter lowest, the result reorder at 96.6% since a head takes its direct path only when the RAM is full), the calibration engine at 100% and the phase sequencer at 90.9%, so 90% is met per unit and overall; nothing excluded, and the FPGA top `smem_top_fpga` (pads, PLL and input delays) is not simulated | 801d653 |

## Known issues

Each of these is open, with its reason.

1. The bridge's pin budget passes (`make io-budget`), but its five device
   figures (tCO, tSU, tH, tSU_DEL, tH_DEL of an I/O register on a primary
   clock pin, speed grade 8) were taken from a public summary of the data
   sheet's External Switching Characteristics table, which could not be
   read itself, and must be checked against the data sheet. nextpnr does not
   time the input delay, so its 59 taps are taken to be the delay that the
   data sheet assumes for `SCLK_ZEROHOLD`. Every part and board figure of
   both budgets is assumed.
2. The upstream link reaches the PHY at 64 bits a core cycle, but results
   alone still leave the reorder unit at one 32-bit word a cycle (200 MB/s),
   and the downstream path is 32 bits (200 MB/s). Trace fills the rest of
   the upstream rate.
3. Writing an upstream word on every bridge cycle assumes that the bridge
   keeps `usb_txe_n` high for at least two edges once it is high, a part
   figure marked as assumed in `doc/bridge.rst`. `WRITE_EVERY_CYCLE = 0`
   falls back to every other cycle for a bridge without that rule.
4. The link model leaves out index frames, trace, the flag bits, the filter
   values, the sweep itself, a count wrapping at 16 and more than two
   resets, its wide size has one register frame, and it encodes a refused
   calibration request as 0 rather than 0xFFFFFFFF (`doc/link.rst`). The
   cache model has one lane per engine, two entries and a credit of 1 in
   its main size. It checks the wait of a forced miss only in its hold
   size, which starts from a forced miss, returns lines at once and has an
   urgent forced miss only. It leaves out beats and the CRC, the core reset
   and the invalidation walk (`doc/cache.rst`). Each size runs within five
   minutes, but `make model` as a whole takes about 16 minutes.
5. The reorder RAM holds 4,096 match words. The full-size run needs up to
   5,486 unfiltered with an unlimited RAM, so it fills in the longest
   stretches. The rates are then within half a percent of those with an
   unlimited RAM, but a longer tail in a real batch would fill it for
   longer (`doc/sizing.rst`, `runs/reorder_depth.md`). A copy into the RAM
   waits for room for the read's whole unfiltered match count, even under a
   filtering pair.
6. The PLL's dynamic phase port is driven as the Project Trellis PLL
   calculator and public ECP5 designs drive it, because the ECP5 and
   ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide could not be consulted:
   the PHASESEL codes, the PHASEDIR polarity, the step on the falling edge
   of PHASESTEP and its 5 ns high and setup times. Three figures were found
   nowhere and are chosen: the settling time after a step (50 clk_core
   cycles, 1 us), the shortest PLL reset pulse (1 us) and that the PLL's
   reset returns CLKOS2 and CLKOS3 to their static phase, on which the walk
   back after a lock loss rests (`doc/channel.rst`, Phase steps). The
   top-level bench's PLL model stands for the same assumptions, and it does
   not hold the lock low for the PLL reset pulse at power-on.
7. Head-step figures of the full-size run are lower bounds (time as the
   head over the step count). Only `head_read` measures a head read's steps
   from the trace. The cache's no-starvation assertion is bounded in open
   lookup slots, not in cycles. Its send-gap bound (3 cycles) is now also
   checked by the cache model's hold size.
8. Line coverage counts a line hit once. RTL assertions in the first 0.5 us
   after power-on are not counted, while the reset tree settles from random
   initial values. The four-state run covers the idle chip only. The
   calibration cases run on `smem_chip` only, because the stand-in has no
   calibration, and `cal_first_access` checks the first cycle after a reset
   that cut a sweep short through the chip's own assertion and the pins,
   not through a request seen waiting at the port.
9. Trace triggers compare trace word bits 35:4, so payload bits 3:0 cannot
   take part in a trigger (the specification's register map), and a gap
   marker goes before the source's next word rather than being the very
   next word written (`doc/trace.rst`).
10. Against the customer's estimates, the cache uses 6,711 logic cells
    out of context (estimate 3,500) and the link layer about 4,000 LUT4
    (3,000 for link, dispatch and loader), while the whole design uses
    46,187 logic cells on seed 1 of release 1.3 (estimate 45,500 LUTs) and
    139 EBRs (148). Nothing was padded or cut to match them.
11. A miss forced to a channel waits for the request that channel held and
    at most one more, which the cache model's hold size proves. An
    ordinary forced miss also waits its turn among the ordinary misses that
    the other channel takes, which no model covers.
12. No floorplan constraint is used (`doc/floorplan.rst`). clk_core is
    limited on seeds 1, 3 and 4 of release 1.3 by the choice of a channel
    for the cache's send candidate, from the calibration engine's state or
    channel A's `reinit` flag through the channel's request port (15.40 ns
    on seed 4, 11.58 ns of it routing), and on seed 2 by the cache's entry
    join. The slowest seed gives 64.96 MHz against 50, above the wanted 60,
    and the committed seed 67.65 MHz.
13. The read windows use the IDDRX1F's setup and hold from the Trellis
    database, which gives them against the rising edge only, so the
    falling-edge sample is assumed to need the same. Which edge's sample
    each IDDRX1F output carries is taken from Lattice's simulation model.
    At P = 11, the low end of the default sweep, the first write word's
    setup at the SDRAM has no margin left (0.00 ns on the budget's
    figures), so a board whose run reaches P 11 can choose a point 0.25 ns
    from that limit. Calibration replaces the fixed phase and read latency
    of release 1.1, but every board figure of the budget is still assumed.
14. The result filter's pending pair waits, during an index load, until the
    read queue holds no index words either, because the drain test uses the
    queue's empty flag. After the pair comes into force the credit returns
    with the next STATUS frame, which a change of credit alone holds off for
    up to 256 core cycles. The stand-in brings a pending pair into force
    once its reads have their records, perhaps earlier than the chip, which
    gives the same boundary and records. The top-level host treats a core
    reset while a filter write is unanswered as an error, so no case covers
    a filter write in a frame that crosses a core reset. The cap is checked
    against the model's self-test and a filtered brute-force search only,
    because bwa has no cap.
15. The reorder unit measures 1,504 LUT4 before the filter with today's
    Yosys. The same flow on a clean export of f3f6999 gives 1,504 too, so the
    1,371 LUT4 recorded for that commit came from older tools, which are not
    installed to repeat it. The filter's growth is measured with one tool
    version (`runs/calibration.md`).
16. The calibration change was budgeted at about 800 LUT4 and no EBR. It
    uses no EBR, but its parts come to about 990 LUT4 synthesized alone,
    and the whole design is 1,099 LUT4 above release 1.1 in release 1.3,
    with other fixes included (`runs/calibration.md`). Two attempts took 62
    and 48 LUT4 out of the engine, and making the walk to the choice part of
    the sweep put 10 back (591 LUT4, `runs/spec_faults.md`). Most of the
    rest is the compare of each returned beat with the per-pin masks, the
    expected word, the register read mux and the run search.
17. The phase sequencer's hold of one step lasts 57 core cycles after its
    grant, and the controller must end a hold within 256 clk_mem cycles of
    its start, so the settling time can grow only to about 90 core cycles
    without a change to the controller's refresh guard.
18. At the default sweep range every run that calibration finds is flagged
    as cut, in all 26 round trips of `cal_round_trips`, because a read
    delay's window (3.6 ns, about 14.4 steps) stays clear of both ends of
    the 16-step command range only for round trips in a band of about
    0.15 ns in every 4 ns. At that range the flag therefore says only that
    the chosen point is the middle of the part of the window inside the
    range; the run width tells how far it lies from each edge
    (`doc/bringup.rst`).
19. The host can tell a press of the reset button, or a power-on, from a
    core reset only by the register stream starting again from 1 with a
    reset count of 0. Neither the link nor the interface document states
    that rule, or that the reads without a record must be resubmitted after
    a press. The top-level host follows it and resubmits them as after a
    core reset. The bench's bridge model empties its buffers when its own
    reset is asserted, which is assumed of the bridge part.
20. The button presses of `reset_domains` and `reset_ports` land 80 to 160
    ns after an ACTIVE, found by waiting for a line (in `reset_domains`
    also one at which the bridge has moved words both ways in the last
    microsecond), so their moment is random only in part, and a line in
    flight is judged from the command times at the pins. After a press the
    index is loaded again before any read, so no channel request waits for
    ready, and the first access after the button is checked at the bridge
    only. The stand-in raises no `pll_reset` on the button and has no LED 7.
21. The `HELD_PEAK` figures that `reorder_hold` requires (472 and 384 match
    words) are lower bounds from the 2,048-word replay window, not exact
    counts, and the stand-in has no `HELD_PEAK`, so it checks fetches and
    records only. No case runs long alike reads without a hold, because the
    specification gives no figure for how many finished reads may then wait
    in their contexts.
22. In `cal_walk_abort` the setting before the sweep and the choice share d
    10, so that d is sent again after a cut on the final walk is checked in
    the calibration unit testbench only. The new cases cut channel A only,
    and no top-level cut is placed while lines are in flight at a point.
23. The stand-in counts a frame with a bad payload CRC in `BAD_FRAMES` only,
    where the chip also counts it in `LINK_FRAMES`, whose header was good.
    `bad_frames_count` reads `BAD_FRAMES` alone.
