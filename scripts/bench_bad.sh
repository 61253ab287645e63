#!/bin/bash
# Bench runs on faulty copies of the RTL, each of which must fail.
# scripts/bench_bad.sh [OUT]    logs under OUT, build/bench_bad by default
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=${1:-build/bench_bad}
models="tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v"

# patch in tests/cases/bench_bad/, level, run, and the failure that it must print
faults=(
  "reset_sync|cdr_lane|+test=ring|MISMATCH .*ring frame out"
  "reset_sync|alkaid_cdr|+test=resets +seed=1|BENCH FAIL at .*ring_out in ring cycle"
)

rtl_files() {
  python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$1"
}

status=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name level plusargs expected <<<"$fault"
  root=$out/$name.$level
  rm -rf "$root"
  mkdir -p "$root/rtl"
  cp rtl/*.sv "$root/rtl/"
  if ! patch -s -p1 -d "$root" <"tests/cases/bench_bad/$name.patch"; then
    echo "bench bad input $name: the patch does not apply to rtl/"
    status=1
    continue
  fi

  if [ "$level" = alkaid_cdr ]; then
    json=design.json
    benches="tb/alkaid_cdr_tb_pkg.sv tb/alkaid_cdr_tb.sv"
  else
    json=designs/cdr_lane.json
    benches="tb/cdr_lane_tb.sv"
  fi
  files=$(rtl_files "$json") || { echo "bench bad input $name: cannot read $json"; status=1; continue; }
  files=$(for f in $files; do printf '%s/%s ' "$root" "$f"; done)
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "${level}_tb" \
       -Mdir "$root/obj" $models $files $benches >"$root/build.log" 2>&1; then
    echo "bench bad input $name: FAIL, Verilator cannot build the bench, see $root/build.log"
    status=1
    continue
  fi

  timeout 120 "$root/obj/V${level}_tb" $plusargs +period_ns=0.941 >"$root/run.log" 2>&1
  grep -E "^(BENCH FAIL|MISMATCH)" "$root/run.log" | head -2 | sed 's/^/  /'
  line=$(grep -E "^BENCH (PASS|FAIL)" "$root/run.log" | tail -1)
  if [[ $line == "BENCH FAIL"* ]] && grep -qE "^$expected" "$root/run.log"; then
    echo "bench $level $plusargs with $name.patch: BENCH FAIL, as expected"
  else
    echo "bench $level $plusargs with $name.patch: '${line:-no result line, crash or time-out}', but BENCH FAIL with '$expected' was expected"
    status=1
  fi
done
exit $status
