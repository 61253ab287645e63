# Alkaid-CDR: simulation, implementation flow, views and sign-off

PYTHON ?= python3
VERILATOR ?= verilator
SIM_DIR := build/sim
PERIOD_NS := 0.941

TILE_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/cdr_lane.json'))['files']))")
TOP_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
SIM_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v
# runs of the sign-off and requirement-8 configurations, each run's
# plusargs joined by commas (test=capture,ring_ns=2.5)
TILE_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(','.join(a.lstrip('+') for a in p.split()) for f in ('designs/cdr_lane.json', 'designs/cdr_lane_lock.json') for p in json.load(open(f))['bench']['plusargs']))")
TOP_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(','.join(a.lstrip('+') for a in p.split()) for f in ('design.json', 'designs/alkaid_cdr_lock.json') for p in json.load(open(f))['bench']['plusargs']))" 2>/dev/null)

.PHONY: all test cases model-check sim-cdr_lane sim-alkaid_cdr signoff-ci signoff views clean
all: views

include flow/Makefile.flow

# reference model and vectors
cases:
	cd model && $(PYTHON) gen_cases.py

model-check:
	cd model && $(PYTHON) -m unittest test_model

# the project's own RTL simulations, with its own cell and SRAM models
$(SIM_DIR)/cdr_lane/Vcdr_lane_tb: $(TILE_RTL) tb/cdr_lane_tb.sv $(SIM_MODELS)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module cdr_lane_tb \
	  -Mdir $(SIM_DIR)/cdr_lane $(SIM_MODELS) $(TILE_RTL) tb/cdr_lane_tb.sv >$(SIM_DIR)/cdr_lane.build.log 2>&1

$(SIM_DIR)/alkaid_cdr/Valkaid_cdr_tb: $(TOP_RTL) tb/alkaid_cdr_tb_pkg.sv tb/alkaid_cdr_tb.sv $(SIM_MODELS)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module alkaid_cdr_tb \
	  -Mdir $(SIM_DIR)/alkaid_cdr $(SIM_MODELS) $(TOP_RTL) tb/alkaid_cdr_tb_pkg.sv tb/alkaid_cdr_tb.sv >$(SIM_DIR)/alkaid_cdr.build.log 2>&1

sim-cdr_lane: $(SIM_DIR)/cdr_lane/Vcdr_lane_tb
	@for run in $(if $(TEST),test=$(TEST),$(TILE_RUNS)); do \
	  $< $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(PERIOD_NS) >$(SIM_DIR)/cdr_lane.$$run.log 2>&1; \
	  echo "cdr_lane $$run: $$(grep -E "^BENCH (PASS|FAIL)" $(SIM_DIR)/cdr_lane.$$run.log | tail -1)"; done

sim-alkaid_cdr: $(SIM_DIR)/alkaid_cdr/Valkaid_cdr_tb
	@for run in $(if $(TEST),test=$(TEST),$(TOP_RUNS)); do \
	  $< $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(PERIOD_NS) >$(SIM_DIR)/alkaid_cdr.$$run.log 2>&1; \
	  echo "alkaid_cdr $$run: $$(grep -E "^BENCH (PASS|FAIL)" $(SIM_DIR)/alkaid_cdr.$$run.log | tail -1)"; done

# four-state reset and loop latency checks in Icarus, the -bad targets pass
# only when the check fails on its faulty copy of the RTL
.PHONY: four-state four-state-bad loop-latency loop-latency-bad
four-state:
	scripts/four_state.sh

four-state-bad:
	scripts/four_state.sh --bad

loop-latency:
	scripts/loop_latency.sh

loop-latency-bad:
	scripts/loop_latency.sh --bad

# sign-off's two mutant survivors: a Yosys proof on farrow_slot and tile
# simulations compared at every output port in every edge; the -bad target
# passes only when nearby mutations are seen at the outputs
.PHONY: mutant-survivors mutant-survivors-bad
mutant-survivors:
	scripts/mutant_survivors.sh

mutant-survivors-bad:
	scripts/mutant_survivors.sh --bad

# scan shift through every chain of the gate netlists (TILE_DB, TOP_DB,
# SCAN_LEVEL); the -bad target passes only when faulty tiles fail
.PHONY: scan-shift scan-shift-bad
scan-shift:
	scripts/scan_shift.sh $(or $(SCAN_LEVEL),all)

scan-shift-bad:
	scripts/scan_shift.sh --bad

# power, cell mix and hold delay cells on the sustained workload (LEVEL,
# TILE_DB, TOP_DB); the -bad target passes only when faulty activity files
# stop the report
.PHONY: power-report power-report-bad
power-report:
	scripts/power_report.sh $(or $(LEVEL),all)

power-report-bad:
	tests/cases/power_report_bad/run.sh

$(SIM_DIR)/cdr_lane/Vcdr_lane_tb $(SIM_DIR)/alkaid_cdr/Valkaid_cdr_tb: | $(SIM_DIR)
$(SIM_DIR):
	mkdir -p $@

# continuous integration
test:
	scripts/test.sh

# hand-off views of both levels and their manifest
# Each level's folder is emptied first, so that the manifest check finds any
# view that the flow no longer writes.
HANDOFF := build/handoff
views: alkaid_cdr-views
	rm -f $(HANDOFF)/MANIFEST
	set -e; for level in cdr_lane alkaid_cdr; do \
	  rm -rf $(HANDOFF)/$$level; \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp build/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp build/$$level/final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/; \
	done
	$(PYTHON) scripts/manifest.py $(HANDOFF)

# the views as their users read them, on the folder that views wrote; each
# -bad target passes only when its check fails on faulty views
.PHONY: check-views check-views-bad manifest-bad
check-views:
	scripts/check_views.sh $(HANDOFF)

check-views-bad:
	tests/cases/check_views_bad/run.sh $(HANDOFF)

manifest-bad:
	tests/cases/manifest_bad/run.sh

# both levels from the sources to GDS, the sign-off command and the
# project's own checks; hours, outside CI
signoff: views
	scripts/signoff.sh

# flat timing and physical figures of the routed levels
.PHONY: flat-timing flat-timing-bad physical-figures physical-figures-bad
flat-timing:
	scripts/flat_timing.sh

physical-figures:
	$(OPENROAD) -no_init -exit scripts/physical_figures.tcl

# both checks must fail on faulty copies of their inputs
flat-timing-bad:
	tests/cases/flat_timing_bad/run.sh

physical-figures-bad:
	tests/cases/physical_figures_bad/run.sh
