# Third place and route: every clock met on four seeds

The whole design of commit d454876 was synthesized once and placed and
routed on seeds 1 to 4 side by side with `make pnr-seeds`
(`synth_ecp5 -nowidelut`, `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--placer static`, the committed LPF with real pins, PLL and I/O cells, no
allow-fail or allow-unconstrained option). Synthesis took about 8 minutes
and each seed about 30 minutes with the four running at once.

| Item | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core Fmax (MHz) | 50 | 53.84 | 53.93 | 53.76 | 52.64 |
| clk_mem Fmax (MHz) | 125 | 147.99 | 155.79 | 159.90 | 157.83 |
| usb_clk_in Fmax (MHz) | 100 | 126.14 | 122.79 | 120.99 | 127.31 |
| osc_in Fmax (MHz) | 25 | 192.75 | 217.53 | 181.03 | 193.01 |
| clk_core hold slack (ns) | > 0 | 0.327 | 0.407 | 0.407 | 0.407 |
| clk_mem hold slack (ns) | > 0 | 0.407 | 0.407 | 0.407 | 0.407 |
| usb_clk_in hold slack (ns) | > 0 | 0.407 | 0.407 | 0.407 | 0.407 |
| osc_in hold slack (ns) | > 0 | 0.410 | 0.477 | 0.410 | 0.413 |
| nextpnr hold violations | 0 | 0 | 0 | 0 | 0 |
| Clock crossings | every pair bounded | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 |

The hold slacks are worked out by `flow/timing.py` from the routed report,
because nextpnr prints hold only when it is violated. They assume zero clock
skew, since the report's arrivals carry no clock-network delay.
`clk_mem_capture` has no register-to-register path of its own.

Utilization (seed 1): 44,250 of 83,640 logic cells (52%), 23,589
flip-flops, 879 LUT-RAM cells, 139 of 208 EBRs (66%), 167 I/O, 114 IOLOGIC
and 41 SIOLOGIC cells.

## What changed since the second run

| Clock, seed 1 | Second run (2ff3b4c) | This run (d454876) |
|---|---|---|
| clk_core | 47.41 MHz, fail | 53.84 MHz |
| usb_clk_in | 93.47 MHz, fail | 126.14 MHz |
| clk_mem | 160.98 MHz | 147.99 MHz |

The second run's clk_core path ran from a channel's write-beat counter
through the channel's unregistered request ready into the cache's channel
choice. The channel now takes requests through a two-entry skid buffer, so
its ready is a flop. The clk_usb path ran from the usb reset synchronizer
through the strobe logic to `usb_oe_n`. Each strobe pin register now loads
a flop or one LUT of flops behind a registered strobe enable.

## Limiting path

clk_core is now limited in the cache's send stage (seed 1, 18.57 ns, 19
LUTs, 15.2 ns of it routing):

```
clk-to-q  0.40  0.40 Source u_chip.u_core.u_loader.owner_TRELLIS_FF_Q.Q
routing   0.90  1.29 Net u_chip.channel_req_write[0]
 ... u_cache.credit_ok ... entry_urgent[20] ... entry_urgent[0] ... entry_channel[31] ...
routing   0.59 18.57 Net u_chip.u_core.u_cache.g_credit[1].sent_LUT4_D_Z
setup     0.00 18.57 Sink u_chip.u_core.u_cache.channel_req_line_TRELLIS_FF_Q_9.CE
```

The loader's ownership of the channel request port gates each channel's
credit, which gates every entry's eligibility, the urgent and in-turn
picks and the channel choice, into the enable of the channel request
register. The margin is 7% on seed 1 and 5% on seed 4. Registering the
channel's eligibility one cycle ahead, as the credit flag already is,
would take the loader and the credit off this path.

## Not checked

No placement picture was drawn for this run. The
external interface budgets were not recomputed from this routing. The
bitstream was not packed from these runs.
