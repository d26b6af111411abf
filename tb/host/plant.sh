#!/usr/bin/env bash
# Planted faults in the host units
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/host}/plant
mkdir -p "$build"

caught=0
missed=0
while read -r name unit file expression; do
  case "$name" in ''|'#'*) continue ;; esac
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then continue; fi

  # Copy the units and plant the fault in one of them
  copy="$build/$name"
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$root"/rtl/host/*.sv "$copy/rtl/"
  sed -i "$expression" "$copy/rtl/$file"
  if cmp -s "$root/rtl/host/$file" "$copy/rtl/$file"; then
    echo "plant $name: the expression changed nothing in $file"
    missed=$((missed + 1))
    continue
  fi

  echo "plant $name: running the $unit testbench on the faulty $file"
  if LINT=0 RTL_DIR="$copy/rtl" BUILD="$copy/build" "$root/tb/host/run.sh" "$unit" \
       > "$copy/run.log" 2>&1; then
    echo "plant $name: MISSED, the testbench passed"
    missed=$((missed + 1))
  elif grep -q "does not build" "$copy/run.log"; then
    echo "plant $name: the faulty copy does not build, see $copy/run.log"
    missed=$((missed + 1))
  else
    echo "plant $name: caught ($(grep -m1 -E '^FAIL|error' "$copy/run.log" | sed 's/^ *//'))"
    caught=$((caught + 1))
  fi
done < "$root/tb/host/plants.txt"

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
