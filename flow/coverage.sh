#!/usr/bin/env bash
# Line coverage of the top-level testbench
set -uo pipefail

BUILD=${BUILD:-build/flow}
FILES=${FILES:-rtl/files.f}
MINIMUM=${MINIMUM:-90}

# The testbench script needs an absolute build folder
mkdir -p "$BUILD/coverage"
RUN=$(cd "$BUILD/coverage" && pwd)
rm -rf "$RUN/tb/coverage"

for tool in verilator verilator_coverage; do
  command -v $tool > /dev/null || { echo "coverage: $tool not found"; exit 1; }
done
[ -x tb/top/run.sh ] || { echo "coverage: tb/top/run.sh not found"; exit 1; }

# Run the CI cases on smem_chip built with --coverage-line
echo "coverage: top-level testbench on smem_chip from $FILES, with line coverage"
BUILD=$RUN/tb TB_FILES=$FILES tb/top/run.sh --chip --coverage "$@" > "$RUN/tb.log" 2>&1
testbench=$?
tail -3 "$RUN/tb.log"

# Merge the counts of every run into one lcov file
shopt -s nullglob
counts=("$RUN"/tb/coverage/coverage_*.dat)
[ ${#counts[@]} -gt 0 ] || { echo "coverage: the testbench wrote no coverage data"; exit 1; }
verilator_coverage --write-info "$RUN/coverage.info" "${counts[@]}" > /dev/null || exit 1

# Report the covered lines per file of the list and in total. A line counts
# as covered when any instance ran it at least once.
python3 - "$RUN/coverage.info" "$FILES" "$MINIMUM" <<'PY' | tee "$RUN/coverage.txt"
import os, sys
info, listing, minimum = sys.argv[1], sys.argv[2], float(sys.argv[3])
listed = [line.strip() for line in open(listing) if line.strip()]
lines = {}
source = None
for line in open(info):
    line = line.strip()
    if line.startswith("SF:"):
        source = os.path.relpath(line[3:])
        lines.setdefault(source, {})
    elif line.startswith("DA:") and source:
        number, count = line[3:].split(",")[:2]
        lines[source][int(number)] = max(lines[source].get(int(number), 0), int(count))

# Units of the specification's resource table, by file
units = [
    ("seeding engine", ("rtl/core/engine/",)),
    ("cache and arbiter", ("rtl/core/cache/",)),
    ("speed bridge and SDRAM controller", ("rtl/mem/",)),
    ("host link, dispatch and loader", ("rtl/link/", "rtl/host/smem_read_queue", "rtl/host/smem_dispatch",
                                        "rtl/host/smem_loader")),
    ("result reorder", ("rtl/host/smem_reorder",)),
    ("trace", ("rtl/trace/",)),
    ("registers, wrappers and resets", ("rtl/host/smem_regs", "rtl/host/smem_host_pkg", "rtl/core/smem_",
                                        "rtl/wrap/", "rtl/common/", "rtl/chip/")),
]
unit_counts = {name: [0, 0] for name, _ in units}
total = hit = 0
print(f"{'file':48} {'lines':>6} {'hit':>6} {'cover':>7}")
for name in listed:
    counts = lines.get(os.path.relpath(name))
    if counts is None:
        print(f"{name:48} {'':>6} {'':>6}  not simulated")
        continue
    covered = sum(1 for count in counts.values() if count > 0)
    total += len(counts)
    hit += covered
    share = 100.0 * covered / len(counts) if counts else 100.0
    print(f"{name:48} {len(counts):6d} {covered:6d} {share:6.1f}%")
    unit = next((unit for unit, prefixes in units if name.startswith(prefixes)), None)
    if unit is None:
        sys.exit(f"coverage: {name} belongs to no unit")
    unit_counts[unit][0] += len(counts)
    unit_counts[unit][1] += covered
if total == 0:
    sys.exit("coverage: no RTL line of the list has coverage data")

# Judge every unit and the total
failed = []
print()
print(f"{'unit':48} {'lines':>6} {'hit':>6} {'cover':>7}")
for unit, (unit_total, unit_hit) in unit_counts.items():
    if unit_total == 0:
        failed.append(f"{unit} has no simulated line")
        print(f"{unit:48} {'':>6} {'':>6}  not simulated")
        continue
    share = 100.0 * unit_hit / unit_total
    print(f"{unit:48} {unit_total:6d} {unit_hit:6d} {share:6.1f}%")
    if share < minimum:
        failed.append(f"{unit} at {share:.1f}%")
share = 100.0 * hit / total
print(f"{'total':48} {total:6d} {hit:6d} {share:6.1f}%")
if share < minimum:
    failed.append(f"total at {share:.1f}%")
verdict = "passed" if not failed else "FAILED, " + ", ".join(failed)
print(f"coverage: {share:.1f}% of RTL lines, every unit and the total against a minimum of {minimum:.0f}%, {verdict}")
sys.exit(0 if not failed else 1)
PY
report=${PIPESTATUS[0]}

if [ $testbench -ne 0 ]; then
  echo "coverage: the testbench failed, see $RUN/tb.log"
  exit 1
fi
exit $report
