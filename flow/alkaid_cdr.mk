export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
include $(PROJECT_DIR)/flow/common.mk

export DESIGN_NAME = alkaid_cdr
export DESIGN_NICKNAME = alkaid_cdr

# the top's own units; the tile comes in as a black box from its Liberty view
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  alkaid_cdr.sv \
  adc_input.sv \
  capture_control.sv \
  capture_ram.sv \
  clock_gate.sv \
  reset_sync.sv \
  ring_node.sv \
  ring_stage.sv \
  symbol_packer.sv \
  sync_cell.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/alkaid_cdr_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# hardened tile and capture SRAM
CDR_LANE_VIEWS ?= $(PROJECT_DIR)/build/cdr_lane/views
export CDR_LANE_VIEWS
export ADDITIONAL_LEFS = $(CDR_LANE_VIEWS)/cdr_lane.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(CDR_LANE_VIEWS)/cdr_lane_slow.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
