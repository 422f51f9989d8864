THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
include flow/common.mk

TILE_DIR := build/tile
STAMPS := $(TILE_DIR)/stamps
ORFS_WORK := $(CURDIR)/$(TILE_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/cgra_tile/base

export TILE_DIR KIT_DIR SLOW_LIBS FAST_LIBS DONT_USE
export TAP_CELL := TAPCELL_ASAP7_75t_$(firstword $(VT_TAGS))
export TIE_CELL_LOW := TIELOx1_ASAP7_75t_$(firstword $(VT_TAGS))
export TIE_CELL_HIGH := TIEHIx1_ASAP7_75t_$(firstword $(VT_TAGS))

OPENROAD := openroad -no_splash -no_init -threads $(THREADS) -exit
ODB_PYTHON := openroad -python -no_splash -exit

.DELETE_ON_ERROR:
.PHONY: FORCE tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-check tile-check-bad tile-early ci-tile \
  tile-clone tile-stitch tile-cts tile-groute tile-route tile-eco tile-final tile-views tile-views-early

# The signature of a stage is the hash of every file that its scripts read
# or source, kit files included, and of its settings. It is rewritten only
# when that hash changes, so a stage reruns only then. The hashed files are
# listed beside it, and a missing one stops the build.
define signature
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $(STAMPS)/$(1).inputs
	@sed -i 's|  $(CURDIR)/|  |' $(STAMPS)/$(1).inputs
	@{ cat $(STAMPS)/$(1).inputs; echo '$(3)'; } | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; then rm $(STAMPS)/$(1).new; else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; fi
endef

# log and run time of a step
define run
	@mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	@echo "$(1)"
	@start=$$(date +%s); \
	if ! ( $(2) ) > $(TILE_DIR)/logs/$(1).log 2>&1; then tail -n 40 $(TILE_DIR)/logs/$(1).log; echo "$(1) failed, log in $(TILE_DIR)/logs/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(TILE_DIR)/reports/$(1).time
endef

COMMON_TCL := flow/scripts/tile_common.tcl

# kit files that the timing stages read
KIT_TIMING := $(SLOW_LIBS) $(FAST_LIBS) $(KIT_DIR)/setRC.tcl
KIT_EXTRACTION := $(KIT_DIR)/rcx_patterns.rules

# synthesis
$(STAMPS)/synth.sha: FORCE
	$(call signature,synth,$(TILE_RTL) flow/tile/config.mk flow/common.mk constraints/tile/func.sdc $(SDC_TCL),$(DONT_USE))

$(TILE_DIR)/synth.odb: $(STAMPS)/synth.sha
	rm -rf $(ORFS_WORK)
	$(call run,synth,$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk WORK_HOME=$(ORFS_WORK) \
	  NUM_CORES=$(THREADS) 'DONT_USE_CELLS=$(DONT_USE)' synth)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(TILE_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_WORK)/reports/asap7/cgra_tile/base/synth_stat.txt $(TILE_DIR)/reports/synth_stat.txt

tile-synth: $(TILE_DIR)/synth.odb

# floorplan, pins and taps
$(STAMPS)/floorplan.sha: $(TILE_DIR)/synth.odb FORCE
	$(call signature,floorplan,$< flow/scripts/tile_floorplan.tcl $(COMMON_TCL) constraints/tile/func.sdc $(SDC_TCL) $(SLOW_LIBS) $(FAST_LIBS) $(KIT_DIR)/openRoad/make_tracks.tcl,$(TAP_CELL) $(TIE_CELL_LOW) $(TIE_CELL_HIGH))

$(TILE_DIR)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run,floorplan,$(OPENROAD) flow/scripts/tile_floorplan.tcl)

tile-floorplan: $(TILE_DIR)/floorplan.odb

# power grid
$(STAMPS)/pdn.sha: $(TILE_DIR)/floorplan.odb FORCE
	$(call signature,pdn,$< flow/scripts/tile_pdn.tcl $(COMMON_TCL))

$(TILE_DIR)/pdn.odb: $(STAMPS)/pdn.sha
	$(call run,pdn,$(OPENROAD) flow/scripts/tile_pdn.tcl)

tile-pdn: $(TILE_DIR)/pdn.odb

