#!/bin/bash
# Timing loop latency of alkaid_cdr, measured on the RTL in Icarus Verilog.
# scripts/loop_latency.sh         the RTL in rtl/, limit 16 cycles
# scripts/loop_latency.sh --bad   the patch in tests/cases/loop_latency_bad/ on a
#                                 copy of the RTL, which must exceed the limit
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

mode=${1:-real}
limit=16

# measure one RTL tree, print the result and return 0 within the limit, 1 above
# it and 2 when nothing was measured
measure() {
  local root=$1 out=$2 files line latency
  mkdir -p "$out"
  rm -f "$out"/loop_latency.* "$out"/compile.log
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  if [ -z "$files" ]; then
    echo "loop latency: not measured, the RTL file list in design.json cannot be read"
    return 2
  fi
  files=$(for f in $files; do printf '%s/%s ' "$root" "$f"; done)
  if ! iverilog -g2012 -s loop_latency_tb -o "$out/loop_latency.vvp" tb/models/ICGx1_ASAP7_75t_L.v \
       tb/models/fakeram_256x64.v $files tb/loop_latency_tb.sv >"$out/compile.log" 2>&1; then
    echo "loop latency: not measured, Icarus cannot compile the RTL, see $out/compile.log"
    grep -v "sorry: constant selects in always_\* processes" "$out/compile.log" | head -20 | sed 's/^/  /'
    return 2
  fi

  timeout 600 vvp -n "$out/loop_latency.vvp" >"$out/loop_latency.log" 2>&1
  grep -E "^lane [0-9]+:" "$out/loop_latency.log" | sed 's/^/  /'
  line=$(grep -E "^LOOP-LATENCY " "$out/loop_latency.log" | tail -1)
  if [[ ! $line =~ ^LOOP-LATENCY\ ([0-9]+)\ lanes= ]]; then
    echo "loop latency: not measured (${line:-no result line, crash or time-out}), see $out/loop_latency.log"
    return 2
  fi
  latency=${BASH_REMATCH[1]}
  echo "loop latency: $latency cycles (limit $limit)"
  [ "$latency" -le "$limit" ]
}

case $mode in
  real)
    measure . build/checks_rtl/loop_latency
    ;;
  --bad)
    patch_file=tests/cases/loop_latency_bad/timing_detector.patch
    root=build/checks_rtl/loop_latency_bad
    rm -rf "$root"
    mkdir -p "$root/rtl"
    cp rtl/*.sv "$root/rtl/"
    if ! patch -s -p1 -d "$root" <"$patch_file"; then
      echo "loop latency bad input: $patch_file does not apply to rtl/"
      exit 1
    fi
    measure "$root" "$root"
    status=$?
    if [ "$status" = 1 ]; then
      echo "loop latency with $(basename "$patch_file"): above the limit, as expected"
      exit 0
    fi
    echo "loop latency with $(basename "$patch_file"): expected a latency above $limit cycles"
    exit 1
    ;;
  *)
    echo "usage: $0 [--bad]"
    exit 2
    ;;
esac
