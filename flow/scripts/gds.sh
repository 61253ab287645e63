#!/bin/bash
# gds.sh DESIGN BUILD_DIR "LEF..." "GDS..."
# Streams BUILD_DIR/final.def to BUILD_DIR/final.gds with the cells' and
# macros' layouts merged in.
set -euo pipefail
design=$1
build=$2
lefs=$3
layouts=$4
platform=$FLOW_HOME/platforms/asap7

# The technology's LEF paths count from the DEF's folder, else the vias are
# lost with only a warning.
mkdir -p "$build/objects"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/objects/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" $lefs \
  --reference-dir "$build"

# The capture SRAM has a LEF view only, and stays an empty cell.
GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz \
  -rd design_name="$design" -rd in_def="$build/final.def" \
  -rd in_files="$layouts" -rd seal_file= -rd out_file="$build/final.gds" \
  -rd tech_file="$build/objects/klayout.lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
