#!/bin/sh
# Link protocol model check

set -u

here=$(cd "$(dirname "$0")" && pwd)
BUILD=${BUILD:-$here/../build/formal}
LIMIT=${LIMIT:-300}
THREADS=${THREADS:-3}
MODEL=${MODEL:-$here/link.m}

fail() {
    echo "run_link: FAIL: $*"
    exit 1
}

# check tools
[ -f "$MODEL" ] || fail "$MODEL not found"
for tool in rumur gcc timeout sed grep; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# Run one size of the model. Each override must match exactly one constant,
# so that a renamed constant cannot leave a size silently unchanged.
check() {
    name=$1
    shift
    model=$BUILD/link_$name.m
    log=$BUILD/link_$name.log
    cp "$MODEL" "$model" || fail "cannot copy $MODEL"

    for setting in "$@"; do
        key=${setting%%=*}
        value=${setting#*=}
        count=$(grep -c "^  $key: *[^;]*;" "$model")
        [ "$count" = 1 ] || fail "$name: constant $key found $count times"
        sed -i "s/^  $key: *[^;]*;/  $key: $value;/" "$model"
    done
    echo "run_link: $name: $*"

    echo "run_link: $name: generating verifier"
    rumur --quiet --threads "$THREADS" --deadlock-detection stuck --pack-state off \
        --value-type int16_t "$model" --output "$BUILD/link_$name.c" \
        || fail "$name: rumur failed"

    echo "run_link: $name: compiling"
    gcc -O2 -mcx16 -o "$BUILD/link_$name" "$BUILD/link_$name.c" -lpthread \
        || fail "$name: gcc failed"

    echo "run_link: $name: checking (limit ${LIMIT}s, log $log)"
    start=$(date +%s)
    timeout "$LIMIT" "$BUILD/link_$name" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    grep -E 'cover|error|violated|deadlock|Status|No error' "$log" | sed 's/^/    /'
    [ "$status" = 124 ] && fail "$name: time-out after ${LIMIT}s"
    [ "$status" = 0 ] || fail "$name: verifier exit status $status"
    grep -q 'No error found' "$log" || fail "$name: no clean result in the log"
    states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
    [ -n "$states" ] || fail "$name: no state count in the log"
    echo "run_link: $name: pass, $states (${seconds}s)"
}

# Check the full protocol without a core reset, then a smaller size with one.
for size in ${SIZES:-wide reset}; do
    case $size in
    wide)
        check wide CORE_RESETS=0
        ;;
    reset)
        check reset CORE_RESETS=1 CHANNEL_DEPTH=1 DATA_FRAMES=2 HOST_WINDOW=2 \
            SEQ_MOD=3 DUP_SPAN=1
        ;;
    *)
        fail "unknown size $size"
        ;;
    esac
done

echo "run_link: all sizes pass"
