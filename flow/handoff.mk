# hand-off views of the top and the tile
# They are read from a finished build, after make signoff. Its files are named
# by absolute path, so that make finds no rule for them and never reruns a
# flow stage: a missing input stops the hand-off with "No rule to make
# target".
HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
BUILT := $(CURDIR)/build
BUILT_SIGNOFF := $(BUILT)/signoff
HANDOFF_THREADS ?= 3
HANDOFF_OPENROAD := openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA := sta -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_CORNERS := ss tt ff

SIGNOFF_CORNER.ss := SS
SIGNOFF_CORNER.tt := TT
SIGNOFF_CORNER.ff := FF
CORNER_LIBS.ss := $(SLOW_LIBS)
CORNER_LIBS.tt := $(TYPICAL_LIBS)
CORNER_LIBS.ff := $(FAST_LIBS)

.PHONY: handoff handoff-compare

define handoff_run
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff $(1)"
	@start=$$(date +%s); \
	if ! ( $(2) ) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; then tail -n 30 $(HANDOFF_DIR)/logs/$(1).log; echo "handoff $(1) failed, log in $(HANDOFF_DIR)/logs/$(1).log"; exit 1; fi; \
	echo "handoff $(1) $$(( $$(date +%s) - start )) s" | tee $(HANDOFF_DIR)/logs/$(1).time
endef

define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# top: layout, netlist, parasitics and constraints as signed off
# The SPEF files are sign-off's own, as it timed them. It extracts once with
# the kit's single rule set and writes the same parasitics for each corner.
$(eval $(call handoff_copy,top/cgra_top.gds,$(BUILT)/top/final.gds))
$(eval $(call handoff_copy,top/cgra_top.v,$(BUILT)/top/final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,top/cgra_top_$(corner).spef,$(BUILT_SIGNOFF)/cgra_top/parasitics/$(SIGNOFF_CORNER.$(corner)).spef)))
$(foreach mode,func shift,$(eval $(call handoff_copy,top/cgra_top_$(mode).sdc,constraints/top/$(mode).sdc)))
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,top/resolved/cgra_top_$(mode)_$(corner).sdc,$(BUILT_SIGNOFF)/cgra_top/timing/$(mode)/$(SIGNOFF_CORNER.$(corner))/effective.sdc))))

# tile: the views that the top was built on
$(eval $(call handoff_copy,tile/cgra_tile.gds,$(BUILT)/tile/final.gds))
$(eval $(call handoff_copy,tile/cgra_tile.v,$(BUILT)/tile/final.v))
$(eval $(call handoff_copy,tile/cgra_tile.lef,$(BUILT)/tile/views/cgra_tile.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,tile/cgra_tile_$(corner).lib,$(BUILT)/tile/views/cgra_tile_$(corner).lib)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,tile/cgra_tile_$(corner).spef,$(BUILT_SIGNOFF)/cgra_tile/parasitics/$(SIGNOFF_CORNER.$(corner)).spef)))

# top abstract, with the supply straps on M9 as pins and not obstructions
$(HANDOFF_DIR)/top/cgra_top.lef: $(BUILT)/top/final.odb scripts/handoff_views.tcl scripts/handoff_common.tcl scripts/handoff_lef.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call handoff_run,top_lef,VIEW=lef TOP_DB=$< VIEW_FILE=$(HANDOFF_WORK)/cgra_top_bloated.lef \
	  DETAIL_FILE=$(HANDOFF_WORK)/cgra_top_detailed.lef $(HANDOFF_OPENROAD) scripts/handoff_views.tcl && \
	  python3 scripts/handoff_lef.py $(HANDOFF_WORK)/cgra_top_bloated.lef $(HANDOFF_WORK)/cgra_top_detailed.lef $@)

# top timing models, late and early, each corner in sessions of its own
# The tiles inside are timed by the views that the top was built on.
define top_model
$(HANDOFF_DIR)/top/cgra_top_$(1).lib $(HANDOFF_DIR)/top/cgra_top_$(1)_early.lib &: $(BUILT)/top/final.odb \
  $(BUILT)/top/views/cgra_tile_$(1).lib $(BUILT_SIGNOFF)/cgra_top/parasitics/$(SIGNOFF_CORNER.$(1)).spef \
  constraints/top/func.sdc scripts/handoff_views.tcl scripts/handoff_common.tcl scripts/handoff_liberty.py
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	$$(call handoff_run,top_$(1),export VIEW=$(1) TOP_DB=$(BUILT)/top/final.odb \
	  VIEW_LIBS='$(CORNER_LIBS.$(1)) $(BUILT)/top/views/cgra_tile_$(1).lib' \
	  VIEW_SPEF=$(BUILT_SIGNOFF)/cgra_top/parasitics/$(SIGNOFF_CORNER.$(1)).spef \
	  SLEW_FILE=$(HANDOFF_WORK)/cgra_top_$(1).slews VIEW_FILE=$(HANDOFF_WORK)/cgra_top_$(1).written.lib \
	  ARCS_FILE=$(HANDOFF_WORK)/cgra_top_$(1).arcs && \
	  STEP=slews $(HANDOFF_OPENROAD) scripts/handoff_views.tcl && \
	  STEP=model $(HANDOFF_OPENROAD) scripts/handoff_views.tcl && \
	  python3 scripts/handoff_liberty.py $(HANDOFF_WORK)/cgra_top_$(1).written.lib $(HANDOFF_WORK)/cgra_top_$(1).arcs \
	    $(HANDOFF_DIR)/top/cgra_top_$(1).lib $(HANDOFF_DIR)/top/cgra_top_$(1)_early.lib)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_model,$(corner))))

