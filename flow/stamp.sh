#!/usr/bin/env bash
# Content stamp of a flow stage
set -euo pipefail
shopt -s inherit_errexit

stamp=$1
shift

# List every input with its digest. "-f LIST" takes the list and each file
# that it names, "-t TOOL" the tool's version line, "-o FILE" an output that
# must exist for a reuse, and NAME=VALUE a setting.
outputs=()
digest_inputs() {
  while [ $# -gt 0 ]; do
    case $1 in
      -o)
        shift 2 ;;
      -f)
        sha256sum "$2"
        while read -r file; do
          [ -z "$file" ] || sha256sum "$file"
        done < "$2"
        shift 2 ;;
      -t)
        command -v "$2" > /dev/null || { echo "stamp: missing tool $2" >&2; exit 1; }
        echo "$2: $("$2" --version 2>&1 | head -1 || true)"
        shift 2 ;;
      *=*)
        echo "$1"
        shift ;;
      *)
        sha256sum "$1"
        shift ;;
    esac
  done
}

arguments=("$@")
for ((i = 0; i < ${#arguments[@]}; i++)); do
  [ "${arguments[i]}" != -o ] || outputs+=("${arguments[i + 1]}")
done

# Hash the inputs into STAMP.new, which the caller renames to STAMP once
# the stage has passed
mkdir -p "$(dirname "$stamp")"
trap 'rm -f "$stamp.new"' ERR
listing=$(digest_inputs "$@")
echo "$listing" | sha256sum | cut -d' ' -f1 > "$stamp.new"

# Reuse only a stage whose last pass had the same inputs and left its outputs
[ -f "$stamp" ] && cmp -s "$stamp" "$stamp.new" || exit 1
for output in "${outputs[@]}"; do
  [ -e "$output" ] || exit 1
done
echo "stamp: inputs unchanged ($(cut -c1-12 "$stamp")), reusing $(dirname "$stamp")"
