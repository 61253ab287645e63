#!/bin/bash
# tests/cases/physical_figures_bad/run.sh
# Runs the physical figures on faulty copies of the routed databases and
# passes only when every figure fails.
cd "$(dirname "$0")/../../.."
project=$PWD
out=${BAD_DIR:-$project/build/figures/physical_figures_bad}
export TILE_DB=${TILE_DB:-$project/build/cdr_lane/final.odb}
export TOP_DB=${TOP_DB:-$project/build/alkaid_cdr/final.odb}
rm -rf "$out"
mkdir -p "$out"
if ! OUT_DIR=$out openroad -no_init -exit tests/cases/physical_figures_bad/make_bad.tcl >"$out/make_bad.log" 2>&1 ||
  [ ! -r "$out/cdr_lane_bad.odb" ] || [ ! -r "$out/alkaid_cdr_bad.odb" ]; then
  echo "cannot make the faulty databases, last lines of $out/make_bad.log:"
  tail -5 "$out/make_bad.log"
  exit 1
fi
grep -E '^(cdr_lane|alkaid_cdr):' "$out/make_bad.log"

TILE_DB=$out/cdr_lane_bad.odb TOP_DB=$out/alkaid_cdr_bad.odb \
  openroad -no_init -exit scripts/physical_figures.tcl >"$out/physical_figures.log" 2>&1
status=$?

missed=0
if [ "$status" -eq 0 ] || ! grep -q '^physical figures: .* failed' "$out/physical_figures.log"; then
  echo "MISS exit $status, no failing verdict"
  missed=$((missed + 1))
fi
for line in "routing cdr_lane" "routing alkaid_cdr" "slvt cdr_lane" "slvt alkaid_cdr" "slvt macro" \
  "utilization cdr_lane" "tile row" "channels" "aspect alkaid_cdr"; do
  if grep -q "^FAIL $line " "$out/physical_figures.log"; then
    echo "seen $(grep "^FAIL $line " "$out/physical_figures.log" | cut -c1-150)"
  else
    echo "MISS no 'FAIL $line'"
    missed=$((missed + 1))
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "physical figures on faulty databases: $missed expected failures not seen"
  exit 1
fi
echo "physical figures on faulty databases: every fault failed the check"
