#!/usr/bin/env bash
# Engine out-of-context timing
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/engine}/ooc
mkdir -p "$build"

echo "engine ooc: synthesizing with yosys"
yosys -q -l "$build/yosys.log" -p "
  read_slang -D SYNTHESIS --top smem_engine \
    $root/rtl/core/smem_pkg.sv \
    $root/rtl/wrap/fpga/smem_ram_sdp.sv \
    $root/rtl/core/engine/smem_engine_rank.sv \
    $root/rtl/core/engine/smem_engine.sv
  synth_ecp5 -nowidelut -top smem_engine -json $build/smem_engine.json
  tee -o $build/yosys_stat.txt stat
"

echo "engine ooc: placing and routing at 67 MHz with nextpnr-ecp5"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 67 \
  --threads 1 --seed 1 --json "$build/smem_engine.json" \
  --report "$build/report.json" --log "$build/nextpnr.log" --quiet

echo "engine ooc: results"
python3 - "$build/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
use = report["utilization"]
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
    print(f"  {cell:14s} {use[cell]['used']:6d} of {use[cell]['available']}")
for clock, figures in report["fmax"].items():
    print(f"  {clock}: {figures['achieved']:.1f} MHz achieved, {figures['constraint']:.1f} MHz asked")
PY
grep -A40 "Critical path report for clock" "$build/nextpnr.log" | head -60
