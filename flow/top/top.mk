TOP_DIR := build/top
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_VIEWS := $(TOP_DIR)/views
TOP_ORFS_WORK := $(CURDIR)/$(TOP_DIR)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS_WORK)/results/asap7/cgra_top/base
TOP_ORFS_REPORTS := $(TOP_ORFS_WORK)/reports/asap7/cgra_top/base
# the top may run at its own thread count (make signoff runs the tile's
# sign-off beside it)
TOP_THREADS ?= $(THREADS)
TOP_OPENROAD := openroad -no_splash -no_init -threads $(TOP_THREADS) -exit

# tile views
# The top is built on the routed tile's views (make tile-views): its abstract
# and one timing model a corner, each written in a session of its own, with
# the tile's clock tree inside the models. They are copied only when their
# content changes, so that a rebuilt but equal view reruns nothing.
# TILE_VIEW_SOURCE = placed writes models from the placed tile instead, for
# the early top of continuous integration, which has no routed tile.
TILE_VIEW_SOURCE ?= routed
TOP_TILE_LEF := $(TOP_VIEWS)/cgra_tile.lef
TOP_TILE_LIBS := $(TOP_VIEWS)/cgra_tile_ss.lib $(TOP_VIEWS)/cgra_tile_tt.lib $(TOP_VIEWS)/cgra_tile_ff.lib

TOP_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CURDIR)/$(TOP_TILE_LEF)

# signals route on M2 to M7, with M1 inside the cells, and M8 and M9 carry
# power only
TOP_LAYERS := SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7
TOP_CELLS := $(TOP_LAYERS) TAP_CELL=TAPCELL_ASAP7_75t_$(firstword $(VT_TAGS)) \
  TIE_CELL_LOW=TIELOx1_ASAP7_75t_$(firstword $(VT_TAGS)) \
  TIE_CELL_HIGH=TIEHIx1_ASAP7_75t_$(firstword $(VT_TAGS))
TOP_ENV := TOP_DIR=$(TOP_DIR) KIT_DIR=$(KIT_DIR) TOP_LEFS='$(TOP_LEFS)' \
  SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' DONT_USE='$(DONT_USE)' $(TOP_CELLS)

# placement times the tiles by their models
TOP_PLACE_ENV := TOP_DIR=$(TOP_DIR) KIT_DIR=$(KIT_DIR) DONT_USE='$(DONT_USE)' \
  SLOW_LIBS='$(SLOW_LIBS) $(CURDIR)/$(TOP_VIEWS)/cgra_tile_ss.lib' \
  FAST_LIBS='$(FAST_LIBS) $(CURDIR)/$(TOP_VIEWS)/cgra_tile_ff.lib'

.PHONY: top-tile-views top-synth top-floorplan top-pdn top-scan top-place top-check

# A stage's signature is the hash of its inputs and settings, rewritten only
# when that hash changes, so a stage reruns only then.
define top_signature
	@mkdir -p $(TOP_STAMPS)
	@sha256sum $(2) > $(TOP_STAMPS)/$(1).inputs
	@sed -i 's|  $(CURDIR)/|  |' $(TOP_STAMPS)/$(1).inputs
	@{ cat $(TOP_STAMPS)/$(1).inputs; echo '$(3)'; } | sha256sum > $(TOP_STAMPS)/$(1).new
	@if cmp -s $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1).sha; then rm $(TOP_STAMPS)/$(1).new; else mv $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1).sha; fi
endef

define top_run
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "top $(1)"
	@start=$$(date +%s); \
	if ! ( $(2) ) > $(TOP_DIR)/logs/$(1).log 2>&1; then tail -40 $(TOP_DIR)/logs/$(1).log; echo "top $(1) failed, log in $(TOP_DIR)/logs/$(1).log"; exit 1; fi; \
	echo "top $(1) $$(( $$(date +%s) - start )) s" | tee $(TOP_DIR)/reports/$(1).time
