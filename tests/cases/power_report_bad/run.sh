#!/bin/bash
# tests/cases/power_report_bad/run.sh
# Runs the tile's power report on faulty copies of its activity file and
# passes only when the report stops on each of them.
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp
out=build/power_report/bad
tile_db=${TILE_DB:-build/cdr_lane/final.odb}
activity=build/power_report/activity/cdr_lane_$(basename "$tile_db" .odb).act
spef=${tile_db%.odb}.spef
rm -rf "$out"
mkdir -p "$out"

if [ ! -s "$activity" ] && ! scripts/activity.sh cdr_lane "$tile_db" "$activity" >"$out/activity.log" 2>&1; then
  echo "cannot make the tile's activity, last lines of $out/activity.log:"
  tail -5 "$out/activity.log"
  exit 1
fi
if ! python3 tests/cases/power_report_bad/make_bad.py "$activity" "$out"; then
  echo "cannot make the faulty activity files"
  exit 1
fi

run() {
  local name=$1 file=$2
  LEVEL=cdr_lane DATABASE=$tile_db SPEF=$spef ACTIVITY=$file CORNER=SS OUTPUT=$out/$name.txt \
    openroad -no_init -exit scripts/power_report.tcl >"$out/$name.log" 2>&1
  echo $? >"$out/$name.status"
}

run missing_file "$out/none.act"
run missing_net "$out/missing_net.act"
run unparsable "$out/unparsable.act"

# each run must exit non-zero, write no report and name its fault
missed=0
expect() {
  local name=$1 message=$2
  if [ "$(cat "$out/$name.status")" -ne 0 ] && [ ! -e "$out/$name.txt" ] &&
    grep -q "^POWER REPORT FAIL .*$message" "$out/$name.log"; then
    echo "seen $name: $(grep "^POWER REPORT FAIL" "$out/$name.log" | cut -c1-150)"
  else
    echo "MISS $name: exit $(cat "$out/$name.status"), no 'POWER REPORT FAIL ... $message'"
    missed=$((missed + 1))
  fi
}

expect missing_file "no activity file"
expect missing_net "1 of the database's nets have no line"
expect unparsable "cannot be parsed"

if [ "$missed" -ne 0 ]; then
  echo "power report on faulty activity files: $missed expected failures not seen"
  exit 1
fi
echo "power report on faulty activity files: every fault stopped the report"
