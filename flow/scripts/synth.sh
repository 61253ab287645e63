#!/bin/bash
# synth.sh DESIGN BUILD [MAKE_VARIABLE=VALUE...]
# Synthesis in ORFS from a clean start, then its netlist and database are
# copied to the flow's own stage files.
set -euo pipefail

design=$1
build=$2
shift 2
project_dir=$(cd "$(dirname "$0")/../.." && pwd)
results=$build/orfs/results/asap7/$design/base

make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project_dir/flow/$design.mk" \
  WORK_HOME="$build/orfs" NUM_CORES=4 "$@" clean_synth
make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$project_dir/flow/$design.mk" \
  WORK_HOME="$build/orfs" NUM_CORES=4 "$@" synth
cp "$results/1_2_yosys.v" "$build/1_synth.v"
cp "$build/orfs/reports/asap7/$design/base/synth_stat.txt" "$build/1_synth_stat.txt"
cp "$results/1_synth.odb" "$build/1_synth.odb"
