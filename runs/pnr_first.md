# First place and route of the whole design

The complete design (`smem_top_fpga` from `rtl/files.f`, every unit at full
size, real pins from `constraints/smem.lpf`, the PLL and the I/O cells) was
synthesized with `make synth` and placed and routed with `make pnr SEED=1`
and `make pnr SEED=2` (nextpnr-ecp5 0.11.1, `--placer static`, one thread).
The netlist is that of commit a9202d5 with the bridge I/O-cell change of
cdcddd0, but with the cache's line CRC seeded by the load number instead of
its inverse, which changes no logic depth. Both runs fail timing, as
expected of a first run. The design fits with room to spare.

## Utilization

From nextpnr's packer on the same netlist:

| Resource | Used | Device | Share |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 41,367 | 83,640 | 49% |
| Flip-flops | 22,612 | 83,640 | 27% |
| Distributed RAM write ports | 777 | 10,455 | 7% |
| EBR (DP16KD) | 120 | 208 | 57% |
| PIO | 167 | 365 | 45% |
| IOLOGIC, SIOLOGIC | 114, 41 | 224, 141 | |
| PLL | 1 | 4 | |

Yosys reported 28,999 LUT4 and 2,961 carry cells (`synth_ecp5 -nowidelut`),
about 34,900 LUT4 with the carries counted as two, against the customer's
estimate of 45,500. The EBR count, 120 against 148, follows from the units'
own counts (each engine 18 rather than 24, for example) and was neither
padded nor cut.

## Timing

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_core | 50 MHz | 40.15 MHz, fail | 40.22 MHz, fail |
| clk_mem | 125 MHz | 162.52 MHz | 163.00 MHz |
| clk_usb | 100 MHz | 79.72 MHz, fail | 78.87 MHz, fail |
| clk_osc | 25 MHz | 179.73 MHz | 181.49 MHz |

nextpnr printed no hold violation on either seed. The crossing check did not
run, because `flow/pnr.sh` stops at the first nextpnr error.

## Causes

clk_core. Both seeds have the same 24.9 ns path (8.6 ns logic, 16.3 ns
routing), 51 cells long. It starts at the unregistered output of channel A's
response FIFO RAM (4.26 ns clock to output), and ends at the line-check CRC
register of the cache's fill path, which folds a whole 64-bit beat into the
CRC in one cycle:

```
clk-to-q  4.26  4.26 Source u_chip.u_channel_a.u_response_fifo.u_ram.memory.0.1.DOB8
...
setup     0.00 24.91 Source u_chip.u_core.u_cache.g_fill[0].u_fill.crc_TRELLIS_FF_Q_28.DI
8.58 ns logic, 16.32 ns routing
```

The CRC is written as the bit-serial definition, and ABC maps the unrolled
loop to a chain about 40 LUTs deep instead of balanced XOR trees. The fix is
to register the beat first and to split the update into its data term and
its state term, each written as an explicit XOR matrix, in two pipeline
stages. The line check then ends two cycles later, which the fill path can
absorb, because a line takes eight beats.

clk_usb. The worst path runs from the `usb_txe_n` input register in its I/O
cell at column 11, through five LUTs of the PHY's strobe logic at column 93,
back to the `usb_oe_n` output register at column 13 (12.5 ns, of which 10.3 ns
is routing). The PHY was placed far from its strobe pins, because the data
pins spread over the whole top edge and pull it toward the middle. The
PHY alone with the same pins, in `tb/link/iocells.sh`, met 112 to 117 MHz on
four seeds. The strobe and flag pins now take bank 0's pins next to bank 1
(columns 54 to 58 instead of 11 to 15), between the data pins and the rest
of the design.

clk_mem met on both seeds. Its worst path (6.1 ns) is the Gray-to-binary
conversion of a response FIFO pointer.

## Not yet run

The other two seeds, the crossing report of a routed design that meets
timing, and the bitstream of the full design.

## Placement picture

The picture of this run's placement was replaced by later ones. The
committed picture is now that of the release run (`runs/release/placement.png`,
`runs/release-1.0.md`), coloured by unit.
