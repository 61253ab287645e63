#!/bin/bash
# Sign-off of both levels on the routed databases, then the project's own
# checks. Every step runs, and the summary lists each step's result.
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/signoff_logs
failed=0
results=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" >"build/signoff_logs/$name.log" 2>&1; then
    results+=("$name: passed")
  else
    failed=$((failed + 1))
    results+=("$name: FAILED, see build/signoff_logs/$name.log")
  fi
  tail -3 "build/signoff_logs/$name.log"
}

# RELEASE=1 runs the main configurations with the release bars, which
# compare their figures with runs/signoff.csv; RECORD=1, in a run without
# RELEASE, writes that file for every configuration, since the
# requirement-8 configurations check their figures against it too.
main_flags=()
lock_flags=()
if [ "${RELEASE:-0}" = 1 ]; then
  main_flags+=(--release)
fi
if [ "${RECORD:-0}" = 1 ]; then
  main_flags+=(--record)
  lock_flags+=(--record)
fi

# The configurations run in the background while the project's own checks
# run in the foreground. The top's power, IR drop and levels read the tile's
# own run, so the top starts once that has ended. The two top runs each hold
# about 30 GB while they check routing, so they run one after the other.
run_config() {
  local name=$1
  shift
  if "$@" >"build/signoff_logs/$name.log" 2>&1; then
    echo passed >"build/signoff_logs/$name.status"
  else
    echo failed >"build/signoff_logs/$name.status"
  fi
}

rm -f build/signoff_logs/*.status
(
  run_config signoff_cdr_lane signoff run signoff/cdr_lane.toml -j 4 "${main_flags[@]}" --out build/signoff/cdr_lane
  run_config signoff_cdr_lane_lock signoff run signoff/cdr_lane_lock.toml -j 4 "${lock_flags[@]}" --out build/signoff/cdr_lane_lock
) &
(
  while [ ! -e build/signoff_logs/signoff_cdr_lane.status ]; do
    sleep 10
  done
  run_config signoff_alkaid_cdr signoff run signoff/alkaid_cdr.toml -j 4 "${main_flags[@]}" --out build/signoff/alkaid_cdr
  run_config signoff_alkaid_cdr_lock signoff run signoff/alkaid_cdr_lock.toml -j 4 "${lock_flags[@]}" --out build/signoff/alkaid_cdr_lock
) &

step four_state make four-state
step four_state_bad make four-state-bad
step loop_latency make loop-latency
step loop_latency_bad make loop-latency-bad
step scan_shift make scan-shift
step scan_shift_bad make scan-shift-bad
step flat_timing make flat-timing
step flat_timing_bad make flat-timing-bad
step physical_figures make physical-figures
step physical_figures_bad make physical-figures-bad
step check_views make check-views
step check_views_bad make check-views-bad
step manifest_bad make manifest-bad
step mutant_survivors make mutant-survivors
step mutant_survivors_bad make mutant-survivors-bad

wait

for name in signoff_cdr_lane signoff_alkaid_cdr signoff_cdr_lane_lock signoff_alkaid_cdr_lock; do
  echo "== $name"
  if [ "$(cat "build/signoff_logs/$name.status" 2>/dev/null)" = passed ]; then
    results+=("$name: passed")
  else
    failed=$((failed + 1))
    results+=("$name: FAILED, see build/signoff_logs/$name.log")
  fi
  tail -3 "build/signoff_logs/$name.log"
done

printf '%s\n' "${results[@]}"
echo "$failed steps failed"
[ "$failed" -eq 0 ]
