#!/bin/bash
# stage.sh OUTPUT LOG INPUT... -- COMMAND...
# Runs COMMAND unless OUTPUT exists and was made from inputs of the same
# content and by the same command line.
set -euo pipefail

output=$1
log=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "$(basename "$output"): input $input is missing" >&2
    exit 1
  fi
done

hash=$( { sha256sum "${inputs[@]}" | cut -d' ' -f1; printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$output.hash" ] && [ "$(cat "$output.hash")" = "$hash" ]; then
  echo "$(basename "$output"): up to date"
  exit 0
fi

rm -f "$output.hash"
mkdir -p "$(dirname "$output")" "$(dirname "$log")"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "$(basename "$output"): failed, see $log" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$(basename "$output"): not written, see $log" >&2
  exit 1
fi
echo "$hash" > "$output.hash"
echo "$(basename "$output"): $(( $(date +%s) - start )) s"
