#!/usr/bin/env bash
# Cache unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/cache}
seed=${SEED:-1}
mkdir -p "$build"

command -v verilator >/dev/null || { echo "cache tb: verilator not found" >&2; exit 1; }

rtl=("$root/rtl/core/smem_pkg.sv" "$root/rtl/wrap/fpga/smem_ram_sdp.sv"
     "$root/rtl/core/cache/smem_cache_queue.sv" "$root/rtl/core/cache/smem_cache_fill.sv"
     "$root/rtl/core/cache/smem_cache.sv")
for source in "${rtl[@]}" "$root/tb/cache/cache_tb.sv"; do
  [ -f "$source" ] || { echo "cache tb: missing $source" >&2; exit 1; }
done

echo "cache tb: linting smem_cache"
verilator --lint-only -Wall "$root/flow/lint.vlt" --top-module smem_cache "${rtl[@]}" \
  > "$build/lint.log" 2>&1 || { cat "$build/lint.log" >&2; exit 1; }

echo "cache tb: building in $build"
verilator --binary --timing --timescale 1ns/1ps -j 3 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --assert --x-assign unique --x-initial unique --top-module cache_tb --Mdir "$build/obj" -o cache_tb \
  "${rtl[@]}" "$root/tb/cache/cache_tb.sv" > "$build/verilator.log" 2>&1 \
  || { tail -40 "$build/verilator.log" >&2; exit 1; }

echo "cache tb: running, seed $seed"
status=0
timeout 900 "$build/obj/cache_tb" +seed="$seed" +verilator+rand+reset+2 | tee "$build/cache_tb.log" || status=$?
grep -q "^[0-9]* passed, 0 failed$" "$build/cache_tb.log" || status=1
exit $status
