#!/bin/bash
# usage: scripts/scan_shift.sh [cdr_lane|alkaid_cdr|all] | --bad
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

target=${1:-all}
out=${SCAN_SHIFT_OUT:-build/scan_shift}
tile_db=${TILE_DB:-build/cdr_lane/final.odb}
top_db=${TOP_DB:-build/alkaid_cdr/final.odb}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
sram_model=tb/models/fakeram_256x64.v
bench=tb/scan_shift_tb.sv
verilator_seeds="1 2"

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

netlist() {
  local database=$1 file=$2
  [ -f "$database" ] || fail "no database $database"
  mkdir -p "$(dirname "$file")"
  DATABASE=$database NETLIST=$file timeout 600 openroad -no_init -exit scripts/scan_shift_netlist.tcl \
    >"$file.log" 2>&1 || fail "netlist from $database, see $file.log"
  [ -s "$file" ] || fail "empty netlist $file"
}

# icarus: four-state, flops start unknown
run_icarus() {
  local dir=$1 define=$2 limit=$3
  shift 3
  local netlists=("$@")
  iverilog -g2012 $define -o "$dir/icarus.vvp" -s scan_shift_tb "$bench" "${netlists[@]}" \
    "$dir/cells.v" $sram_model >"$dir/icarus.build.log" 2>&1 || {
    echo "icarus: build failed, see $dir/icarus.build.log" >"$dir/icarus.log"
    return
  }
  timeout "$limit" vvp -n "$dir/icarus.vvp" $(cat "$dir/chains.plusargs") >"$dir/icarus.log" 2>&1 ||
    echo "icarus: exit code $? (124 is the time limit of $limit s)" >>"$dir/icarus.log"
}

# verilator: two-state, flops start at random values from each seed
run_verilator() {
  local dir=$1 define=$2
  shift 2
  local netlists=("$@")
  local stamp
  stamp=$(cat "$bench" "${netlists[@]}" "$dir/cells.v" $sram_model | sha256sum | cut -c1-16)
  if [ "$(cat "$dir/verilator/stamp" 2>/dev/null)" != "$stamp" ]; then
    rm -rf "$dir/verilator"
    timeout 1200 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --x-assign unique --x-initial unique --timescale 1ns/1ps $define --top-module scan_shift_tb \
      -Mdir "$dir/verilator" "$bench" "${netlists[@]}" "$dir/cells.v" $sram_model \
      >"$dir/verilator.build.log" 2>&1 || {
      for seed in $verilator_seeds; do
        echo "verilator: build failed, see $dir/verilator.build.log" >"$dir/verilator.$seed.log"
      done
      return
    }
    echo "$stamp" >"$dir/verilator/stamp"
  fi
  for seed in $verilator_seeds; do
    timeout 1200 "$dir/verilator/Vscan_shift_tb" $(cat "$dir/chains.plusargs") \
      +verilator+rand+reset+2 +verilator+seed+$seed >"$dir/verilator.$seed.log" 2>&1 ||
      echo "verilator: exit code $?" >>"$dir/verilator.$seed.log"
  done
}