endef

ifeq ($(TILE_VIEW_SOURCE),routed)
$(TOP_VIEWS)/%: $(TILE_VIEWS)/% FORCE
	@mkdir -p $(TOP_VIEWS)
	@cmp -s $< $@ || { cp $< $@; echo "top view $* from the routed tile"; }
else
# views of the placed tile
# The abstract comes from the newest tile database, so that floorplan trials
# can start from the tile's floorplan. The timing models need placement.
TILE_STAGES := placed scan pdn floorplan
TILE_ABSTRACT_DB ?= $(firstword $(wildcard $(foreach stage,$(TILE_STAGES),build/tile/$(stage).odb)))
TILE_PLACED_DB ?= build/tile/placed.odb
TILE_HAS_TREE ?= 0
$(TOP_STAMPS)/views_lef.sha: FORCE
	@test -n "$(TILE_ABSTRACT_DB)" || { echo "no tile database under build/tile: run make tile-floorplan"; exit 1; }
	$(call top_signature,views_lef,$(TILE_ABSTRACT_DB) flow/scripts/top_views.tcl)

$(TOP_TILE_LEF): $(TOP_STAMPS)/views_lef.sha
	@mkdir -p $(TOP_VIEWS)
	$(call top_run,views_lef,VIEW=lef TILE_DB=$(TILE_ABSTRACT_DB) VIEW_FILE=$@ $(TOP_OPENROAD) flow/scripts/top_views.tcl)

$(TOP_STAMPS)/views_lib.sha: FORCE
	@test -f $(TILE_PLACED_DB) || { echo "no $(TILE_PLACED_DB): run make tile-place"; exit 1; }
	$(call top_signature,views_lib,$(TILE_PLACED_DB) flow/scripts/top_views.tcl constraints/tile/func.sdc $(SDC_TCL) $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(KIT_DIR)/setRC.tcl,$(TILE_HAS_TREE))

$(TOP_VIEWS)/cgra_tile_ss.lib: $(TOP_STAMPS)/views_lib.sha
	@mkdir -p $(TOP_VIEWS)
	$(call top_run,views_ss,VIEW=ss TILE_DB=$(TILE_PLACED_DB) TILE_HAS_TREE=$(TILE_HAS_TREE) VIEW_FILE=$@ KIT_DIR=$(KIT_DIR) VIEW_LIBS='$(SLOW_LIBS)' $(TOP_OPENROAD) flow/scripts/top_views.tcl)

$(TOP_VIEWS)/cgra_tile_ff.lib: $(TOP_STAMPS)/views_lib.sha
	@mkdir -p $(TOP_VIEWS)
	$(call top_run,views_ff,VIEW=ff TILE_DB=$(TILE_PLACED_DB) TILE_HAS_TREE=$(TILE_HAS_TREE) VIEW_FILE=$@ KIT_DIR=$(KIT_DIR) VIEW_LIBS='$(FAST_LIBS)' $(TOP_OPENROAD) flow/scripts/top_views.tcl)

$(TOP_VIEWS)/cgra_tile_tt.lib: $(TOP_STAMPS)/views_lib.sha
	@mkdir -p $(TOP_VIEWS)
	$(call top_run,views_tt,VIEW=tt TILE_DB=$(TILE_PLACED_DB) TILE_HAS_TREE=$(TILE_HAS_TREE) VIEW_FILE=$@ KIT_DIR=$(KIT_DIR) VIEW_LIBS='$(TYPICAL_LIBS)' $(TOP_OPENROAD) flow/scripts/top_views.tcl)

endif

top-tile-views: $(TOP_TILE_LEF) $(TOP_TILE_LIBS)

