#!/usr/bin/env bash
# Trace capture unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/trace}
package=${PACKAGE:-$root/rtl/core/smem_pkg.sv}
trace_rtl=${TRACE_RTL:-$root/rtl/trace/smem_trace.sv}
seed=${SEED:-1}
mkdir -p "$build"

command -v verilator >/dev/null || { echo "run.sh: verilator not found" >&2; exit 1; }
command -v python3 >/dev/null || { echo "run.sh: python3 not found" >&2; exit 1; }

rtl=("$package" "$root/rtl/trace/smem_trace_pkg.sv" "$root/rtl/wrap/fpga/smem_ram_sdp.sv" "$trace_rtl")
for source in "${rtl[@]}" "$root/tb/trace/trace_tb.sv"; do
  [ -f "$source" ] || { echo "run.sh: missing $source" >&2; exit 1; }
done

echo "trace tb: linting smem_trace"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module smem_trace "${rtl[@]}" \
  > "$build/lint.log" 2>&1 || { cat "$build/lint.log" >&2; exit 1; }

# The trace must have no output towards a source, so that it can never
# stall one. Its only outputs are the link port and the drop strobe.
echo "trace tb: checking that smem_trace drives nothing but the link and the drop strobe"
verilator --json-only --json-only-output "$build/ports.json" --top-module smem_trace "${rtl[@]}" \
  > "$build/ports.log" 2>&1 || { cat "$build/ports.log" >&2; exit 1; }
python3 - "$build/ports.json" <<'PY'
import json, sys
tree = json.load(open(sys.argv[1]))
outputs = set()
found = False
def walk(node, in_top):
    global found
    if isinstance(node, dict):
        if node.get("type") == "MODULE":
            in_top = node.get("origName", node.get("name")) == "smem_trace"
            found |= in_top
        if in_top and node.get("type") == "VAR" and node.get("varType") == "PORT" \
           and node.get("direction") in ("OUTPUT", "INOUT"):
            outputs.add(node["name"])
        for value in node.values():
            walk(value, in_top)
    elif isinstance(node, list):
        for value in node:
            walk(value, in_top)
walk(tree, False)
allowed = {"trace_valid", "trace_data", "drop_event"}
if not found or not outputs:
    print("  port check: smem_trace or its outputs not found in the Verilator tree")
    sys.exit(1)
print("  outputs: " + ", ".join(sorted(outputs)))
extra = outputs - allowed
if extra:
    print("  port check FAILED: outputs beyond the link port: " + ", ".join(sorted(extra)))
    sys.exit(1)
PY

echo "trace tb: building in $build"
verilator --binary --timing --timescale 1ns/1ps -j 3 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --assert --top-module trace_tb --Mdir "$build/obj" -o trace_tb \
  "${rtl[@]}" "$root/tb/trace/trace_tb.sv" > "$build/verilator.log" 2>&1 \
  || { tail -40 "$build/verilator.log" >&2; exit 1; }

echo "trace tb: running, seed $seed"
status=0
timeout 900 "$build/obj/trace_tb" +seed="$seed" | tee "$build/trace_tb.log" || status=$?
grep -q "^[0-9]* passed, 0 failed$" "$build/trace_tb.log" || status=1
exit $status