# trace, then simulate; a level passes only if every run prints SCAN PASS
check_level() {
  local dir=$1 top=$2 simulators=$3 icarus_limit=$4
  shift 4
  local netlists=("$@")
  local define=""
  [ "$top" = alkaid_cdr ] && define=-DTOP
  local report=$dir/report.txt
  rm -f "$dir"/icarus.log "$dir"/verilator.*.log "$dir/chains.plusargs"

  python3 scripts/scan_shift_cells.py --kit "$kit" --out "$dir/cells.v" --extra $sram_model \
    "${netlists[@]}" >"$dir/cells.log" 2>&1 || { cat "$dir/cells.log"; fail "$top: cell models"; }
  python3 scripts/scan_shift_trace.py --cells "$dir/cells.v" $sram_model --top "$top" \
    --json "$dir/chains.json" --plusargs "$dir/chains.plusargs" "${netlists[@]}" >"$report" 2>&1
  local traced=$?
  cat "$report"
  [ $traced -eq 0 ] || fail "$top: trace, simulation not run"

  local runs=()
  for simulator in $simulators; do
    case $simulator in
      icarus) run_icarus "$dir" "$define" "$icarus_limit" "${netlists[@]}" &
        runs+=(icarus) ;;
      verilator) run_verilator "$dir" "$define" "${netlists[@]}" &
        for seed in $verilator_seeds; do runs+=(verilator.$seed); done ;;
      *) fail "unknown simulator $simulator" ;;
    esac
  done
  wait

  local failed=0
  for run in "${runs[@]}"; do
    local log=$dir/$run.log
    {
      echo
      case $run in
        icarus) echo "$top: icarus, four-state, flops start unknown" ;;
        verilator.*) echo "$top: verilator, two-state, flops start random (seed ${run#verilator.})" ;;
      esac
      if [ -f "$log" ]; then
        grep -E "^ *chain|^ +[0-9]+ |first bad bit|^SCAN|^icarus:|^verilator:|[Ee]rror" "$log"
      else
        echo "no log $log"
      fi
    } | tee -a "$report"
    grep -q "^SCAN PASS" "$log" 2>/dev/null || failed=1
  done
  [ ${#runs[@]} -gt 0 ] || failed=1
  if [ $failed -eq 0 ]; then
    echo "SCAN SHIFT PASS $top (${runs[*]})" | tee -a "$report"
  else
    echo "SCAN SHIFT FAIL $top (${runs[*]})" | tee -a "$report"
  fi
  return $failed
}

tile() {
  mkdir -p $out/cdr_lane
  netlist "$tile_db" $out/cdr_lane/cdr_lane.v
  check_level $out/cdr_lane cdr_lane "${SIMULATORS:-icarus verilator}" 900 $out/cdr_lane/cdr_lane.v
}

# the top instantiates the tile as a macro, so its netlist comes along
top() {
  mkdir -p $out/alkaid_cdr
  netlist "$tile_db" $out/alkaid_cdr/cdr_lane.v
  netlist "$top_db" $out/alkaid_cdr/alkaid_cdr.v
  check_level $out/alkaid_cdr alkaid_cdr "${SIMULATORS:-verilator}" 3600 \
    $out/alkaid_cdr/alkaid_cdr.v $out/alkaid_cdr/cdr_lane.v
}

# faulty tiles made from the real one, each of which must fail for its own reason
# A cut chain or two swapped scan inputs must stop the trace, and so must a
# flop left plain beside whole chains. A flop that captures its functional
# input leaves the chains whole, so the trace passes and every simulation
# must fail.
faulty() {
  mkdir -p $out/faulty
  netlist "$tile_db" $out/faulty/cdr_lane.v
  local escaped=0
  for fault in cut swap plain enable; do
    local dir=$out/faulty/$fault
    mkdir -p "$dir"
    python3 tests/cases/scan_shift_bad/make_faulty.py "$fault" $out/faulty/cdr_lane.v "$dir/cdr_lane.v" ||
      fail "faulty netlist $fault not made"
    echo "== faulty tile: $fault"
    (check_level "$dir" cdr_lane "${SIMULATORS:-icarus verilator}" 900 "$dir/cdr_lane.v")
    local result=$?
    local report=$dir/report.txt
    local expected=0
    case $fault in
      cut)
        grep -q "TRACE FAIL chain [0-9]: cut" "$report" && grep -q "flops are on no chain" "$report" &&
          expected=1 ;;
      swap) grep -q "TRACE FAIL chain [0-9]: \(ends at\|reaches\|cut\)" "$report" && expected=1 ;;
      plain)
        grep -q "TRACE FAIL 1 of [0-9]* flops are on no chain" "$report" && ! grep -q "TRACE FAIL chain" "$report" &&
          expected=1 ;;
      enable)
        local runs failures
        runs=$(grep -c "^cdr_lane: \(icarus\|verilator\)" "$report")
        failures=$(grep -c "^SCAN FAIL [0-9] of 4 chains" "$report")
        grep -q "^TRACE PASS" "$report" && [ "$runs" -gt 0 ] && [ "$failures" -eq "$runs" ] && expected=1 ;;
    esac
    if [ $result -ne 0 ] && [ $expected -eq 1 ]; then
      echo "failed as expected on the faulty tile '$fault'"
    else
      echo "the scan shift check did not fail as expected on the faulty tile '$fault'"
      escaped=1
    fi
  done
  [ $escaped -eq 0 ] || fail "a faulty tile was not caught"
  echo "SCAN SHIFT FAULTS CAUGHT"
}

case $target in
  cdr_lane) tile ;;
  alkaid_cdr) top ;;
  all)
    (tile)
    tile_result=$?
    (top)
    top_result=$?
    [ $tile_result -eq 0 ] && [ $top_result -eq 0 ] ;;
  --bad) faulty ;;
  *) fail "unknown target $target" ;;
esac
