#!/usr/bin/env bash
# Common block testbenches
set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/unit/common}
mkdir -p "$BUILD"
status=0

# Run one testbench with one target's wrappers and check its summary line
run() {
  local name=$1 target=$2
  shift 2
  local log=$BUILD/${name}_$target.log
  echo "common: $name with $target wrappers"
  iverilog -g2012 -Wall -Wno-timescale -o "$BUILD/${name}_$target.vvp" -s "$name" \
    rtl/wrap/$target/smem_sync_bit.sv rtl/wrap/$target/smem_reset_sync.sv \
    rtl/wrap/$target/smem_ram_dual_clock.sv "$@" "tb/common/$name.sv"
  vvp -n "$BUILD/${name}_$target.vvp" | tee "$log"
  if ! grep -qE "^[0-9]+ passed, 0 failed$" "$log"; then
    echo "common: $name with $target wrappers FAILED"
    status=1
  fi
}

for target in fpga asic; do
  run tb_smem_fifo_async "$target" rtl/common/smem_fifo_async.sv
  run tb_smem_reset_seq "$target" rtl/chip/smem_clock_monitor.sv rtl/chip/smem_reset_seq.sv
done

exit $status
