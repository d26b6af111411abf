#!/usr/bin/env bash
# Host unit out-of-context timing
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/host}/ooc
package=${PACKAGE:-$root/rtl/core/smem_pkg.sv}
units=${*:-smem_read_queue smem_dispatch smem_loader smem_reorder smem_regs smem_regs_port}
mkdir -p "$build"

status=0
for unit in $units; do
  run="$build/$unit"
  mkdir -p "$run"

  echo "host ooc: synthesizing $unit with yosys"
  if ! yosys -q -l "$run/yosys.log" -p "
    read_slang -D SYNTHESIS --top $unit \
      $package \
      $root/rtl/host/smem_host_pkg.sv \
      $root/rtl/wrap/fpga/smem_ram_sdp.sv \
      $root/rtl/wrap/fpga/smem_ram_tdp.sv \
      $root/rtl/host/$unit.sv
    synth_ecp5 -nowidelut -top $unit -json $run/$unit.json
    tee -o $run/yosys_stat.txt stat
  " > /dev/null; then
    echo "host ooc: $unit does not synthesize, see $run/yosys.log"
    status=1
    continue
  fi

  echo "host ooc: placing and routing $unit at 67 MHz with nextpnr-ecp5"
  if ! nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 67 \
       --threads 1 --seed 1 --json "$run/$unit.json" \
       --report "$run/report.json" --log "$run/nextpnr.log" --quiet; then
    echo "host ooc: $unit does not place and route, see $run/nextpnr.log"
    status=1
    continue
  fi

  # Report the cells and the clock, and fail below the target
  if ! python3 - "$run/report.json" "$unit" <<'PY' | tee "$run/summary.txt"; then status=1; fi
import json, sys
report = json.load(open(sys.argv[1]))
unit = sys.argv[2]
use = report["utilization"]
cells = {cell: use.get(cell, {"used": 0})["used"]
         for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")}
print(f"host ooc: {unit}: {cells['TRELLIS_COMB']} LUTs, {cells['TRELLIS_FF']} flops, "
      f"{cells['TRELLIS_RAMW']} LUT RAM write slices, {cells['DP16KD']} EBRs")
if not report["fmax"]:
    sys.exit(f"host ooc: {unit}: no clock in the timing report")
worst = True
for clock, figures in report["fmax"].items():
    print(f"host ooc: {unit}: {clock} {figures['achieved']:.1f} MHz achieved, "
          f"{figures['constraint']:.1f} MHz asked")
    worst = worst and figures["achieved"] >= figures["constraint"]
if not worst:
    sys.exit(f"host ooc: {unit} misses its clock")
PY
done

exit $status
