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
lints the RTL, runs the short top-level testbench, synthesizes and packs the
whole design, and runs the planted-fault check. Everything is written under
`build/`.

Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi models of the link protocol and the cache pipeline (rumur) |
| `make full-case` | the model on the full-size case, checked against bwa |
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

STATUS_TABLE

## Known issues

KNOWN_ISSUES
