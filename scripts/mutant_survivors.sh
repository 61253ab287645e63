#!/bin/bash
# Sign-off's two mutant survivors, shown not to reach the outputs.
# scripts/mutant_survivors.sh         top mutant 1 and tile mutant 92, which must
#                                     leave every output unchanged
# scripts/mutant_survivors.sh --bad   nearby mutations of the same logic, which
#                                     must each be seen at the outputs
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

mode=${1:-real}
out=build/mutant_survivors
status=0

seconds_since() {
  awk -v start="$1" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f", now - start }'
}

# farrow_slot against a copy with one bit of the last linear compressor's sum
# inverted: a bounded proof over 8 and 16 cycles and a temporal induction,
# each reported as proven, counterexample or unknown
farrow_proof() {
  local bit=$1 folder=$out/farrow/bit$1 start verdicts found
  rm -rf "$folder"
  mkdir -p "$folder"
  if ! python3 scripts/mutant_copy.py farrow_sum_bit rtl/farrow_slot.sv "$folder/farrow_slot_mutant.sv" --bit "$bit"; then
    farrow_verdicts="unknown unknown unknown"
    return
  fi
  start=$EPOCHREALTIME
  FARROW_MUTANT=$folder/farrow_slot_mutant.sv FARROW_OUT=$folder \
    timeout 900 yosys -q -l "$folder/proof.log" -c scripts/mutant_farrow.tcl >"$folder/yosys.out" 2>&1
  farrow_seconds=$(seconds_since "$start")
  verdicts=$(awk '
    /^SAT proof finished - no model found: SUCCESS!$/ { printf "proven " }
    /^SAT proof finished - model found: FAIL!$/ { printf "counterexample " }
    /^Induction step proven: SUCCESS!$/ { printf "proven " }
    /^SAT temporal induction proof finished - model found for base case: FAIL!$/ { printf "counterexample " }
  ' "$folder/proof.log" 2>/dev/null)
  read -r -a found <<<"$verdicts"
  farrow_verdicts="${found[0]:-unknown} ${found[1]:-unknown} ${found[2]:-unknown}"
  [ "${#found[@]}" -le 3 ] || farrow_verdicts="unknown unknown unknown"
  echo "farrow_slot, bit $bit inverted: ${found[0]:-unknown} in 8 cycles, ${found[1]:-unknown} in 16 cycles," \
       "${found[2]:-unknown} by induction, ${farrow_seconds} s, log $folder/proof.log"
}

# first step of the counterexample at which the two symbols differ
farrow_counterexample() {
  awk '
    $2 == "\\gold.symbol" && !done { gold[$1] = $3 }
    $2 == "\\gate.symbol" && !done { gate[$1] = $3 }
    $2 == "\\trigger" && $3 == 1 && !done { printf "  cycle %s: symbol %s, %s with the mutation\n", $1, gold[$1], gate[$1]; done = 1 }
  ' "$out/farrow/bit$1/proof.log"
}

# tile simulations: the tile bench's runs and the reset bench, each built
# once with the RTL and once per mutated copy of loop_filter
tile_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/cdr_lane.json'))['files']))")
clk_period=$(python3 -c "import json; print([c['period_ns'] for c in json.load(open('designs/cdr_lane.json'))['clocks'] if c['port'] == 'clk'][0])")
mapfile -t tile_runs < <(python3 -c "import json; print('\n'.join(','.join(a.lstrip('+') for a in p.split()) for p in json.load(open('designs/cdr_lane.json'))['bench']['plusargs']))")
declare -A built

# build one bench with one variant of loop_filter, rtl for the unmutated RTL
build_bench() {
  local bench=$1 variant=$2 folder=$out/$1/$2 top files start
  [ -n "${built[$bench/$variant]:-}" ] && return "${built[$bench/$variant]}"
  if [ "$bench" = tile ]; then top=cdr_lane_tb; files=tb/cdr_lane_tb.sv; else top=reset_traffic_tb; files=tests/mutants/reset_traffic_tb.sv; fi
  rm -rf "$folder"
  mkdir -p "$folder"
  built[$bench/$variant]=1
  if [ "$variant" = rtl ]; then
    files="$tile_files $files"
  elif python3 scripts/mutant_copy.py "$variant" rtl/loop_filter.sv "$folder/loop_filter.sv"; then
    files="$(sed "s#rtl/loop_filter.sv#$folder/loop_filter.sv#" <<<"$tile_files") $files"
  else
    return 1
  fi
  start=$EPOCHREALTIME
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$folder/obj" \
       tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v $files tests/mutants/port_trace.sv \
       >"$folder/build.log" 2>&1; then
    echo "$bench bench with $variant: Verilator build failed, see $folder/build.log"
    return 1
  fi
  echo "$bench bench with $variant: built in $(seconds_since "$start") s"
  built[$bench/$variant]=0
}

# one run of one build, traces under the run's name
run_bench() {
  local bench=$1 variant=$2 run=$3 folder=$out/$1/$2 image plusargs=()
  if [ "$bench" = tile ]; then
    image=$folder/obj/Vcdr_lane_tb
    read -r -a plusargs <<<"$(sed 's/^/+/; s/,/ +/g' <<<"$run")"
  else
    image=$folder/obj/Vreset_traffic_tb
  fi
  rm -f "$folder/$run".*
  timeout 600 "$image" "${plusargs[@]}" +period_ns="$clk_period" \
    +port_trace="$folder/$run.ports" +state_trace="$folder/$run.state" >"$folder/$run.log" 2>&1
}

# the bench's own verdict, or the reset bench's last line
end_of_run() {
  grep -hE "^(BENCH (PASS|FAIL)|RESET-TRAFFIC (DONE|FAIL))" "$1" 2>/dev/null | tail -1
}

# every run with the RTL and with one variant; the comparison lines go to
# $out/<variant>.compare, and the function fails when a run cannot be judged
compare_variant() {
  local variant=$1 benches=$2 bench run reference mutant name line
  : >"$out/$variant.compare"
  for bench in $benches; do
    build_bench "$bench" rtl || return 1
    build_bench "$bench" "$variant" || return 1
    if [ "$bench" = tile ]; then set -- "${tile_runs[@]}"; else set -- traffic; fi
    for run in "$@"; do
      [ -f "$out/$bench/rtl/$run.ports" ] || run_bench "$bench" rtl "$run"
      run_bench "$bench" "$variant" "$run"
      reference=$(end_of_run "$out/$bench/rtl/$run.log")
      mutant=$(end_of_run "$out/$bench/$variant/$run.log")
      if [[ $reference != "BENCH PASS" && $reference != "RESET-TRAFFIC DONE"* ]]; then
        echo "$bench $run: the RTL run ended with '${reference:-no result line, crash or time-out}'," \
             "see $out/$bench/rtl/$run.log"
        return 1
      fi
      if [ -z "$mutant" ]; then
        echo "$bench $run with $variant: no result line, crash or time-out, see $out/$bench/$variant/$run.log"
        return 1
      fi
      if [ "$bench" = tile ]; then name="cdr_lane_tb $run"; else name=reset_traffic_tb; fi
      line=$(python3 scripts/mutant_trace_compare.py "$out/$bench/rtl/$run" "$out/$bench/$variant/$run" --name "$name")
      echo "$line ($mutant)" | tee -a "$out/$variant.compare"
      [[ $line == EQUAL* || $line == DIFFERENT* ]] || return 1
    done
  done
}

# sums over the comparison lines of one bench
total_of() {
  grep -E "^(EQUAL|DIFFERENT) $2[ :]" "$out/$1.compare" | grep -oE "[0-9]+ $3" | awk '{ sum += $1 } END { print sum + 0 }'
}

check_real() {
  local start lines equal
  mkdir -p "$out"

  # top mutant 1
  farrow_proof 2
  if [ "$farrow_verdicts" = "proven proven proven" ]; then
    echo "top mutant 1: PASS, the interpolated sample never changes"
  else
    echo "top mutant 1: FAIL, expected three proofs, got '$farrow_verdicts'"
    status=1
  fi

  # tile mutant 92
  start=$EPOCHREALTIME
  if ! compare_variant reset_enable "tile traffic"; then
    echo "tile mutant 92: FAIL, a run could not be compared"
    status=1
    return
  fi
  lines=$(grep -cE "^(EQUAL|DIFFERENT) " "$out/reset_enable.compare")
  equal=$(grep -cE "^EQUAL .*\((BENCH PASS|RESET-TRAFFIC DONE: 120 core resets)\)$" "$out/reset_enable.compare")
  echo "freq differs in $(total_of reset_enable cdr_lane_tb "with freq differing") core resets of the tile bench" \
       "and in $(total_of reset_enable reset_traffic_tb "with freq differing") of the reset bench's" \
       "$(total_of reset_enable reset_traffic_tb "core resets,") (start-up included)"
  if [ "$lines" != $((${#tile_runs[@]} + 1)) ] || [ "$equal" != "$lines" ]; then
    echo "tile mutant 92: FAIL, $equal of $lines runs equal at the ports with a passing bench"
    status=1
  elif [ "$(total_of reset_enable reset_traffic_tb "with freq differing")" = 0 ]; then
    echo "tile mutant 92: FAIL, no reset of the reset bench reached the mutant"
    status=1
  elif [ "$(total_of reset_enable "(cdr_lane_tb|reset_traffic_tb)" "outside a reset")" != 0 ]; then
    echo "tile mutant 92: FAIL, freq differs outside a core reset"
    status=1
  else
    echo "tile mutant 92: PASS, every output equal in every edge of $lines runs ($(seconds_since "$start") s)"
  fi
}

check_bad() {
  local bit line variant benches lines value reference folder copy
  mkdir -p "$out"

  # bits that the rounding keeps or that a carry reaches
  for bit in 11 5; do
    farrow_proof "$bit"
    if [[ $farrow_verdicts == counterexample* ]]; then
      farrow_counterexample "$bit"
      echo "top, bit $bit inverted: counterexample found in 8 cycles, as expected"
    else
      echo "top, bit $bit inverted: expected a counterexample in 8 cycles, got '${farrow_verdicts%% *}'"
      status=1
    fi
  done

  # freq held at its upper limit must show in every run, and !lane_active
  # stuck at 0 in the survivor's line in the reset bench, whose restarts load
  # a nonzero preset
  for variant in freq_max active_enable; do
    if [ "$variant" = freq_max ]; then benches="tile traffic"; else benches=traffic; fi
    if ! compare_variant "$variant" "$benches"; then
      echo "tile with $variant: FAIL, a run could not be compared"
      status=1
      continue
    fi
    lines=$(grep -cE "^(EQUAL|DIFFERENT) " "$out/$variant.compare")
    value=$(grep -cE "^DIFFERENT .* ports differ first in value at " "$out/$variant.compare")
    if [ "$lines" -gt 0 ] && [ "$value" = "$lines" ]; then
      echo "tile with $variant: outputs differ in every run ($lines), as expected"
    else
      echo "tile with $variant: outputs differ in $value of $lines runs, expected all"
      status=1
    fi
  done

  # the comparison on copies of one RTL trace: a ring frame changed, the last
  # clk edge dropped and a line that cannot be parsed
  reference=$out/tile/rtl/test=ring
  folder=$out/altered
  rm -rf "$folder"
  mkdir -p "$folder"
  for copy in ring_frame short garbled; do
    cp "$reference.state" "$folder/$copy.state" 2>/dev/null
  done
  awk '/^r / && ++n == 400 { $NF = "beef" } { print }' "$reference.ports" >"$folder/ring_frame.ports" 2>/dev/null
  awk '/^c / { last = NR } { line[NR] = $0 } END { for (i = 1; i <= NR; i++) if (i != last) print line[i] }' \
    "$reference.ports" >"$folder/short.ports" 2>/dev/null
  awk 'NR == 1000 { print "c 12"; next } { print }' "$reference.ports" >"$folder/garbled.ports" 2>/dev/null
  for copy in ring_frame:DIFFERENT.*ring_clk\ edge\ 400 short:DIFFERENT.*length,\ [0-9]+\ clk\ edges garbled:UNUSABLE.*line\ 1000; do
    line=$(python3 scripts/mutant_trace_compare.py "$reference" "$folder/${copy%%:*}" --name "altered trace ${copy%%:*}")
    echo "$line"
    if [[ $line =~ ^${copy#*:} ]]; then
      echo "altered trace ${copy%%:*}: rejected, as expected"
    else
      echo "altered trace ${copy%%:*}: expected '${copy#*:}'"
      status=1
    fi
  done
}

case $mode in
  real) check_real ;;
  --bad) check_bad ;;
  *) echo "usage: $0 [--bad]"; exit 2 ;;
esac
exit $status