# scan flops
$(STAMPS)/scan.sha: $(TILE_DIR)/pdn.odb FORCE
	$(call signature,scan,$< flow/scripts/scan_replace.tcl $(COMMON_TCL))

$(TILE_DIR)/scan.odb: $(STAMPS)/scan.sha
	$(call run,scan,$(OPENROAD) flow/scripts/scan_replace.tcl)

tile-scan: $(TILE_DIR)/scan.odb

# placement
$(STAMPS)/place.sha: $(TILE_DIR)/scan.odb FORCE
	$(call signature,place,$< flow/scripts/place.tcl $(COMMON_TCL) constraints/tile/func.sdc constraints/tile/clock_driver.sdc $(SDC_TCL) $(KIT_TIMING),$(DONT_USE))

$(TILE_DIR)/placed.odb: $(STAMPS)/place.sha
	$(call run,place,$(OPENROAD) flow/scripts/place.tcl)

tile-place: $(TILE_DIR)/placed.odb

# register cloning
$(STAMPS)/clone.sha: $(TILE_DIR)/placed.odb FORCE
	$(call signature,clone,$< flow/scripts/tile_clone.tcl $(COMMON_TCL) constraints/tile/func.sdc constraints/tile/clock_driver.sdc $(SDC_TCL) $(KIT_TIMING),$(DONT_USE))

$(TILE_DIR)/cloned.odb: $(STAMPS)/clone.sha
	$(call run,clone,$(OPENROAD) flow/scripts/tile_clone.tcl)

tile-clone: $(TILE_DIR)/cloned.odb

# scan chains
$(STAMPS)/stitch.sha: $(TILE_DIR)/cloned.odb FORCE
	$(call signature,stitch,$< flow/scripts/tile_stitch.tcl $(COMMON_TCL),$(TAP_CELL))

$(TILE_DIR)/stitched.odb: $(STAMPS)/stitch.sha
	$(call run,stitch,$(OPENROAD) flow/scripts/tile_stitch.tcl)

tile-stitch: $(TILE_DIR)/stitched.odb

# clock tree and timing repair
$(STAMPS)/cts.sha: $(TILE_DIR)/stitched.odb FORCE
	$(call signature,cts,$< flow/scripts/tile_cts.tcl $(COMMON_TCL) constraints/tile/func.sdc constraints/tile/clock_driver.sdc $(SDC_TCL) $(KIT_TIMING),$(DONT_USE) $(TAP_CELL))

$(TILE_DIR)/cts.odb: $(STAMPS)/cts.sha
	$(call run,cts,$(OPENROAD) flow/scripts/tile_cts.tcl)

tile-cts: $(TILE_DIR)/cts.odb

# global route
$(STAMPS)/groute.sha: $(TILE_DIR)/cts.odb FORCE
	$(call signature,groute,$< flow/scripts/tile_groute.tcl $(COMMON_TCL) constraints/tile/func.sdc constraints/tile/clock_driver.sdc $(SDC_TCL) $(KIT_TIMING),$(DONT_USE))

$(TILE_DIR)/groute.odb: $(STAMPS)/groute.sha
	$(call run,groute,$(OPENROAD) flow/scripts/tile_groute.tcl)

tile-groute: $(TILE_DIR)/groute.odb

# detailed route and fill
$(STAMPS)/droute.sha: $(TILE_DIR)/groute.odb FORCE
	$(call signature,droute,$< flow/scripts/tile_droute.tcl $(COMMON_TCL))

$(TILE_DIR)/routed.odb: $(STAMPS)/droute.sha
	$(call run,droute,$(OPENROAD) flow/scripts/tile_droute.tcl)

tile-route: $(TILE_DIR)/routed.odb

# ECO on the routed database: flavor swaps for the last setup and slew misses
$(STAMPS)/eco.sha: $(TILE_DIR)/routed.odb FORCE
	$(call signature,eco,$< flow/scripts/tile_eco.tcl flow/scripts/extract_spef.tcl $(COMMON_TCL) constraints/tile/func.sdc constraints/tile/clock_driver.sdc $(SDC_TCL) $(KIT_TIMING) $(KIT_EXTRACTION))

