#!/usr/bin/env bash
# Cache out-of-context timing
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/cache}/ooc
seed=${SEED:-1}
mkdir -p "$build"

for tool in yosys nextpnr-ecp5 python3; do
  command -v "$tool" >/dev/null || { echo "cache ooc: $tool not found" >&2; exit 1; }
done

echo "cache ooc: synthesizing with yosys"
yosys -q -l "$build/yosys.log" -p "
  read_slang -D SYNTHESIS --top smem_cache \
    $root/rtl/core/smem_pkg.sv \
    $root/rtl/wrap/fpga/smem_ram_sdp.sv \
    $root/rtl/core/cache/smem_cache_queue.sv \
    $root/rtl/core/cache/smem_cache_fill.sv \
    $root/rtl/core/cache/smem_cache.sv
  synth_ecp5 -nowidelut -top smem_cache -json $build/smem_cache.json
  tee -o $build/yosys_stat.txt stat
"

echo "cache ooc: placing and routing at 67 MHz with nextpnr-ecp5, seed $seed"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 67 \
  --threads 1 --seed "$seed" --json "$build/smem_cache.json" \
  --report "$build/report.json" --log "$build/nextpnr.log" --quiet

echo "cache ooc: results"
python3 - "$build/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
use = report["utilization"]
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
    print(f"  {cell:14s} {use[cell]['used']:6d} of {use[cell]['available']}")
worst = 0.0
for clock, figures in report["fmax"].items():
    print(f"  {clock}: {figures['achieved']:.1f} MHz achieved, {figures['constraint']:.1f} MHz asked")
    if figures["achieved"] < figures["constraint"]:
        worst = 1.0
sys.exit(1 if worst else 0)
PY
grep -A30 "Critical path report for clock" "$build/nextpnr.log" | head -40
