#!/usr/bin/env bash
# Trace capture out-of-context timing
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/trace}/ooc
package=${PACKAGE:-$root/rtl/core/smem_pkg.sv}
seed=${SEED:-1}
mkdir -p "$build"

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool >/dev/null || { echo "ooc.sh: $tool not found" >&2; exit 1; }
done

echo "trace ooc: synthesizing smem_trace"
yosys -q -l "$build/yosys.log" -p "
  read_slang -DSYNTHESIS --top smem_trace \
    $package \
    $root/rtl/trace/smem_trace_pkg.sv \
    $root/rtl/wrap/fpga/smem_ram_sdp.sv \
    $root/rtl/trace/smem_trace.sv
  synth_ecp5 -nowidelut -top smem_trace -json $build/smem_trace.json
  tee -q -o $build/yosys_stat.txt stat
"

echo "trace ooc: placing and routing at 67 MHz, seed $seed"
# Keep going when timing fails so that the figures are still printed
rm -f "$build/report.json"
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 67 \
  --threads 1 --seed "$seed" --json "$build/smem_trace.json" \
  --report "$build/report.json" --log "$build/nextpnr.log" --quiet || status=$?
if [ ! -s "$build/report.json" ]; then
  tail -20 "$build/nextpnr.log" >&2
  echo "ooc.sh: nextpnr-ecp5 wrote no report" >&2
  exit 1
fi

echo "trace ooc: results"
grep -A12 "Critical path report for clock" "$build/nextpnr.log" | cut -c1-120 | head -14 || true
grep -E "^ +[0-9]+ +(LUT4|CCU2C|DP16KD|TRELLIS_FF|TRELLIS_DPR16X4)$" "$build/yosys_stat.txt" | sed "s/^ */  yosys /"
python3 - "$build/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
use = report["utilization"]
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
    print(f"  {cell:14s} {use[cell]['used']:6d} of {use[cell]['available']}")
if not report["fmax"]:
    print("  no clock in the timing report")
    sys.exit(1)
failed = False
for clock, figures in report["fmax"].items():
    achieved = figures["achieved"]
    verdict = "met" if achieved >= 67.0 else "MISSED"
    print(f"  {clock}: {achieved:.1f} MHz against 67 MHz, {verdict}")
    failed |= achieved < 67.0
sys.exit(1 if failed else 0)
PY
if [ "$status" -ne 0 ]; then
  echo "ooc.sh: nextpnr-ecp5 failed with status $status" >&2
  exit 1
fi
