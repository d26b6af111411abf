# Fourth place and route: the cache's send stage pipelined

The whole design of commit 125e5d3, in which the cache picks the miss to
send a cycle ahead of its send, was synthesized once and placed and routed
on seeds 1 to 4 side by side with `make pnr-seeds`, with the same settings
as the third run (`runs/pnr_third.md`): real pins, PLL and I/O cells, the
committed LPF, `--placer static`, no allow-fail or allow-unconstrained
option. The bitstream of seed 1 was then packed with `make bit SEED=1`
(1,314,369 bytes, not committed).

| Item | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core Fmax (MHz) | 50 | 71.52 | 74.48 | 72.84 | 72.96 |
| clk_mem Fmax (MHz) | 125 | 161.37 | 148.37 | 168.24 | 163.08 |
| usb_clk_in Fmax (MHz) | 100 | 114.90 | 116.33 | 126.90 | 124.77 |
| osc_in Fmax (MHz) | 25 | 189.00 | 199.04 | 180.51 | 184.88 |
| clk_core hold slack (ns) | > 0 | 0.407 | 0.407 | 0.407 | 0.407 |
| clk_mem hold slack (ns) | > 0 | 0.407 | 0.407 | 0.407 | 0.407 |
| usb_clk_in hold slack (ns) | > 0 | 0.407 | 0.407 | 0.407 | 0.407 |
| osc_in hold slack (ns) | > 0 | 0.408 | 0.410 | 0.413 | 0.515 |
| nextpnr hold violations | 0 | 0 | 0 | 0 | 0 |
| Clock crossings | every pair bounded | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 |

Utilization (seed 1): 44,496 of 83,640 logic cells (53%), 23,630
flip-flops, 879 LUT-RAM cells, 139 of 208 EBRs (66%), 167 I/O.

| clk_core, MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Third run (d454876) | 53.84 | 53.93 | 53.76 | 52.64 |
| This run (125e5d3) | 71.52 | 74.48 | 72.84 | 72.96 |

## Limiting paths

On seeds 2 to 4 clk_core is limited by the cache's selection stage, from a
channel's ready flop through the eligibility of every entry and the in-turn
pick into the candidate register (13.4 to 13.7 ns, 19 LUT levels, most of
it routing):

```
clk-to-q  0.40  0.40 Source u_chip.u_channel_a.ready_TRELLIS_FF_Q.Q
routing   1.67  2.07 Net u_chip.channel_ready[0] (47,75) -> (85,75)
...
setup     0.00 13.43 Source u_chip.u_core.u_cache.candidate_channel_TRELLIS_FF_Q.DI
```

On seed 1 the path runs from the read queue's RAM output through the read
kind to the queue's read pointer (13.98 ns), with 4.26 ns of RAM
clock-to-output and 2.13 ns of routing across the die (column 84 to 37).
clk_usb is limited by the usb reset synchronizer feeding the PHY's FIFO
level check (8.70 ns on seed 1).

The largest crossing path on seed 1 is 5.00 ns from clk_core to
usb_clk_in, against its bound of 10 ns.

## Not checked

No floorplan was used. The external interface budgets were not recomputed
from this routing.

## Placement picture

The picture of this run, drawn from a placement-only run and not coloured
by unit, was replaced by the release run's picture
(`runs/release/placement.png`), which is coloured by unit and drawn from the
routed design of the same seed.