# scan chains, traced in both final databases
$(HANDOFF_DIR)/top/cgra_top_scan.json: $(BUILT)/top/final.odb $(BUILT)/tile/final.odb scripts/handoff_scan.py
	@mkdir -p $(@D)
	$(call handoff_run,scan,openroad -python -no_splash -exit scripts/handoff_scan.py $(BUILT)/top/final.odb $(BUILT)/tile/final.odb $@)

# models against sign-off's flat view at the ports, at SS and FF
# The flat view reads the Liberty that sign-off read, its copies where it
# wrote its own.
signoff_libs = $(foreach lib,$(1),$(firstword $(wildcard $(BUILT_SIGNOFF)/cgra_top/liberty$(lib)) $(lib)))

define compare_corner
$(HANDOFF_WORK)/compare_flat_$(1).tsv: $(BUILT)/top/final.odb $(BUILT)/top/views/cgra_tile_$(1).lib \
  $(BUILT_SIGNOFF)/cgra_top/parasitics/$(SIGNOFF_CORNER.$(1)).spef constraints/top/func.sdc \
  scripts/handoff_compare.tcl scripts/handoff_common.tcl
	@mkdir -p $$(@D)
	$$(call handoff_run,compare_flat_$(1),VIEW=flat TOP_DB=$(BUILT)/top/final.odb \
	  COMPARE_LIBS='$$(call signoff_libs,$(CORNER_LIBS.$(1))) $(BUILT)/top/views/cgra_tile_$(1).lib' \
	  COMPARE_SPEF=$(BUILT_SIGNOFF)/cgra_top/parasitics/$(SIGNOFF_CORNER.$(1)).spef RESULT=$$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_compare.tcl)

$(HANDOFF_WORK)/compare_written_$(1).tsv: $(HANDOFF_DIR)/top/cgra_top_$(1).lib $(BUILT)/top/final.v \
  constraints/top/func.sdc scripts/handoff_compare.tcl scripts/handoff_common.tcl
	$$(call handoff_run,compare_written_$(1),VIEW=model MODEL=$(HANDOFF_WORK)/cgra_top_$(1).written.lib MODEL_EARLY= \
	  NETLIST=$(BUILT)/top/final.v COMPARE_LIBS='$(CORNER_LIBS.$(1))' RESULT=$$@ $(HANDOFF_STA) scripts/handoff_compare.tcl)

$(HANDOFF_WORK)/compare_late_$(1).tsv: $(HANDOFF_DIR)/top/cgra_top_$(1).lib $(BUILT)/top/final.v \
  constraints/top/func.sdc scripts/handoff_compare.tcl scripts/handoff_common.tcl
	$$(call handoff_run,compare_late_$(1),VIEW=model MODEL=$$< MODEL_EARLY= NETLIST=$(BUILT)/top/final.v \
	  COMPARE_LIBS='$(CORNER_LIBS.$(1))' RESULT=$$@ $(HANDOFF_STA) scripts/handoff_compare.tcl)

$(HANDOFF_WORK)/compare_early_$(1).tsv: $(HANDOFF_DIR)/top/cgra_top_$(1).lib $(HANDOFF_DIR)/top/cgra_top_$(1)_early.lib \
  $(BUILT)/top/final.v constraints/top/func.sdc scripts/handoff_compare.tcl scripts/handoff_common.tcl
	$$(call handoff_run,compare_early_$(1),VIEW=model MODEL=$$< MODEL_EARLY=$$(word 2,$$^) \
	  NETLIST=$(BUILT)/top/final.v COMPARE_LIBS='$(CORNER_LIBS.$(1))' RESULT=$$@ \
	  $(HANDOFF_STA) scripts/handoff_compare.tcl)
endef
$(foreach corner,ss ff,$(eval $(call compare_corner,$(corner))))

COMPARE_TABLES := $(foreach corner,ss ff,$(foreach view,flat written late early,$(HANDOFF_WORK)/compare_$(view)_$(corner).tsv))

$(HANDOFF_DIR)/compare.txt: $(COMPARE_TABLES) scripts/handoff_compare.py
	python3 scripts/handoff_compare.py $(HANDOFF_WORK) $@

handoff-compare: $(HANDOFF_DIR)/compare.txt

# manifest
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/, \
  top/cgra_top.gds top/cgra_top.v top/cgra_top.lef top/cgra_top_scan.json \
  $(foreach corner,$(HANDOFF_CORNERS),top/cgra_top_$(corner).lib top/cgra_top_$(corner)_early.lib \
    top/cgra_top_$(corner).spef) \
  top/cgra_top_func.sdc top/cgra_top_shift.sdc \
  $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),top/resolved/cgra_top_$(mode)_$(corner).sdc)) \
  tile/cgra_tile.gds tile/cgra_tile.v tile/cgra_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),tile/cgra_tile_$(corner).lib tile/cgra_tile_$(corner).spef) \
  compare.txt)

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --build build --handoff $(HANDOFF_DIR) \
	  --database $(BUILT)/top/final.odb --database $(BUILT)/tile/final.odb \
	  --signoff $(BUILT_SIGNOFF)/cgra_top/report.json --signoff $(BUILT_SIGNOFF)/cgra_tile/report.json \
	  $(HANDOFF_FILES:$(HANDOFF_DIR)/%=%)

handoff: $(HANDOFF_DIR)/MANIFEST.txt
