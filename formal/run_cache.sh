#!/usr/bin/env bash
# Cache pipeline model check

set -u

here=$(cd "$(dirname "$0")" && pwd)
BUILD=${BUILD:-$here/../build/formal}
limit=${MODEL_TIMEOUT:-300}

fail() {
  echo "run_cache: FAIL: $*" >&2
  exit 1
}

# check tools
for tool in rumur gcc timeout awk; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -f "$here/cache.m" ] || fail "$here/cache.m not found"
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# generate and compile the verifier
echo "run_cache: generating verifier in $BUILD"
rumur "$here/cache.m" --output "$BUILD/cache.c" \
  --deadlock-detection stuttering --threads 3 --pack-state off \
  || fail "rumur could not translate cache.m"

echo "run_cache: compiling"
gcc -O2 -mcx16 -o "$BUILD/cache" "$BUILD/cache.c" -lpthread \
  || fail "gcc could not compile the verifier"

# run it, showing every twentieth progress line
echo "run_cache: checking, limit ${limit} s"
start=$(date +%s)
timeout "$limit" "$BUILD/cache" > >(tee "$BUILD/cache.log" \
  | awk '/states explored/ { if (++n % 20) next } { print; fflush() }')
status=$?
wait
elapsed=$(( $(date +%s) - start ))

[ "$status" -eq 124 ] && fail "time-out after ${limit} s"
[ "$status" -eq 0 ] || fail "verifier exited with $status, see $BUILD/cache.log"
grep -q "No error found" "$BUILD/cache.log" || fail "no verdict in $BUILD/cache.log"

echo "run_cache: PASS in ${elapsed} s"
