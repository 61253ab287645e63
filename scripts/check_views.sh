#!/bin/bash
# scripts/check_views.sh [VIEWS]
# Checks the hand-off views as their users read them: the top's views in an
# SoC session, and the tile's slow Liberty against flat timing of one lane.
cd "$(dirname "$0")/.."
export VIEWS=${1:-${VIEWS:-$PWD/build/handoff}}
export REPORT_DIR=${REPORT_DIR:-$PWD/build/check_views}
mkdir -p "$REPORT_DIR"
rm -f "$REPORT_DIR/tile_view.figures"

openroad -no_init -exit scripts/check_views_top.tcl >"$REPORT_DIR/top.log" 2>&1 &
top=$!
SIDE=view sta -threads 1 -no_init -no_splash -exit scripts/check_views_tile.tcl >"$REPORT_DIR/tile_view.log" 2>&1
SIDE=flat sta -threads 2 -no_init -no_splash -exit scripts/check_views_tile.tcl >"$REPORT_DIR/tile_flat.log" 2>&1
wait $top

failed=0
for session in top tile_view tile_flat; do
  log=$REPORT_DIR/$session.log
  echo "== $session ($log)"
  grep -E '^(PASS|FAIL|     )' "$log"
  # a session that ends without its verdict has crashed
  if ! verdict=$(grep -E '^view check ' "$log"); then
    echo "FAIL session             no verdict, last lines of the log:"
    tail -5 "$log" | sed 's/^/     /'
    failed=$((failed + 1))
  else
    echo "$verdict"
    [[ $verdict == *"all passed" ]] || failed=$((failed + 1))
  fi
  if grep -q '^\[ERROR' "$log"; then
    echo "FAIL errors              $(grep -c '^\[ERROR' "$log") tool errors in the log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "view check: $failed failed"
  exit 1
fi
echo "view check: every session passed"