$(TILE_DIR)/eco.odb: $(STAMPS)/eco.sha
	$(call run,eco,$(OPENROAD) flow/scripts/tile_eco.tcl)

tile-eco: $(TILE_DIR)/eco.odb

# hand-off files: database, DEF, netlist, parasitics and GDS
$(STAMPS)/final.sha: $(TILE_DIR)/eco.odb FORCE
	$(call signature,final,$< flow/scripts/tile_final.tcl scripts/stream_gds.sh $(COMMON_TCL) constraints/tile/func.sdc constraints/tile/clock_driver.sdc $(SDC_TCL) $(KIT_TIMING) $(KIT_EXTRACTION) $(CELL_LEFS) $(TOP_CELL_GDS))

$(TILE_DIR)/final.odb: $(STAMPS)/final.sha
	$(call run,final,$(OPENROAD) flow/scripts/tile_final.tcl)
	$(call run,gds,scripts/stream_gds.sh cgra_tile $(TILE_DIR)/final.def $(TILE_DIR)/final.gds $(TILE_DIR)/gds)

tile-final: $(TILE_DIR)/final.odb

# views for the top: abstract, and a timing model a corner, each corner in a
# session of its own
# Their signatures hash the routed tile's database and parasitics, so a
# checkout made later, whose files are newer, reruns no view.
TILE_VIEWS := $(TILE_DIR)/views
$(STAMPS)/views_lef.sha: $(TILE_DIR)/final.odb FORCE
	$(call signature,views_lef,$< flow/scripts/tile_views.tcl)

$(TILE_VIEWS)/cgra_tile.lef: $(STAMPS)/views_lef.sha
	@mkdir -p $(TILE_VIEWS)
	$(call run,views_lef,VIEW=lef VIEW_DIR=$(TILE_VIEWS) $(OPENROAD) flow/scripts/tile_views.tcl)

$(STAMPS)/views_lib.sha: $(TILE_DIR)/final.odb FORCE
	$(call signature,views_lib,$< $(TILE_DIR)/final.spef flow/scripts/tile_views.tcl constraints/tile/func.sdc $(SDC_TCL) $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS))

$(TILE_VIEWS)/cgra_tile_ss.lib: $(STAMPS)/views_lib.sha
	@mkdir -p $(TILE_VIEWS)
	$(call run,views_ss,VIEW=ss VIEW_DIR=$(TILE_VIEWS) VIEW_LIBS='$(SLOW_LIBS)' $(OPENROAD) flow/scripts/tile_views.tcl)

$(TILE_VIEWS)/cgra_tile_ff.lib: $(STAMPS)/views_lib.sha
	@mkdir -p $(TILE_VIEWS)
	$(call run,views_ff,VIEW=ff VIEW_DIR=$(TILE_VIEWS) VIEW_LIBS='$(FAST_LIBS)' $(OPENROAD) flow/scripts/tile_views.tcl)

$(TILE_VIEWS)/cgra_tile_tt.lib: $(STAMPS)/views_lib.sha
	@mkdir -p $(TILE_VIEWS)
	$(call run,views_tt,VIEW=tt VIEW_DIR=$(TILE_VIEWS) VIEW_LIBS='$(TYPICAL_LIBS)' $(OPENROAD) flow/scripts/tile_views.tcl)

tile-views: $(TILE_VIEWS)/cgra_tile.lef $(TILE_VIEWS)/cgra_tile_ss.lib $(TILE_VIEWS)/cgra_tile_ff.lib $(TILE_VIEWS)/cgra_tile_tt.lib

# the same views from the global-routed tile, for an early start of the top
EARLY_VIEWS := $(TILE_DIR)/views_groute
$(STAMPS)/early_views_lef.sha: $(TILE_DIR)/groute.odb FORCE
	$(call signature,early_views_lef,$< flow/scripts/tile_views.tcl)

$(EARLY_VIEWS)/cgra_tile.lef: $(STAMPS)/early_views_lef.sha
	@mkdir -p $(EARLY_VIEWS)
	$(call run,early_views_lef,VIEW=lef VIEW_SOURCE=groute VIEW_DIR=$(EARLY_VIEWS) $(OPENROAD) flow/scripts/tile_views.tcl)

