#!/bin/bash
# tests/cases/flat_timing_bad/run.sh
# Runs the flat timing check on faulty inputs derived from the real ones and
# passes only when every fault is reported as a failure.
cd "$(dirname "$0")/../../.."
project=$PWD
out=${BAD_DIR:-$project/build/figures/flat_timing_bad}
top_netlist=${TOP_NETLIST:-$project/build/alkaid_cdr/final.v}
top_spef=${TOP_SPEF:-$project/build/alkaid_cdr/final.spef}
tile_netlist=${TILE_NETLIST:-$project/build/cdr_lane/final.v}
tile_spef=${TILE_SPEF:-$project/build/cdr_lane/final.spef}
rm -rf "$out"
mkdir -p "$out"
for file in "$top_netlist" "$top_spef" "$tile_netlist" "$tile_spef"; do
  if [ ! -r "$file" ]; then
    echo "cannot make the faulty inputs: $file missing"
    exit 1
  fi
done

# constraints
# clk at 450 ps, no output delay on the PCS ports, and the clock paths' late
# delays doubled, for the loop, constraint and insertion lines. The insertion
# is counted from the port, so a source latency would not show there.
sed -e 's/-name clk -period 941 /-name clk -period 450 /' \
  -e '/pcs_data\* pcs_valid\*/d' constraints/alkaid_cdr_func.sdc >"$out/short_period.sdc"
echo 'set_timing_derate -clock -late 2.0' >>"$out/short_period.sdc"
if ! grep -q -- '-period 450' "$out/short_period.sdc" || grep -q 'pcs_data\*' "$out/short_period.sdc"; then
  echo "the functional SDC no longer has the lines that the faults replace"
  exit 1
fi

# ADC registers late
# The ADC registers' own tree is slowed threefold on late paths, which puts
# their mean arrival after the tile's.
cp constraints/alkaid_cdr_func.sdc "$out/adc_late.sdc"
echo 'set_timing_derate -clock -late 3.0 [get_cells {clock_trunk_adc_* clkbuf_*_clock_trunk_adc_*}]' >>"$out/adc_late.sdc"

# netlist and parasitics
# One tile cell names a master that no library has, and the tile's SPEF keeps
# only its first 1,000 nets.
sed -e '0,/^ INVx1_ASAP7_75t_L /s// INVx1_ASAP7_75t_UNKNOWN /' "$tile_netlist" >"$out/tile_unknown_cell.v"
awk '/^\*D_NET/ { nets++; keep = nets <= 1000 } !nets || keep { print }' "$tile_spef" >"$out/tile_partial.spef"
if ! grep -q INVx1_ASAP7_75t_UNKNOWN "$out/tile_unknown_cell.v"; then
  echo "the tile netlist has no INVx1_ASAP7_75t_L to rename"
  exit 1
fi

run() {
  local name=$1
  shift
  env REPORT_DIR="$out/$name" MODE=func CORNER=SS \
    TOP_NETLIST="$top_netlist" TOP_SPEF="$top_spef" TILE_NETLIST="$tile_netlist" TILE_SPEF="$tile_spef" "$@" \
    sta -threads 2 -no_init -no_splash -exit scripts/flat_timing.tcl >"$out/$name.log" 2>&1
  echo $? >"$out/$name.status"
}

run missing_file TOP_NETLIST="$out/missing.v" &
run short_period SDC="$out/short_period.sdc" &
run netlist_spef TILE_NETLIST="$out/tile_unknown_cell.v" TILE_SPEF="$out/tile_partial.spef" &
run adc_late SDC="$out/adc_late.sdc" &
wait

# each faulty run must end with its verdict, exit non-zero and name its fault
missed=0
expect() {
  local name=$1
  shift
  local status
  status=$(cat "$out/$name.status")
  if [ "$status" -eq 0 ] || ! grep -q "^flat timing func_SS: .* failed" "$out/$name.log"; then
    echo "MISS $name: exit $status, no failing verdict"
    missed=$((missed + 1))
  fi
  for line in "$@"; do
    if grep -q "^FAIL $line" "$out/$name.log"; then
      echo "seen $name: $(grep "^FAIL $line" "$out/$name.log" | head -1 | cut -c1-150)"
    else
      echo "MISS $name: no 'FAIL $line'"
      missed=$((missed + 1))
    fi
  done
}

expect missing_file "inputs"
expect short_period "constraints" "loop integrator lane 0" "loop phase lane 0" \
  "loop integrator lane 7" "loop phase lane 7" "insertion clk"
expect netlist_spef "link" "parasitics"
expect adc_late "balance ADC registers"

if [ "$missed" -ne 0 ]; then
  echo "flat timing on faulty inputs: $missed expected failures not seen"
  exit 1
fi
echo "flat timing on faulty inputs: every fault failed the check"
