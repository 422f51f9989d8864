PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(PROJECT_ROOT)/flow/common.mk

export DESIGN_NAME = cgra_tile
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(TILE_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tile/func.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis at the slow corner, three flavors
export CORNER = WC
export ASAP7_USE_VT
export ABC_CLOCK_PERIOD_IN_PS = 833

# the stock full-adder map and the generic ABC pass are slower at 833 ps
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SKIP_REPORT_METRICS = 1
