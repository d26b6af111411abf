# Out-of-context timing of each unit

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static`, seed 1, through `make ooc UNIT=name
CLOCKS=...`, a third faster than its clock: 67 MHz for core units, 167 MHz
for clk_mem and 133 MHz for clk_usb. Every unit but the cache ran on the
tree of commit 159faa4. The cache ran on commit 2ff3b4c, after its line
check was pipelined.

| Unit | Clock | Target | Achieved | LUT4 | Carry cells | FFs | EBRs |
|---|---|---|---|---|---|---|---|
| `smem_engine` (one of four) | clk | 67 | 106.95 | 4,036 | 483 | 3,574 | 18 |
| `smem_link` | clk | 67 | 87.70 | 1,550 | 280 | 1,042 | 4 |
| `smem_trace` | clk | 67 | 87.14 | 1,801 | 160 | 1,887 | 16 |
| `smem_reorder` | clk | 67 | 109.35 | 1,251 | 69 | 554 | 8 |
| `smem_dispatch` | clk | 67 | 92.31 | 317 | 27 | 116 | 0 |
| `smem_read_queue` | clk | 67 | 159.87 | 24 | 30 | 34 | 2 |
| `smem_loader` | clk | 67 | 277.16 | 69 | 0 | 30 | 0 |
| `smem_regs` | clk | 67 | 189.61 | 1,070 | 289 | 1,066 | 0 |
| `smem_channel` (one of two) | clk_mem, clk_core | 167, 67 | 197.01, 175.50 | 717 | 114 | 972 | 2 |
| `smem_bridge_phy` | clk_usb, clk_core | 133, 67 | 192.57, 222.57 | 225 | 67 | 447 | 2 |
| `smem_cache` | clk | 67 | 56.70, fail | 6,700 | 43 | 5,902 | 15 |

Every unit but the cache meets its out-of-context target. The cache's worst
path (17.6 ns, 4.2 ns of logic and 13.5 ns of routing) runs from
the fill serve registers through the ownership test of the miss-table entry
that the fill names, the fill outcome and the update of every entry's state.
The fix is to register the ownership test and the outcome ahead of the entry
update. The row spans fifteen EBRs rather than sixteen, because the row's
top 54 bits are always zero and Yosys removes the RAM that would hold them. These runs do not time the
paths between units, and the first place and route of the whole design
(`runs/pnr_first.md`) missed clk_core on exactly such a path: the channel's
response FIFO RAM feeding the cache's line check. LUT4 counts are Yosys's,
without carry cells and distributed RAM.

## After the read-priority and I/O changes

The units that changed were timed again the same way on the working tree
of 2026-12-20 and 2026-12-21, as it went into the commits named below.

| Unit | Clock | Target | Before | After | LUT4 or logic cells after | Commit |
|---|---|---|---|---|---|---|
| `smem_engine` | clk | 67 | 111.00 | 106.44 | 4,171 LUT4 | f3f6999 |
| `smem_reorder` | clk | 67 | 109.35 | 93.36 | 1,371 LUT4 | f3f6999 |
| `smem_dispatch` | clk | 67 | 92.31 | 93.35 | 312 LUT4 | f3f6999 |
| `smem_cache` | clk | 67 | 87.40 | 83.10 | 6,599 logic cells | 125e5d3 |
| `smem_channel` | clk_mem, clk_core | 167, 67 | 197.01, 175.50 | 194.17, 196.23 | 724 LUT4 | 5df4d5c |
| `smem_bridge_phy` | clk_usb, clk_core | 133, 67 | 192.57, 222.57 | 181.69, 229.10 | 274 LUT4 | 5df4d5c |
| `smem_link` | clk | 67 | 87.70 | 84.53 | 3,992 LUT4 | 5df4d5c |

The cache's "before" is the committed revision of 54b9b10. With the read
priority and a send that picked in turn in the same cycle it fell to 54.27
MHz (commit d454876, path from the request register through every entry's
eligibility and the in-turn pick into the entry updates). The send now
picks its candidate from flops a cycle ahead, and its worst path (12.03 ns)
runs from the credit flag through the in-turn pick into the candidate
register. The link layer grew from 1,550 to 3,992 LUT4 with its 64-bit
upstream path. `smem_read_queue`, `smem_loader`, `smem_regs` and
`smem_trace` were not timed again; the last two changed (a counter, and the
trace's Icarus rewrite and capture fixes).
