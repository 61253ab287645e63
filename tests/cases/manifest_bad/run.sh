#!/bin/bash
# tests/cases/manifest_bad/run.sh
# Runs the manifest generator on a stand-in hand-off folder, whole and then
# with one view removed and one view empty, and passes only when the whole
# folder gets a manifest and each faulty one fails without one.
cd "$(dirname "$0")/../../.."
out=${BAD_DIR:-build/manifest_bad}
rm -rf "$out"
mkdir -p "$out"

# stand-in views and databases
for level in cdr_lane alkaid_cdr; do
  mkdir -p "$out/handoff/$level" "$out/build/$level"
  echo "$level database" >"$out/build/$level/final.odb"
  for name in $level.gds $level.lef ${level}_slow.lib ${level}_typical.lib ${level}_fast.lib \
    $level.v $level.spef ${level}_func.sdc ${level}_shift.sdc; do
    echo "$name" >"$out/handoff/$level/$name"
  done
done

missed=0
run() {
  local name=$1
  python3 scripts/manifest.py "$out/handoff" --build "$out/build" >"$out/$name.log" 2>&1
  echo $?
}

status=$(run whole)
views=$(grep -c '^view ' "$out/handoff/MANIFEST" 2>/dev/null)
if [ "$status" -ne 0 ] || [ "$views" != 18 ]; then
  echo "MISS whole: exit $status, ${views:-no} view lines, expected 0 and 18"
  cat "$out/whole.log"
  missed=$((missed + 1))
else
  echo "seen whole: $(tail -1 "$out/whole.log")"
fi

expect() {
  local name=$1 line=$2
  local status
  status=$(run "$name")
  if [ "$status" -eq 0 ] || [ -e "$out/handoff/MANIFEST" ] || ! grep -qF "manifest: $line" "$out/$name.log"; then
    echo "MISS $name: exit $status, expected a failure naming '$line' and no manifest"
    cat "$out/$name.log"
    missed=$((missed + 1))
  else
    echo "seen $name: exit $status, $(grep -F "manifest: $line" "$out/$name.log")"
  fi
}

rm "$out/handoff/alkaid_cdr/alkaid_cdr_slow.lib"
expect removed "alkaid_cdr/alkaid_cdr_slow.lib: missing"

echo "alkaid_cdr_slow.lib" >"$out/handoff/alkaid_cdr/alkaid_cdr_slow.lib"
: >"$out/handoff/cdr_lane/cdr_lane.lef"
expect empty "cdr_lane/cdr_lane.lef: empty"

if [ "$missed" -ne 0 ]; then
  echo "manifest on faulty folders: $missed expected results not seen"
  exit 1
fi
echo "manifest on faulty folders: every fault failed the generator"
