PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(PROJECT_ROOT)/flow/common.mk

export DESIGN_NAME = cgra_top
export PLATFORM = asap7

# the tile's sources only give the black box its ports
TOP_RTL := $(addprefix rtl/, \
  cgra_sync.sv \
  cgra_reset_sync.sv \
  cgra_reg_port.sv \
  cgra_loader.sv \
  cgra_sequencer.sv \
  cgra_sample_edge.sv \
  cgra_result_edge.sv \
  cgra_top.sv)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(TILE_RTL) $(TOP_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/top/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = cgra_tile

# keep the top's modules, so that the floorplan finds the stream edges, the
# sequencer and the register port by instance name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# synthesis at the slow corner, three flavors
export CORNER = WC
export ASAP7_USE_VT
export ABC_CLOCK_PERIOD_IN_PS = 833

# the stock full-adder map and the generic ABC pass are slower at 833 ps
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SKIP_REPORT_METRICS = 1
