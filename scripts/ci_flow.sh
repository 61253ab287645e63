#!/bin/bash
# Tile flow through placement, the floorplan check on its result and on a
# faulty copy, and the early sign-off run. The placement stage itself stops
# on an SDC name that matches nothing, an unconstrained endpoint, an illegal
# placement or a cell off the supply nets.
set -euo pipefail
cd "$(dirname "$0")/.."

make -f flow/Makefile.flow cdr_lane-place
make -f flow/Makefile.flow cdr_lane-check
make -f flow/Makefile.flow cdr_lane-check-fault
make -f flow/Makefile.flow cdr_lane-signoff-early
