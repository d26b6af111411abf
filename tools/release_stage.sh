#!/usr/bin/env bash
# One release stage with its log and verdict
set -uo pipefail

name=$1
logs=$2
limit=$3
shift 3
mkdir -p "$logs" "$logs/../stamps"
log=$logs/$name.log
status_file=$logs/$name.status
echo "release: $name started"

# Reuse a stamped stage whose inputs have not changed since its last pass.
# STAMP_INPUTS holds the inputs in the form that flow/stamp.sh takes.
stamp=$logs/../stamps/$name.sha256
kept=$logs/../stamps/$name.log
if [ -n "${STAMP_INPUTS:-}" ]; then
  if flow/stamp.sh "$stamp" -o "$kept" $STAMP_INPUTS; then
    cp "$kept" "$log"
    echo "passed, inputs unchanged since its last pass" > "$status_file"
    echo "release: $name $(cat "$status_file")"
    exit 0
  fi
  rm -f "$stamp"
fi

# Run the stage under its time limit
started=$(date +%s)
timeout "$limit" "$@" > "$log" 2>&1
status=$?
case $status in
  0) verdict=passed ;;
  124) verdict="failed, timed out after $limit" ;;
  *) verdict="failed, exit status $status" ;;
esac
echo "$verdict" > "$status_file"
echo "release: $name $verdict ($(($(date +%s) - started)) s)"
if [ $status -ne 0 ]; then
  tail -n 5 "$log" | sed 's/^/    /'
elif [ -n "${STAMP_INPUTS:-}" ] && [ -f "$stamp.new" ]; then
  cp "$log" "$kept"
  mv "$stamp.new" "$stamp"
fi

# The report judges every stage, so a failure does not stop the others
exit 0
