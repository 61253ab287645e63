#!/bin/bash
# scripts/flat_timing.sh [SESSION ...]
# Runs the flat timing sessions side by side, one thread each, and prints
# their results. A session is MODE_CORNER; func_SS and func_FF run by
# default. Shift mode is timed per level by sign-off. In a flat session
# OpenSTA passes no rising edge through a clock gate whose scan enable is
# held at 1, so every gated register would be unclocked there.
cd "$(dirname "$0")/.."
export REPORT_DIR=${REPORT_DIR:-$PWD/build/figures/flat_timing}
mkdir -p "$REPORT_DIR"
sessions=${*:-func_SS func_FF}

for session in $sessions; do
  MODE=${session%_*} CORNER=${session#*_} \
    sta -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl >"$REPORT_DIR/$session.log" 2>&1 &
done
wait

failed=0
for session in $sessions; do
  log=$REPORT_DIR/$session.log
  echo "== $session ($log)"
  grep -E '^(PASS|FAIL|     )' "$log"
  # a session that ends without its verdict has crashed
  if ! verdict=$(grep -E "^flat timing $session: " "$log"); then
    echo "FAIL session                        no verdict, last lines of the log:"
    tail -5 "$log" | sed 's/^/     /'
    failed=$((failed + 1))
  elif [[ $verdict != *"all passed" ]]; then
    echo "$verdict"
    failed=$((failed + 1))
  else
    echo "$verdict"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "flat timing: $failed of $(echo $sessions | wc -w) sessions failed"
  exit 1
fi
echo "flat timing: every session passed"