$(STAMPS)/early_views_lib.sha: $(TILE_DIR)/groute.odb FORCE
	$(call signature,early_views_lib,$< flow/scripts/tile_views.tcl constraints/tile/func.sdc $(SDC_TCL) $(KIT_DIR)/setRC.tcl $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS))

$(EARLY_VIEWS)/cgra_tile_%.lib: $(STAMPS)/early_views_lib.sha
	@mkdir -p $(EARLY_VIEWS)
	$(call run,early_views_$*,VIEW=$* VIEW_SOURCE=groute VIEW_DIR=$(EARLY_VIEWS) \
	  VIEW_LIBS='$(if $(filter ss,$*),$(SLOW_LIBS),$(if $(filter ff,$*),$(FAST_LIBS),$(TYPICAL_LIBS)))' \
	  $(OPENROAD) flow/scripts/tile_views.tcl)

tile-views-early: $(EARLY_VIEWS)/cgra_tile.lef $(EARLY_VIEWS)/cgra_tile_ss.lib $(EARLY_VIEWS)/cgra_tile_ff.lib $(EARLY_VIEWS)/cgra_tile_tt.lib

# checks
tile-check: $(TILE_DIR)/floorplan.odb $(TILE_DIR)/placed.odb
	$(call run,check_func,MODE=func $(OPENROAD) flow/scripts/tile_checks.tcl)
	$(call run,check_shift,MODE=shift $(OPENROAD) flow/scripts/tile_checks.tcl)
	$(ODB_PYTHON) scripts/check_floorplan.py $(TILE_DIR)/floorplan.odb $(TILE_DIR)/placed.odb

# the floorplan check must reject a tile with one pin moved
tile-check-bad: $(TILE_DIR)/floorplan.odb $(TILE_DIR)/placed.odb
	@mkdir -p $(TILE_DIR)/bad
	$(ODB_PYTHON) tests/cases/floorplan_bad/move_pin.py $(TILE_DIR)/placed.odb $(TILE_DIR)/bad/placed.odb
	@if $(ODB_PYTHON) scripts/check_floorplan.py $(TILE_DIR)/floorplan.odb $(TILE_DIR)/bad/placed.odb > $(TILE_DIR)/bad/check.log 2>&1; then \
	  echo "check_floorplan passed a moved pin"; exit 1; fi
	@grep -F -f tests/cases/floorplan_bad/expected.txt $(TILE_DIR)/bad/check.log
	@echo "check_floorplan rejects the moved pin"

# early sign-off of the placed tile, at best SIGNOFF PARTIAL
tile-early: $(TILE_DIR)/placed.odb
	$(call run,early,signoff run signoff/cgra_tile.toml --early $< --out build/signoff/cgra_tile.early)
	@grep -E '^(FAIL|SIGNOFF) ' $(TILE_DIR)/logs/early.log

ci-tile: tile-check tile-check-bad tile-early

FORCE:

