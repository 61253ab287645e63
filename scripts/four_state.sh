#!/bin/bash
# Four-state reset check of cdr_lane and alkaid_cdr in Icarus Verilog.
# scripts/four_state.sh           the RTL in rtl/, every reset sequence
# scripts/four_state.sh --bad     each patch in tests/cases/four_state_bad/ on a
#                                 copy of the RTL, which must fail
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

mode=${1:-real}
out=build/checks_rtl/four_state
jobs_max=4

# reset sequences: name and plusargs, every reset held at least its 40 ns minimum
sequences=(
  "together +ring_phase_ns=3.7"
  "core_3_clk_late +core_hold_ns=42.823 +ring_phase_ns=1.3"
  "ring_1_clk_late +ring_hold_ns=40.941 +ring_phase_ns=6.1"
  "ring_2_ring_late +ring_hold_ns=65.0 +ring_phase_ns=9.4"
  "core_4_ring_late +core_hold_ns=77.3 +ring_phase_ns=2.9"
  "core_falls_first +core_fall_ns=7.3 +ring_fall_ns=23.1 +ring_phase_ns=4.4"
  "ring_falls_first +ring_fall_ns=2.2 +core_fall_ns=31.7 +ring_phase_ns=8.9"
)

rtl_files() {
  python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$1"
}

# compile one level, the level's top is chosen by TOP_LEVEL
compile() {
  local level=$1 root=$2 image=$3 log=$4 files define=""
  if [ "$level" = alkaid_cdr ]; then
    files=$(rtl_files design.json)
    define=-DTOP_LEVEL
  else
    files=$(rtl_files designs/cdr_lane.json)
  fi
  if [ -z "$files" ]; then
    echo "four-state $level: FAIL, the RTL file list cannot be read"
    return 1
  fi
  files=$(for f in $files; do printf '%s/%s ' "$root" "$f"; done)
  if ! iverilog -g2012 $define -s four_state_tb -o "$image" tb/models/ICGx1_ASAP7_75t_L.v \
       tb/models/fakeram_256x64.v $files tb/four_state_tb.sv >"$log" 2>&1; then
    echo "four-state $level: FAIL, Icarus cannot compile the RTL, see $log:"
    # the 'constant selects' notes only widen a sensitivity list, so they are left out here
    grep -v "sorry: constant selects in always_\* processes" "$log" | head -20 | sed 's/^/  /'
    return 1
  fi
}

# run at most jobs_max simulations at a time, each with its own time limit
run() {
  local image=$1 log=$2 limit=$3
  shift 3
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
    wait -n
  done
  timeout "$limit" vvp -n "$image" "$@" >"$log" 2>&1 &
}

result_of() {
  grep -E "^FOUR-STATE (PASS|FAIL) " "$1" | tail -1
}

# unknown sample count, or the reason for a run without unknowns that failed
summary_of() {
  local count
  count=$(sed -E 's/.*unknown=([0-9]+).*/\1/' <<<"$1")
  if [ "$count" = 0 ]; then
    echo "no unknowns but${1#*unknown=0}"
  else
    echo "$count unknown samples"
  fi
}

time_limit() {
  if [ "$1" = alkaid_cdr ]; then echo 600; else echo 120; fi
}

# real design
check_real() {
  local level status=0 failures line name
  mkdir -p "$out"
  for level in cdr_lane alkaid_cdr; do
    rm -f "$out/$level".*
    compile "$level" . "$out/$level.vvp" "$out/$level.compile.log" || { status=1; continue; }
    for sequence in "${sequences[@]}"; do
      set -- $sequence
      name=$1
      shift
      run "$out/$level.vvp" "$out/$level.$name.log" "$(time_limit "$level")" "+scenario=$name" "$@"
    done
  done
  wait

  for level in cdr_lane alkaid_cdr; do
    [ -f "$out/$level.vvp" ] || continue
    failures=""
    for sequence in "${sequences[@]}"; do
      name=${sequence%% *}
      line=$(result_of "$out/$level.$name.log")
      if [ -z "$line" ]; then
        failures="$failures $name (no result line, crash or time-out);"
      elif [[ $line != "FOUR-STATE PASS"* ]]; then
        failures="$failures $name ($(summary_of "$line"));"
      fi
    done
    if [ -z "$failures" ]; then
      echo "four-state $level: PASS, ${#sequences[@]} reset sequences, no unknown output or loop register"
    else
      echo "four-state $level: FAIL in$failures logs in $out/"
      status=1
    fi
  done
  return $status
}

# faulty copies, each must fail with an unknown value
check_bad() {
  local patch name root level json line status=0 tried
  for patch in tests/cases/four_state_bad/*.patch; do
    [ -f "$patch" ] || { echo "four-state bad input: no patch in tests/cases/four_state_bad/"; return 1; }
    name=$(basename "$patch" .patch)
    root=build/checks_rtl/four_state_bad/$name
    rm -rf "$root"
    mkdir -p "$root/rtl"
    cp rtl/*.sv "$root/rtl/"
    if ! patch -s -p1 -d "$root" <"$patch"; then
      echo "four-state bad input $name: the patch does not apply to rtl/"
      status=1
      continue
    fi
    tried=0
    for level in cdr_lane alkaid_cdr; do
      if [ "$level" = alkaid_cdr ]; then json=design.json; else json=designs/cdr_lane.json; fi
      rtl_files "$json" | tr ' ' '\n' | grep -qx "rtl/$name.sv" || continue
      tried=1
      compile "$level" "$root" "$root/$level.vvp" "$root/$level.compile.log" || { status=1; continue; }
      run "$root/$level.vvp" "$root/$level.log" "$(time_limit "$level")" "+scenario=$name"
    done
    [ "$tried" = 1 ] || { echo "four-state bad input $name: rtl/$name.sv is in neither level"; status=1; }
  done
  wait

  for patch in tests/cases/four_state_bad/*.patch; do
    name=$(basename "$patch" .patch)
    root=build/checks_rtl/four_state_bad/$name
    for level in cdr_lane alkaid_cdr; do
      [ -f "$root/$level.vvp" ] || continue
      line=$(result_of "$root/$level.log")
      grep -E "^UNKNOWN" "$root/$level.log" | head -3 | sed 's/^/  /'
      if [[ $line == "FOUR-STATE FAIL"* && $line != *"unknown=0"* ]]; then
        echo "four-state $level with $name.patch: FAIL ($(summary_of "$line")), as expected"
      else
        echo "four-state $level with $name.patch: '${line:-no result line}', but an unknown value was expected"
        status=1
      fi
    done
  done
  return $status
}

case $mode in
  real) check_real ;;
  --bad) check_bad ;;
  *) echo "usage: $0 [--bad]"; exit 2 ;;
esac
