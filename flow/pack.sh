#!/usr/bin/env bash
# Pack for the LFE5U-85F in CABGA554
set -euo pipefail

BUILD=${BUILD:-build/flow}
TOP=${TOP:-smem_top_fpga}
LPF=${LPF:-constraints/smem.lpf}

# Check that every port has its pin and I/O standard
echo "pack: pins of $TOP against $LPF"
python3 flow/pinplan.py check --netlist "$BUILD/$TOP.json" --top "$TOP" --lpf "$LPF"

# Pack and keep the utilization report
echo "pack: nextpnr-ecp5 --pack-only"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$BUILD/$TOP.json" --lpf "$LPF" \
  --pack-only --report "$BUILD/pack_report.json" --log "$BUILD/pack.log" --quiet

grep -A40 "Device utilisation" "$BUILD/pack.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|TRELLIS_IO|EHXPLLL|IOLOGIC" || {
  echo "pack: no utilisation in $BUILD/pack.log"
  exit 1
}
echo "pack: passed"
