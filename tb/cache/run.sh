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

# Read priority testbench, with one, two and four urgent reads
sources=()
for file in "${rtl[@]}"; do [[ $file == */smem_pkg.sv ]] || sources+=("$file"); done
for window in 1 2 4; do
  mkdir -p "$build/priority_$window"
  sed "s/URGENT_READS *= *[0-9]*;/URGENT_READS = $window;/" "$root/rtl/core/smem_pkg.sv" \
    > "$build/priority_$window/smem_pkg.sv"
  if ! grep -q "URGENT_READS = $window;" "$build/priority_$window/smem_pkg.sv"; then
    echo "cache tb: URGENT_READS not found in smem_pkg.sv" >&2
    status=1
    continue
  fi
  echo "cache tb: building the priority testbench, $window urgent reads"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 3 -O2 -Wno-fatal -Wno-lint -Wno-style \
       --assert --x-assign unique --x-initial unique --top-module priority_tb \
       --Mdir "$build/priority_$window/obj" -o priority_tb "$build/priority_$window/smem_pkg.sv" \
       "${sources[@]}" "$root/tb/cache/priority_tb.sv" > "$build/priority_$window.log" 2>&1; then
    echo "cache tb: the priority testbench does not build, see $build/priority_$window.log" >&2
    tail -20 "$build/priority_$window.log" >&2
    status=1
    continue
  fi
  echo "cache tb: running the priority testbench, seed $seed"
  timeout 900 "$build/priority_$window/obj/priority_tb" +seed="$seed" +verilator+rand+reset+2 \
    | tee "$build/priority_tb_$window.log" || status=1
  grep -q "^[0-9]* passed, 0 failed$" "$build/priority_tb_$window.log" || status=1
done
exit $status
