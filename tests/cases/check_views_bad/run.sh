#!/bin/bash
# tests/cases/check_views_bad/run.sh [VIEWS]
# Runs the view check on a faulty copy of the hand-off views and passes only
# when every fault is reported as a failure.
cd "$(dirname "$0")/../../.."
views=${1:-${VIEWS:-$PWD/build/handoff}}
out=${BAD_DIR:-$PWD/build/check_views_bad}
rm -rf "$out"
mkdir -p "$out/handoff"
for level in cdr_lane alkaid_cdr; do
  if [ ! -d "$views/$level" ]; then
    echo "cannot make the faulty views: $views/$level missing"
    exit 1
  fi
  mkdir -p "$out/handoff/$level"
  for file in "$views/$level"/*; do
    ln -s "$(realpath "$file")" "$out/handoff/$level/"
  done
done

# faults
# The top's LEF loses pin adc_data[5]. The tile's slow Liberty loses every
# arc of adc_data[9] and has 200 ps more setup at adc_data[5].
python3 - "$views" "$out/handoff" <<'PYTHON' || exit 1
import re
import sys

views, faulty = sys.argv[1:]

lef = open(f"{views}/alkaid_cdr/alkaid_cdr.lef").read()
lef, count = re.subn(r"\n  PIN adc_data\[5\]\n.*?\n  END adc_data\[5\]\n", "\n", lef, flags=re.S)
if count != 1:
    sys.exit("the top's LEF has no pin adc_data[5] to remove")

lib = open(f"{views}/cdr_lane/cdr_lane_slow.lib").read()
start = lib.index('pin("adc_data[9]")')
end = lib.index("pin(", start + 1)
block = re.sub(r"\n\s*timing\(\) \{.*\n\s*\}\n(?=\s*\}\s*$)", "\n", lib[start:end], flags=re.S)
if "timing()" in block:
    sys.exit("the tile's Liberty arcs of adc_data[9] were not removed")
lib = lib[:start] + block + lib[end:]

start = lib.index('pin("adc_data[5]")')
setup = lib.index("timing_type : setup_rising;", start)
later = lambda match: f'values("{float(match.group(1)) + 200.0:.5f}")'
head, tail = lib[:setup], lib[setup:]
tail = re.sub(r'values\("([-\d.]+)"\)', later, tail, count=2)
lib = head + tail

for name, text in ((f"{faulty}/alkaid_cdr/alkaid_cdr.lef", lef), (f"{faulty}/cdr_lane/cdr_lane_slow.lib", lib)):
    open(name + ".faulty", "w").write(text)
PYTHON
for name in alkaid_cdr/alkaid_cdr.lef cdr_lane/cdr_lane_slow.lib; do
  rm "$out/handoff/$name"
  mv "$out/handoff/$name.faulty" "$out/handoff/$name"
done

REPORT_DIR=$out/report scripts/check_views.sh "$out/handoff" >"$out/check_views.log" 2>&1
status=$?

missed=0
if [ "$status" -eq 0 ]; then
  echo "MISS the view check passed the faulty views"
  missed=$((missed + 1))
fi
for line in "pins alkaid_cdr .*Liberty only: adc_data\[5\] input" "measured .*not measured: adc_data\[9\] setup" \
  "compared .*none in the view for adc_data\[9\] setup" "agreement .*adc_data\[5\] setup"; do
  if grep -q "^FAIL $line" "$out/check_views.log"; then
    echo "seen $(grep "^FAIL $line" "$out/check_views.log" | head -1 | cut -c1-150)"
  else
    echo "MISS no 'FAIL $line'"
    missed=$((missed + 1))
  fi
done

if [ "$missed" -ne 0 ]; then
  echo "view check on faulty views: $missed expected failures not seen, see $out/check_views.log"
  exit 1
fi
echo "view check on faulty views: every fault failed the check"
