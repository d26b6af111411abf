#!/usr/bin/env bash
# Place and route for the LFE5U-85F in CABGA554
set -euo pipefail

BUILD=${BUILD:-build/flow}
TOP=${TOP:-smem_top_fpga}
LPF=${LPF:-constraints/smem.lpf}
SEED=${SEED:-1}
RUN=$BUILD/seed$SEED
mkdir -p "$RUN"

# Check the pins again, as pnr can run without pack
python3 flow/pinplan.py check --netlist "$BUILD/$TOP.json" --top "$TOP" --lpf "$LPF"

# Place and route. Clock targets come from the LPF FREQUENCY constraints,
# and nextpnr derives the PLL outputs from the oscillator's.
echo "pnr: nextpnr-ecp5 seed $SEED"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$BUILD/$TOP.json" --lpf "$LPF" \
  --placer static --seed "$SEED" --threads 1 \
  --report "$RUN/report.json" --detailed-timing-report \
  --textcfg "$RUN/$TOP.config" --log "$RUN/pnr.log" --quiet \
  || { grep -E "ERROR|FAIL" "$RUN/pnr.log" | tail -20; echo "pnr: failed, see $RUN/pnr.log"; exit 1; }

# Summarize the timing report
echo "pnr: timing"
python3 - "$RUN/report.json" <<'PY' | tee "$RUN/timing.txt"
import json, sys
for clock, entry in json.load(open(sys.argv[1]))["fmax"].items():
    print(f"{clock:<32} {entry['achieved']:8.2f} MHz, target {entry['constraint']:.2f} MHz")
PY

# Check the clock crossings in the routed delays
echo "pnr: clock crossings"
python3 flow/crossings.py "$RUN/report.json" "$BUILD/$TOP.json" | tee "$RUN/crossings.txt"
echo "pnr: passed, seed $SEED"
