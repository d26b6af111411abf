#!/usr/bin/env bash
# Engine unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/engine}
engine=${ENGINE:-2}

echo "engine tb: building the model library in $build/model"
make -s -C "$root/model" BUILD="$build/model" "$build/model/libsmem_model.a"

echo "engine tb: verilating engine $engine"
verilator --cc --exe --build -j 3 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
  --x-assign unique --x-initial unique \
  --top-module smem_engine -GENGINE="$engine" --Mdir "$build/tb" -o engine_tb \
  -CFLAGS "-O2 -std=c++17 -DENGINE=$engine -I$root/model" \
  -LDFLAGS "$build/model/libsmem_model.a -ldivsufsort" \
  "$root/rtl/core/smem_pkg.sv" \
  "$root/rtl/wrap/fpga/smem_ram_sdp.sv" \
  "$root/rtl/core/engine/smem_engine_rank.sv" \
  "$root/rtl/core/engine/smem_engine.sv" \
  "$root/tb/engine/engine_tb.cpp" > "$build/verilator.log"

echo "engine tb: running"
timeout 100 "$build/tb/engine_tb" +verilator+rand+reset+2 "$@"
