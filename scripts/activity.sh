#!/bin/bash
# usage: scripts/activity.sh cdr_lane|alkaid_cdr DATABASE OUTPUT
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

fail() {
  echo "ACTIVITY FAIL $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/activity.sh cdr_lane|alkaid_cdr DATABASE OUTPUT"
level=$1
database=$2
output=$3
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
work=$(realpath -m "$(dirname "$output")")/$level
period_ns=0.941

case $level in
  cdr_lane)
    bench_files=(tb/cdr_lane_tb.sv)
    bench_top=cdr_lane_tb
    rtl=()
    models=() ;;
  alkaid_cdr)
    bench_files=(tb/alkaid_cdr_tb_pkg.sv tb/alkaid_cdr_tb.sv)
    bench_top=alkaid_cdr_tb
    mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('designs/cdr_lane.json'))['files']))")
    [ ${#rtl[@]} -gt 0 ] || fail "no tile RTL in designs/cdr_lane.json"
    models=(tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v) ;;
  *) fail "unknown level $level" ;;
esac
[ -f "$database" ] || fail "no database $database"
mkdir -p "$work" || fail "cannot make $work"
rm -f "$output"

# gate netlist, every cell kept
start=$SECONDS
DATABASE=$database NETLIST=$work/$level.v timeout 600 openroad -no_init -exit scripts/scan_shift_netlist.tcl \
  >"$work/netlist.log" 2>&1 || fail "netlist from $database, see $work/netlist.log"
[ -s "$work/$level.v" ] || fail "empty netlist $work/$level.v"

# cell models and harness
python3 scripts/scan_shift_cells.py --kit "$kit" --out "$work/cells.v" --extra tb/models/fakeram_256x64.v \
  "${rtl[@]/#/--extra=}" "$work/$level.v" >"$work/cells.log" 2>&1 || { cat "$work/cells.log"; fail "cell models"; }
python3 scripts/activity_bench.py --netlist "$work/$level.v" --module $level --bench $bench_top \
  --out "$work/harness" >"$work/harness.log" 2>&1 || { cat "$work/harness.log"; fail "harness"; }

# Flops that the workload never clocks keep their first state, so the
# models start with Q at 0 (QN at 1) as the RTL's two-state simulation does.
# The capture registers behind their gated clock are such flops, and the
# state of their outputs decides how much of the capture logic toggles.
sed -i 's/^  output reg QN;$/  output reg QN = 1'"'"'b1;/' "$work/cells.v"
grep -q "output reg QN = 1'b1;" "$work/cells.v" || fail "no flop models with QN in $work/cells.v"

# At the top the bench's clock-gate model serves the tiles' RTL and the
# top's own gates alike, so the cell file's model of the gate goes.
if [ "$level" = alkaid_cdr ]; then
  sed -i '/^module ICGx1_ASAP7_75t_L\b/,/^endmodule/d' "$work/cells.v"
  ! grep -q "^module ICGx1_ASAP7_75t_L\b" "$work/cells.v" || fail "clock-gate model left in $work/cells.v"
fi

# Only the netlist's own nets are traced.
cat >"$work/harness/trace.vlt" <<'EOF'
`verilator_config
tracing_off -file "*/cells.v"
tracing_off -file "*/shim.sv"
tracing_off -file "*/window.sv"
tracing_off -file "*/tb/*"
tracing_off -file "*/rtl/*"
EOF
echo "netlist and models: $((SECONDS - start)) s"

# build
# -fno-gate avoids an internal error of Verilator 5.046 (V3Localize) in the
# benches' forked tasks once anything is traced.
start=$SECONDS
rm -rf "$work/obj"
timeout 1800 verilator --cc --exe --build --timing -j 4 -fno-gate -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --trace-saif --trace-underscore --timescale 1ns/1ps --top-module activity_harness -Mdir "$work/obj" -o harness \
  "$work/harness/trace.vlt" "$work/harness/harness.sv" "$work/harness/window.sv" "$work/harness/shim.sv" \
  "${models[@]/#/$PWD/}" "${rtl[@]/#/$PWD/}" "${bench_files[@]/#/$PWD/}" "$work/harness/netlist.v" "$work/cells.v" \
  "$work/harness/main.cpp" \
  >"$work/build.log" 2>&1 || fail "verilator build, see $work/build.log"
echo "build: $((SECONDS - start)) s"

# sustained workload
start=$SECONDS
rm -f "$work/before.saif" "$work/window.saif"
timeout 1800 "$work/obj/harness" +test=sustained +period_ns=$period_ns \
  +activity_before="$work/before.saif" +activity_window="$work/window.saif" >"$work/run.log" 2>&1 ||
  fail "simulation, exit code $?, see $work/run.log"
grep -q "^BENCH PASS" "$work/run.log" || fail "the bench did not pass, see $work/run.log"
grep "^ACTIVITY window" "$work/run.log"
echo "simulation: $((SECONDS - start)) s"

python3 scripts/activity_saif.py --before "$work/before.saif" --window "$work/window.saif" --level $level \
  --out "$output.tmp" || fail "activity from the SAIF files"
mv "$output.tmp" "$output"
echo "ACTIVITY PASS $level $output"
