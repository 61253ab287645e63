#!/bin/bash
# The project's test command: model self-checks, the benches with coverage and
# mutants under sign-off, the manifest check on faulty views,
# the four-state and loop latency checks, each also on its faulty input, the
# tile flow through placement with its checks, and the early sign-off runs.
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed ($(tail -1 "build/ci/$name.log"))"
  else
    failed=$((failed + 1))
    echo "   FAILED, last lines of build/ci/$name.log:"
    tail -20 "build/ci/$name.log" | sed 's/^/   /'
  fi
}

step model make model-check
step tile_bench signoff run signoff/cdr_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_cdr_lane
step top_bench signoff run signoff/alkaid_cdr.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_alkaid_cdr
step manifest_bad make manifest-bad
step four_state make four-state
step four_state_bad make four-state-bad
step loop_latency make loop-latency
step loop_latency_bad make loop-latency-bad
step tile_flow scripts/ci_flow.sh
step top_early make -f flow/Makefile.flow alkaid_cdr-signoff-early-synth

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
