export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
include $(PROJECT_DIR)/flow/common.mk

export DESIGN_NAME = cdr_lane
export DESIGN_NICKNAME = cdr_lane

# sources, in the order that the design description gives
CDR_LANE_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/designs/cdr_lane.json'))['files']))" 2>/dev/null)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(CDR_LANE_SOURCES))
export SDC_FILE = $(PROJECT_DIR)/constraints/cdr_lane_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# sizing parameter
# Left to the RTL's default unless the sweep sets it.
ifneq ($(FFE_TAPS),)
export VERILOG_TOP_PARAMS = FFE_TAPS $(FFE_TAPS)
endif