# synthesis
# ORFS runs Yosys only. The tile is a black box, so the netlist needs no view.
$(TOP_STAMPS)/synth.sha: FORCE
	$(call top_signature,synth,$(wildcard rtl/*.sv) flow/top/config.mk flow/common.mk constraints/top/func.sdc $(SDC_TCL),$(DONT_USE))

$(TOP_DIR)/synth.v: $(TOP_STAMPS)/synth.sha
	rm -rf $(TOP_ORFS_WORK)
	$(call top_run,synth,$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_ORFS_WORK) \
	  NUM_CORES=$(TOP_THREADS) 'DONT_USE_CELLS=$(DONT_USE)' $(TOP_ORFS_RESULTS)/1_2_yosys.v)
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_DIR)/reports/synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

top-synth: $(TOP_DIR)/synth.v

# floorplan, tiles, pins, strips and taps
$(TOP_STAMPS)/floorplan.sha: $(TOP_DIR)/synth.v $(TOP_TILE_LEF) FORCE
	$(call top_signature,floorplan,$(filter-out FORCE,$^) flow/scripts/top_floorplan.tcl flow/scripts/top_strips.tcl flow/scripts/tile_common.tcl $(TOP_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(KIT_DIR)/openRoad/make_tracks.tcl,$(TOP_CELLS))

$(TOP_DIR)/floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(call top_run,floorplan,$(TOP_ENV) $(TOP_OPENROAD) flow/scripts/top_floorplan.tcl)

top-floorplan: $(TOP_DIR)/floorplan.odb

# power grid and bumps
$(TOP_STAMPS)/pdn.sha: $(TOP_DIR)/floorplan.odb FORCE
	$(call top_signature,pdn,$(filter-out FORCE,$^) flow/scripts/top_pdn.tcl)

$(TOP_DIR)/pdn.odb: $(TOP_STAMPS)/pdn.sha
	$(call top_run,pdn,TOP_DIR=$(TOP_DIR) $(TOP_OPENROAD) flow/scripts/top_pdn.tcl)

top-pdn: $(TOP_DIR)/pdn.odb

# scan flops
# The tile's swap script serves the top as it is, with TILE_DIR pointed at
# the top's folder. The reset synchronizers are DFFASRHQN, which have no
# scan twin, so they are left alone.
$(TOP_STAMPS)/scan.sha: $(TOP_DIR)/pdn.odb FORCE
	$(call top_signature,scan,$(filter-out FORCE,$^) flow/scripts/scan_replace.tcl flow/scripts/tile_common.tcl)

$(TOP_DIR)/scan.odb: $(TOP_STAMPS)/scan.sha
	$(call top_run,scan,TILE_DIR=$(TOP_DIR) $(TOP_OPENROAD) flow/scripts/scan_replace.tcl)

top-scan: $(TOP_DIR)/scan.odb

# placement and timing at SS
$(TOP_STAMPS)/place.sha: $(TOP_DIR)/scan.odb $(TOP_TILE_LIBS) FORCE
	$(call top_signature,place,$(filter-out FORCE,$^) flow/scripts/top_place.tcl flow/scripts/top_strips.tcl flow/scripts/tile_common.tcl constraints/top/func.sdc $(SDC_TCL) $(KIT_TIMING),$(DONT_USE))

$(TOP_DIR)/placed.odb: $(TOP_STAMPS)/place.sha
	$(call top_run,place,$(TOP_PLACE_ENV) $(TOP_OPENROAD) flow/scripts/top_place.tcl)

top-place: $(TOP_DIR)/placed.odb

# floorplan and scan checks
top-check: $(TOP_DIR)/floorplan.odb $(TOP_DIR)/placed.odb
	openroad -python -no_splash -exit scripts/check_top_floorplan.py $(TOP_DIR)/floorplan.odb $(TOP_DIR)/placed.odb

# the floorplan check must reject a top with one tile off the grid
top-check-bad: $(TOP_DIR)/floorplan.odb $(TOP_DIR)/placed.odb
	@mkdir -p $(TOP_DIR)/bad
	openroad -python -no_splash -exit tests/cases/top_floorplan_bad/move_tile.py $(TOP_DIR)/placed.odb $(TOP_DIR)/bad/placed.odb
	@if openroad -python -no_splash -exit scripts/check_top_floorplan.py $(TOP_DIR)/floorplan.odb $(TOP_DIR)/bad/placed.odb > $(TOP_DIR)/bad/check.log 2>&1; then \
	  echo "check_top_floorplan passed a tile off the grid"; exit 1; fi
	@grep -F "tile (1,2) is at" $(TOP_DIR)/bad/check.log
	@echo "check_top_floorplan rejects the moved tile"

# stages after placement
# Each reads the database of the stage before and writes its own, with the
# tiles timed by their views at both corners.
TOP_STAGE_TCL := flow/scripts/top_common.tcl flow/scripts/top_strips.tcl flow/scripts/tile_common.tcl
TOP_STAGE_ENV := $(TOP_PLACE_ENV) $(TOP_LAYERS)
TILE_GDS ?= build/tile/final.gds
TOP_CELL_GDS := $(foreach vt,$(VT_TAGS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: top-clone top-stitch top-cts top-route top-eco top-patch top-patch-eco top-final

# sequencer registers, one copy for each tile column
$(TOP_STAMPS)/clone.sha: $(TOP_DIR)/placed.odb $(TOP_TILE_LIBS) FORCE
	$(call top_signature,clone,$(filter-out FORCE,$^) flow/scripts/top_clone.tcl $(TOP_STAGE_TCL) constraints/top/func.sdc $(SDC_TCL) $(KIT_TIMING),$(DONT_USE) $(TAP_CELL))

$(TOP_DIR)/clone.odb: $(TOP_STAMPS)/clone.sha
	$(call top_run,clone,$(TOP_STAGE_ENV) $(TOP_OPENROAD) flow/scripts/top_clone.tcl)

top-clone: $(TOP_DIR)/clone.odb

# scan chains
$(TOP_STAMPS)/stitch.sha: $(TOP_DIR)/clone.odb $(TOP_TILE_LIBS) FORCE
	$(call top_signature,stitch,$(filter-out FORCE,$^) flow/scripts/top_stitch.tcl $(TOP_STAGE_TCL) constraints/top/func.sdc $(SDC_TCL) $(KIT_TIMING),$(DONT_USE) $(TAP_CELL))

$(TOP_DIR)/stitch.odb: $(TOP_STAMPS)/stitch.sha
	$(call top_run,stitch,$(TOP_STAGE_ENV) $(TOP_OPENROAD) flow/scripts/top_stitch.tcl)

top-stitch: $(TOP_DIR)/stitch.odb

# clock trees and timing repair
$(TOP_STAMPS)/cts.sha: $(TOP_DIR)/stitch.odb $(TOP_TILE_LIBS) FORCE
	$(call top_signature,cts,$(filter-out FORCE,$^) flow/scripts/top_cts.tcl flow/scripts/top_clock.tcl $(TOP_STAGE_TCL) constraints/top/func.sdc $(SDC_TCL) $(KIT_TIMING),$(DONT_USE) $(TAP_CELL))

$(TOP_DIR)/cts.odb: $(TOP_STAMPS)/cts.sha
	$(call top_run,cts,$(TOP_STAGE_ENV) $(TOP_OPENROAD) flow/scripts/top_cts.tcl)

top-cts: $(TOP_DIR)/cts.odb

# global and detailed routing and fill, with groute.odb on the way
$(TOP_STAMPS)/route.sha: $(TOP_DIR)/cts.odb $(TOP_TILE_LIBS) FORCE
	$(call top_signature,route,$(filter-out FORCE,$^) flow/scripts/top_route.tcl flow/scripts/top_sample_delay.tcl flow/scripts/top_flavor.tcl flow/scripts/top_clock.tcl $(TOP_STAGE_TCL) constraints/top/func.sdc $(SDC_TCL) $(KIT_TIMING) $(KIT_EXTRACTION),$(DONT_USE) $(TOP_LAYERS) $(TAP_CELL))

$(TOP_DIR)/route.odb: $(TOP_STAMPS)/route.sha
	$(call top_run,route,$(TOP_STAGE_ENV) $(TOP_OPENROAD) flow/scripts/top_route.tcl)

top-route: $(TOP_DIR)/route.odb

# ECO on the routed database, timed on the route stage's extracted
# parasitics: flavor swaps only, so no wire changes
$(TOP_STAMPS)/eco.sha: $(TOP_DIR)/route.odb $(TOP_DIR)/route.spef $(TOP_TILE_LIBS) FORCE
	$(call top_signature,eco,$(filter-out FORCE,$^) flow/scripts/top_eco.tcl flow/scripts/top_flavor.tcl flow/scripts/top_clock.tcl $(TOP_STAGE_TCL) constraints/top/func.sdc $(SDC_TCL) $(KIT_TIMING) $(TYPICAL_LIBS),$(DONT_USE) $(TOP_LAYERS) $(TAP_CELL) 10.0)

$(TOP_DIR)/eco.odb: $(TOP_STAMPS)/eco.sha
	$(call top_run,eco,$(TOP_STAGE_ENV) TYPICAL_LIBS='$(TYPICAL_LIBS) $(CURDIR)/$(TOP_VIEWS)/cgra_tile_tt.lib' \
	  ECO_STAGE=eco ECO_HOLD_GUARD=10.0 $(TOP_OPENROAD) flow/scripts/top_eco.tcl)

top-eco: $(TOP_DIR)/eco.odb

# hold patch on the ECO's database: LVT delay buffers at the endpoints whose
# hold misses at FF the flavor swaps leave, with their nets routed again
# and the rest of the wiring kept
$(TOP_STAMPS)/patch.sha: $(TOP_DIR)/eco.odb $(TOP_DIR)/route.spef $(TOP_TILE_LIBS) FORCE
	$(call top_signature,patch,$(filter-out FORCE,$^) flow/scripts/top_patch.tcl flow/scripts/top_hold_list.tcl flow/scripts/top_clock_slew_list.tcl flow/scripts/top_patch_route.tcl flow/scripts/top_flavor.tcl flow/scripts/top_clock.tcl flow/scripts/extract_spef.tcl $(TOP_STAGE_TCL) constraints/top/func.sdc $(SDC_TCL) $(KIT_TIMING) $(TYPICAL_LIBS) $(KIT_EXTRACTION),$(DONT_USE) $(TOP_LAYERS) $(TAP_CELL))

$(TOP_DIR)/patch.odb: $(TOP_STAMPS)/patch.sha
	$(call top_run,patch,$(TOP_STAGE_ENV) TYPICAL_LIBS='$(TYPICAL_LIBS) $(CURDIR)/$(TOP_VIEWS)/cgra_tile_tt.lib' \
	  $(TOP_OPENROAD) flow/scripts/top_patch.tcl)

top-patch: $(TOP_DIR)/patch.odb

# the flavor-swap ECO again, on the patched wiring and its parasitics
$(TOP_STAMPS)/patch_eco.sha: $(TOP_DIR)/patch.odb $(TOP_DIR)/patch.spef $(TOP_TILE_LIBS) FORCE
	$(call top_signature,patch_eco,$(filter-out FORCE,$^) flow/scripts/top_eco.tcl flow/scripts/top_flavor.tcl flow/scripts/top_clock.tcl $(TOP_STAGE_TCL) constraints/top/func.sdc $(SDC_TCL) $(KIT_TIMING) $(TYPICAL_LIBS),$(DONT_USE) $(TOP_LAYERS) $(TAP_CELL) 5.0)

$(TOP_DIR)/patch_eco.odb: $(TOP_STAMPS)/patch_eco.sha
	$(call top_run,patch_eco,$(TOP_STAGE_ENV) TYPICAL_LIBS='$(TYPICAL_LIBS) $(CURDIR)/$(TOP_VIEWS)/cgra_tile_tt.lib' \
	  ECO_STAGE=patch_eco ECO_HOLD_GUARD=5.0 $(TOP_OPENROAD) flow/scripts/top_eco.tcl)

top-patch-eco: $(TOP_DIR)/patch_eco.odb

# final database, netlist, DEF and parasitics
$(TOP_STAMPS)/final.sha: $(TOP_DIR)/patch_eco.odb $(TOP_TILE_LIBS) FORCE
	$(call top_signature,final,$(filter-out FORCE,$^) flow/scripts/top_final.tcl $(TOP_STAGE_TCL) constraints/top/func.sdc $(SDC_TCL) $(KIT_TIMING) $(KIT_EXTRACTION),$(DONT_USE))

$(TOP_DIR)/final.odb: $(TOP_STAMPS)/final.sha
	$(call top_run,final,$(TOP_STAGE_ENV) $(TOP_OPENROAD) flow/scripts/top_final.tcl)

# GDS with the tile's own layout in place of its abstract
$(TOP_STAMPS)/gds.sha: $(TOP_DIR)/final.odb FORCE
	@test -f $(TILE_GDS) || { echo "no $(TILE_GDS): the tile flow writes it"; exit 1; }
	$(call top_signature,gds,$(TOP_DIR)/final.def $(TILE_GDS) $(TOP_LEFS) $(TOP_CELL_GDS) $(KIT_DIR)/KLayout/asap7.lyt scripts/top_gds.py)

$(TOP_DIR)/final.gds: $(TOP_STAMPS)/gds.sha
	$(call top_run,gds,klayout -zz -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt -rd 'lef_files=$(TOP_LEFS)' \
	  -rd def_file=$(TOP_DIR)/final.def -rd 'cell_gds=$(TOP_CELL_GDS)' -rd block_gds=$(TILE_GDS) \
	  -rd block=cgra_tile -rd design=cgra_top -rd out_file=$@ -r scripts/top_gds.py)

# timing at the sample inputs on the route stage's global-route estimate and
# on its extraction, and the second less the first (run top-sample-window)
.PHONY: top-sample-window
top-sample-window: $(TOP_DIR)/route.odb
	$(call top_run,sample_window_groute,$(TOP_STAGE_ENV) MODE=groute OUT=$(TOP_DIR)/reports/sample_window_groute.csv $(TOP_OPENROAD) scripts/sample_window.tcl)
	$(call top_run,sample_window_route,$(TOP_STAGE_ENV) MODE=route SPEF=route.spef OUT=$(TOP_DIR)/reports/sample_window_route.csv $(TOP_OPENROAD) scripts/sample_window.tcl)
	python3 scripts/sample_window.py $(TOP_DIR)/reports/sample_window_groute.csv $(TOP_DIR)/reports/sample_window_route.csv > $(TOP_DIR)/reports/sample_window.txt
	cat $(TOP_DIR)/reports/sample_window.txt

# after the final stage: the worst setup paths of the top at SS in classes by
# start and end unit, split into clock, port budget, wire, buffering and
# logic, on the top's own view (the tiles by their timing view) and flat
# with the tiles; CLASS_TOP_SPEF names other parasitics for the top than the
# flow's final.spef (build/checks/setup_classes_top.txt and _flat.txt)
CLASS_TOP_SPEF ?=
.PHONY: top-setup-classes
top-setup-classes:
	python3 scripts/setup_classes.py --view top $(if $(CLASS_TOP_SPEF),--top-spef $(CLASS_TOP_SPEF))
	python3 scripts/setup_classes.py --view flat

# the synthesized netlist under the name that sign-off reads
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.v
	cp $< $@

top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/1_synth.v
