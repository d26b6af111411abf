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
if total == 0:
    sys.exit("coverage: no RTL line of the list has coverage data")
share = 100.0 * hit / total
verdict = "passed" if share >= minimum else "FAILED"
print(f"{'total':48} {total:6d} {hit:6d} {share:6.1f}%")
print(f"coverage: {share:.1f}% of RTL lines, minimum {minimum:.0f}%, {verdict}")
sys.exit(0 if share >= minimum else 1)
PY
report=${PIPESTATUS[0]}

if [ $testbench -ne 0 ]; then
  echo "coverage: the testbench failed, see $RUN/tb.log"
  exit 1
fi
exit $report
