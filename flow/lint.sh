#!/usr/bin/env bash
# Lint
set -euo pipefail

BUILD=${BUILD:-build/flow}
FILES=${FILES:-rtl/files.f}
mkdir -p "$BUILD/lint"

# Check every listed file exists before the tools run
while read -r file; do
  [ -z "$file" ] || [ -f "$file" ] || { echo "lint: missing $file listed in $FILES"; exit 1; }
done < "$FILES"

# Lint the list with the FPGA wrappers
echo "lint: verilator -Wall, FPGA wrappers"
verilator --lint-only -Wall flow/lint.vlt flow/ecp5_cells.v -f "$FILES" \
  2>&1 | tee "$BUILD/lint/verilator_fpga.log"

# Lint it again with the ASIC wrappers, leaving out the FPGA top
echo "lint: verilator -Wall, ASIC wrappers"
grep -v -e '^rtl/wrap/fpga/' -e '^rtl/top/' "$FILES" > "$BUILD/lint/files_asic_units.f"
verilator --lint-only -Wall flow/lint.vlt -f rtl/files_asic.f -f "$BUILD/lint/files_asic_units.f" \
  2>&1 | tee "$BUILD/lint/verilator_asic.log"

# Elaborate the list with read_slang
echo "lint: yosys read_slang"
yosys -q -l "$BUILD/lint/slang.log" -p "read_slang flow/ecp5_cells.v -f $FILES"

# Check that the FPGA RAM wrappers map to EBR or LUT RAM as intended
echo "lint: RAM wrapper mapping"
ram_map() {
  local module=$1 width=$2 depth=$3 ebrs=$4 lutrams=$5
  yosys -q -l "$BUILD/lint/ram_${module}_${width}x${depth}.log" -p "
    read_slang ${WRAP:-rtl/wrap/fpga}/$module.sv --top $module -G WIDTH=$width -G DEPTH=$depth
    synth_ecp5 -nowidelut -top $module
    select -assert-count $ebrs t:DP16KD
    select -assert-count $lutrams t:TRELLIS_DPR16X4
    select -assert-max 4 t:LUT4
  " > /dev/null || { echo "lint: $module ${depth}x$width does not map to $ebrs EBR and $lutrams LUT RAM"; exit 1; }
  echo "lint: $module ${depth}x$width maps to $ebrs EBR and $lutrams LUT RAM"
}
ram_map smem_ram_sdp        36 512  1 0
ram_map smem_ram_sdp        18 1024 1 0
ram_map smem_ram_tdp        18 1024 1 0
ram_map smem_ram_dual_clock 72 512  2 0
ram_map smem_ram_sdp        8  16   0 2

echo "lint: passed"
