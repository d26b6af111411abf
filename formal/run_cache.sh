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
for tool in rumur gcc timeout awk sed cmp; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -f "$here/cache.m" ] || fail "$here/cache.m not found"
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# Translate, compile and run one model, showing every twentieth progress line
check() {
  local name=$1 model=$2
  echo "run_cache: generating $name verifier in $BUILD"
  rumur "$model" --output "$BUILD/$name.c" \
    --deadlock-detection stuttering --threads 3 --pack-state off \
    || fail "rumur could not translate $model"

  echo "run_cache: compiling"
  gcc -O2 -mcx16 -o "$BUILD/$name" "$BUILD/$name.c" -lpthread \
    || fail "gcc could not compile the $name verifier"

  echo "run_cache: checking $name, limit ${limit} s"
  start=$(date +%s)
  timeout "$limit" "$BUILD/$name" > >(tee "$BUILD/$name.log" \
    | awk '/states explored/ { if (++n % 20) next } { print; fflush() }')
  status=$?
  wait
  elapsed=$(( $(date +%s) - start ))
  [ "$status" -eq 124 ] && fail "$name: time-out after ${limit} s"
}

check cache "$here/cache.m"
[ "$status" -eq 0 ] || fail "verifier exited with $status, see $BUILD/cache.log"
grep -q "No error found" "$BUILD/cache.log" || fail "no verdict in $BUILD/cache.log"
echo "run_cache: PASS in ${elapsed} s"

# With PLANT=1, take the priority raise out of the merge in a copy and
# expect the class invariant to fail
[ "${PLANT:-0}" = 1 ] || exit 0
sed 's/s\.entry\[j\]\.urgent := o\.entry\[j\]\.urgent | st\.urgent;/s.entry[j].urgent := o.entry[j].urgent;/' \
  "$here/cache.m" > "$BUILD/cache_plant.m"
cmp -s "$here/cache.m" "$BUILD/cache_plant.m" && fail "plant: the merge raise was not found in cache.m"
check cache_plant "$BUILD/cache_plant.m"
grep -q 'invariant "an entry with an urgent waiter is urgent" failed' "$BUILD/cache_plant.log" \
  || fail "plant: the class invariant did not fail, see $BUILD/cache_plant.log"
echo "run_cache: planted merge bug caught in ${elapsed} s"
