#!/usr/bin/env bash
# Synthesis for the LFE5U-85F
set -euo pipefail

BUILD=${BUILD:-build/flow}
FILES=${FILES:-rtl/files.f}
TOP=${TOP:-smem_top_fpga}
mkdir -p "$BUILD"

# Check every listed file exists
while read -r file; do
  [ -z "$file" ] || [ -f "$file" ] || { echo "synth: missing $file listed in $FILES"; exit 1; }
done < "$FILES"

# Synthesize with ECP5 primitives as black boxes
echo "synth: $TOP from $FILES"
yosys -l "$BUILD/synth.log" -p "
  read_slang flow/ecp5_cells.v -f $FILES --top $TOP
  synth_ecp5 -nowidelut -top $TOP -json $BUILD/$TOP.json
  tee -o $BUILD/utilization.txt stat
" > /dev/null || { grep -iE "error" "$BUILD/synth.log" | head -20; echo "synth: failed, see $BUILD/synth.log"; exit 1; }

# Show the main cell counts
echo "synth: utilization"
grep -E "LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D|EHXPLLL|ODDRX1F|TRELLIS_IO" "$BUILD/utilization.txt"
echo "synth: wrote $BUILD/$TOP.json"
