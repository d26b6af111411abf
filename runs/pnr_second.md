# Second place and route of the whole design

The second run took the netlist of commit 2ff3b4c, which pipelines the
cache's line check (each beat registered, then folded into the CRC through
fixed XOR matrices) and has the bridge strobe and flag pins in bank 0's
columns 54 to 58 next to the data pins (commit 90e039d). It ran `make synth`
and then `make pnr SEED=1`, `SEED=2` and `SEED=4` side by side. Seed 3 did
not run, because its make started a second synthesis that raced with the
others for the stage stamp, so only three seeds are reported.

| Clock | Target | First run, seed 1 | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 MHz | 40.15 | 47.41, fail | 47.23, fail | 49.00, fail |
| clk_mem | 125 MHz | 162.52 | 160.98 | 152.51 | 158.55 |
| clk_usb | 100 MHz | 79.72 | 93.47, fail | 91.29, fail | 90.03, fail |
| clk_osc | 25 MHz | 179.73 | 220.80 | 237.25 | 241.37 |

The line-check path is gone from the top of the report, and the bridge's
worst path is 1.8 ns shorter. Both clocks still miss.

clk_core. The worst path on seeds 1 and 4 (21.1 and 20.4 ns, of which 16.9
and 16.4 ns are routing, 45 and 43 cells) starts at the write-beat counter
of channel A's speed bridge (`beats_left`), goes through the channel's
request ready and the cache's channel choice, and ends at the cache's
channel request registers. The path crosses from one unit into another
through a ready signal that is not registered. The fix is a registered
request port on the channel (a two-entry skid buffer), so that the cache's
send rule sees only registered inputs.

clk_usb. The worst path (10.7 and 11.1 ns, 8.2 and 8.6 ns of routing) starts
at the usb-domain reset synchronizer and ends at the `usb_oe_n` output
register in its I/O cell. The reset enters the strobe decision as a
synchronous term, so it travels from the synchronizer through the PHY's
logic to the pins. The fix is to register the strobe enable that the reset
drives next to the pins.

clk_mem met on every seed. nextpnr printed no hold violation. The crossing
check did not run, because `flow/pnr.sh` stops at the first nextpnr error.
