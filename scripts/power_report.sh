#!/bin/bash
# usage: scripts/power_report.sh [cdr_lane|alkaid_cdr|all]
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

target=${1:-all}
out=build/power_report
tile_db=${TILE_DB:-build/cdr_lane/final.odb}
top_db=${TOP_DB:-build/alkaid_cdr/final.odb}

fail() {
  echo "POWER REPORT FAIL $*"
  exit 1
}

# A database's activity is made once, named after it and stamped with its
# path and time. The SPEF that sits beside a database under the same name is
# its parasitics, and a database without one (placed, clock tree, global
# route) gets estimates.
report() {
  local level=$1 database=$2
  [ -f "$database" ] || fail "no database $database"
  local activity=$out/activity/${level}_$(basename "$database" .odb).act
  local stamp
  stamp="$(realpath "$database") $(stat -c %Y "$database")"
  local spef=${database%.odb}.spef
  [ -f "$spef" ] || spef=""
  mkdir -p $out/activity

  if [ ! -s "$activity" ] || [ "$(cat "$activity.database" 2>/dev/null)" != "$stamp" ]; then
    rm -f "$activity.database"
    local start=$SECONDS
    scripts/activity.sh $level "$database" "$activity" || fail "$level activity"
    echo "$stamp" >"$activity.database"
    echo "$level activity: $((SECONDS - start)) s"
  fi

  for corner in SS TT; do
    local start=$SECONDS
    LEVEL=$level DATABASE=$database SPEF=$spef ACTIVITY=$activity CORNER=$corner OUTPUT=$out/${level}_$corner.txt \
      timeout 3600 openroad -no_init -exit scripts/power_report.tcl >$out/${level}_$corner.log 2>&1
    local result=$?
    grep "^POWER REPORT" $out/${level}_$corner.log
    [ $result -eq 0 ] && grep -q "^POWER REPORT PASS" $out/${level}_$corner.log ||
      fail "$level at $corner, exit code $result, see $out/${level}_$corner.log"
    echo "$level report at $corner: $((SECONDS - start)) s"
  done
}

case $target in
  cdr_lane) report cdr_lane "$tile_db" ;;
  alkaid_cdr) report alkaid_cdr "$top_db" ;;
  all)
    report cdr_lane "$tile_db"
    report alkaid_cdr "$top_db" ;;
  *) fail "unknown level $target" ;;
esac
