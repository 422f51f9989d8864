FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(KIT_DIR)/lib/NLDM

# cell flavors, the first gives the flops, taps and ties
ASAP7_USE_VT := LVT RVT SLVT
VT_TAGS := L R SL

# DFFHQx4 has no scan twin. The platform's config assigns this list, so it
# must reach ORFS on make's command line to take effect.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The constraints source the sign-off command's SDC procedures, so every
# stage that reads them hashes that file too.
SDC_TCL := /opt/signoff/sdc.tcl

# liberty by corner
liberty = $(foreach vt,$(VT_TAGS), \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(strip $(call liberty,SS))
FAST_LIBS := $(strip $(call liberty,FF))
TYPICAL_LIBS := $(strip $(call liberty,TT))

# tile sources, package first
TILE_RTL := $(addprefix rtl/, \
  cgra_pkg.sv \
  cgra_clock_gate.sv \
  cgra_context_store.sv \
  cgra_switchbox.sv \
  cgra_regfile.sv \
  cgra_booth_row.sv \
  cgra_compressor.sv \
  cgra_prefix_adder.sv \
  cgra_pe_multiplier.sv \
  cgra_pe_accumulate.sv \
  cgra_pe_alu.sv \
  cgra_pe.sv \
  cgra_tile.sv)