include flow/top/top.mk
include $(wildcard flow/checks/*.mk)
include flow/handoff.mk flow/pictures.mk

# continuous integration
# The function checks of both levels and the tile flow run side by side; the
# thread counts add up to the 15 cores of the build machine.
SIGNOFF_CORES ?= 4
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-function-top ci-function-tile ci-flow top-early

ci-model:
	python3 -m pytest -q tests/test_model.py
	python3 model/make_cases.py --output build/cases
	diff -r -x README.rst -x '*_bad' build/cases tests/cases
	@echo "committed vectors equal the model's"

ci-function-top:
	signoff run signoff/cgra_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES)

ci-function-tile:
	signoff run signoff/cgra_tile.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES)

top-early: $(TOP_DIR)/synth.v $(TOP_TILE_LEF) $(TOP_TILE_LIBS)
	signoff run signoff/cgra_top.toml --early $(TOP_DIR)/synth.v --out build/signoff/cgra_top.early

ci-flow: ci-tile
	$(MAKE) --no-print-directory top-early TILE_VIEW_SOURCE=placed

ci: ci-model
	$(MAKE) --no-print-directory -j 3 ci-function-top ci-function-tile ci-flow ci-port-reset

# register port with a late reset branch, then its previous version, which must fail
PORT_RESET_DIR := build/port_reset
PORT_RESET_VARIANTS := split held_early no_split
PORT_RESET_CUTS := start finish
PORT_RESET_RTL := rtl/cgra_pkg.sv rtl/cgra_sync.sv rtl/cgra_reset_sync.sv rtl/cgra_loader.sv
PORT_RESET_MISSES := tb/port_reset/misses.txt

# Every variant of port $(1) runs in folder $(2) at each cut of $(3). A run
# named in miss list $(4) must fail with exactly the listed reasons, and every
# other run must print its pass line and exit 0. The subshell also fails when
# a list line names no run or names one twice. A run that ends without a
# result line gets a fail line of its own.
define port_reset_variants
( rm -rf $(2) && mkdir -p $(2) || exit 1; failed=0; runs="|"; \
  for variant in $(PORT_RESET_VARIANTS); do \
    python3 tb/port_reset/split_reset.py --variant $$variant $(1) $(2)/$$variant.sv > $(2)/$$variant.log 2>&1 \
      && iverilog -g2012 -o $(2)/$$variant.vvp tb/port_reset/port_reset_tb.sv $(PORT_RESET_RTL) $(2)/$$variant.sv >> $(2)/$$variant.log 2>&1; \
    built=$$?; \
    for cut in $(3); do \
      name=$$variant; [ $$cut = start ] || name="$$variant $$cut"; \
      runs="$$runs$$name|"; \
      log=$(2)/$$variant.$$cut.log; \
      cp $(2)/$$variant.log $$log; \
      if [ $$built -eq 0 ]; then \
        timeout 300 vvp -n $(2)/$$variant.vvp +variant=$$variant +cut=$$cut >> $$log 2>&1; status=$$?; \
      else status=$$built; fi; \
      grep -q '^PORT RESET ' $$log || { tail -n 20 $$log; echo "PORT RESET FAIL $$name: no result, exit status $$status" >> $$log; }; \
      listed=$$(sed -n "s/^$$name: //p" $(4) | head -n 1); \
      if [ -z "$$listed" ]; then \
        [ $$status -eq 0 ] && grep -qx "PORT RESET PASS $$name" $$log || failed=1; \
        grep '^PORT RESET ' $$log | tee -a $(2)/run.log; \
      elif [ $$status -ne 0 ] && grep -qxF "PORT RESET FAIL $$name: $$listed" $$log; then \
        echo "PORT RESET MISS (listed) $$name: $$listed" | tee -a $(2)/run.log; \
      else \
        grep '^PORT RESET ' $$log | tee -a $(2)/run.log; \
        echo "the run differs from its listed miss: $$name: $$listed"; failed=1; \
      fi; \
    done; \
  done; \
  listed="|"; \
  while IFS= read -r line; do \
    case "$$runs" in *"|$${line%%: *}|"*) ;; *) echo "the miss list names no run: $$line"; failed=1;; esac; \
    case "$$listed" in *"|$${line%%: *}|"*) echo "the miss list names a run twice: $$line"; failed=1;; esac; \
    listed="$$listed$${line%%: *}|"; \
  done < $(4); \
  exit $$failed )
endef

.PHONY: ci-port-reset
ci-port-reset:
	@echo "port reset test on rtl/cgra_reg_port.sv"
	@$(call port_reset_variants,rtl/cgra_reg_port.sv,$(PORT_RESET_DIR)/rtl,$(PORT_RESET_CUTS),$(PORT_RESET_MISSES))
	@echo "port reset test on tests/cases/port_reset_bad/cgra_reg_port.sv, which must fail"
	@if $(call port_reset_variants,tests/cases/port_reset_bad/cgra_reg_port.sv,$(PORT_RESET_DIR)/bad,start,/dev/null); then \
	  echo "the port reset test passed the previous port"; exit 1; fi
	@grep -q . tests/cases/port_reset_bad/expected.txt || { echo "no expected lines for the previous port"; exit 1; }
	@while read -r pattern; do \
	  grep -qE -- "$$pattern" $(PORT_RESET_DIR)/bad/run.log || { echo "the port reset test did not report: $$pattern"; exit 1; }; \
	done < tests/cases/port_reset_bad/expected.txt
	@echo "the port reset test rejects the previous port"

# layout pictures of the placed tile and top for the README
CELL_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

define picture
	echo 'read_db $(1); write_def $(2).def' > $(2).tcl
	openroad -no_splash -exit $(2).tcl > $(2).log 2>&1
	PICTURE_DEF=$(2).def PICTURE_LEFS='$(3)' PICTURE_PNG=$(4) PICTURE_SIZE=400 \
	  $(PYTHON_EXE) scripts/layout_picture.py
endef

picture: $(TILE_DIR)/placed.odb $(TOP_DIR)/placed.odb
	@mkdir -p doc/images
	$(call picture,$(TILE_DIR)/placed.odb,$(TILE_DIR)/picture,$(CELL_LEFS),doc/images/tile_placed.png)
	$(call picture,$(TOP_DIR)/placed.odb,$(TOP_DIR)/picture,$(CELL_LEFS) $(CURDIR)/$(TOP_TILE_LEF),doc/images/top_placed.png)

# the same of the final databases, for the README's pictures of the routed
# levels
picture-routed: $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb
	@mkdir -p doc/images
	$(call picture,$(TILE_DIR)/final.odb,$(TILE_DIR)/picture_routed,$(CELL_LEFS),doc/images/tile_routed.png)
	$(call picture,$(TOP_DIR)/final.odb,$(TOP_DIR)/picture_routed,$(CELL_LEFS) $(CURDIR)/$(TOP_TILE_LEF),doc/images/top_routed.png)

# full sign-off
# Both levels are built to GDS, the top on timing views of the routed tile,
# the sign-off command runs at each level, and then the project's own checks.
# Every step runs whatever failed before it, so one run lists every miss.
# Steps that do not depend on each other run side by side: the top's
# synthesis beside the tile's flow, the tile's sign-off beside the top's flow
# (TOP_THREADS plus TILE_SIGNOFF_JOBS cores), and the own checks (4 sessions)
# beside the top's sign-off (TOP_SIGNOFF_JOBS), all but ir_sum. Each step's time goes to
# build/checks/times.txt. SIGNOFF_ARGS reaches both sign-off runs (--record
# for a build whose figures are to be kept).
# ir_sum reads both sign-off runs' results, so it runs after the top's
# sign-off; the others run beside it.
OWN_CHECKS := utilization slvt clocks mac_stages clone_equivalence clone_loads \
  scan_flush reset_x flat_timing
OWN_CHECKS_AFTER := ir_sum
TILE_SIGNOFF_JOBS ?= 3
TOP_SIGNOFF_JOBS ?= 10
SIGNOFF_ARGS ?=

define timed
( s=$$(date +%s); $(2); r=$$?; echo "$(1) $$(( $$(date +%s) - s )) s exit $$r" >> build/checks/times.txt; exit $$r )
endef

.PHONY: signoff
signoff:
	@mkdir -p build/checks; rm -f build/checks/times.txt
	@start=$$(date +%s); status=0; \
	$(call timed,top-synth,$(MAKE) --no-print-directory top-synth > build/checks/top_synth.log 2>&1) & synth=$$!; \
	$(call timed,tile-views,$(MAKE) --no-print-directory tile-views) || status=1; \
	wait $$synth || { status=1; tail -n 20 build/checks/top_synth.log; }; \
	$(call timed,signoff-tile,signoff run signoff/cgra_tile.toml -j $(TILE_SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/checks/signoff_tile.log 2>&1) & tile=$$!; \
	$(call timed,top-final,$(MAKE) --no-print-directory top-final) || status=1; \
	wait $$tile || status=1; \
	tail -n 1 build/checks/signoff_tile.log; \
	$(call timed,own-checks,scripts/own_checks.sh $(OWN_CHECKS) > build/checks/own_checks.log 2>&1) & own=$$!; \
	$(call timed,signoff-top,signoff run signoff/cgra_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/checks/signoff_top.log 2>&1) || status=1; \
	tail -n 1 build/checks/signoff_top.log; \
	wait $$own || status=1; \
	$(call timed,own-checks-after,scripts/own_checks.sh $(OWN_CHECKS_AFTER) >> build/checks/own_checks.log 2>&1) || status=1; \
	cat build/checks/own_checks.log; \
	echo "make signoff $$(( $$(date +%s) - start )) s" | tee -a build/checks/times.txt; \
	exit $$status
