FLOW_THREADS ?= 6

TILE_BUILD := build/tile
TILE_LOGS := $(TILE_BUILD)/logs
TILE_RTL := rtl/ct_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TILE_COMMON := $(sort $(wildcard flow/common/*.tcl))
TILE_SETTINGS := flow/tile/settings.tcl $(TILE_COMMON)
TILE_MODES := func capture shift_star shift_daisy
TILE_SDC := $(foreach mode,$(TILE_MODES) flow views,constraints/tile_$(mode).sdc)
TILE_CORNERS := SS TT FF

TILE_YOSYS := yosys
TILE_OPENROAD := FLOW_THREADS=$(FLOW_THREADS) openroad -no_init -exit -threads $(FLOW_THREADS)

# A stage's stamp holds the sha1 of its inputs and is rewritten only when they
# change, so a stage reruns on new content and not on a newer date alone.
define tile_stamp
$(TILE_BUILD)/stamps/$(1): $(2) tile-always
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run one tool, log it with its wall time and peak memory, and show the end
# of the log when it fails.
define tile_run
	@mkdir -p $(TILE_LOGS) $(TILE_BUILD)/reports
	@echo "tile: $(2)"
	@$(STAGE_TIME) $(TILE_LOGS)/$(2).time env $(1) > $(TILE_LOGS)/$(2).log 2>&1 || (tail -n 30 $(TILE_LOGS)/$(2).log; exit 1)
endef

.PHONY: tile-always tile-synth tile-scan tile-floorplan tile-pdn tile-place tile-views \
  tile-lef-floorplan tile-ci tile-check-floorplan tile-early

# synthesis
$(eval $(call tile_stamp,synth,$(TILE_RTL) $(TILE_COMMON) flow/tile/synth.tcl))
$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/stamps/synth
	$(call tile_run,$(TILE_YOSYS) -c flow/tile/synth.tcl,1_synth)
	@grep -A3 "Count including submodules" $(TILE_BUILD)/reports/synth_stat.txt | tail -1
tile-synth: $(TILE_BUILD)/1_synth.v

# scan replacement
$(eval $(call tile_stamp,scan,$(TILE_BUILD)/1_synth.v $(TILE_COMMON) flow/tile/scan.tcl))
$(TILE_BUILD)/1_scan.odb: $(TILE_BUILD)/stamps/scan
	$(call tile_run,$(TILE_OPENROAD) flow/tile/scan.tcl,1_scan)
tile-scan: $(TILE_BUILD)/1_scan.odb

# floorplan
$(eval $(call tile_stamp,floorplan,$(TILE_BUILD)/1_scan.odb $(TILE_SETTINGS) flow/tile/floorplan.tcl))
$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/stamps/floorplan
	$(call tile_run,$(TILE_OPENROAD) flow/tile/floorplan.tcl,2_floorplan)
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb

# power grid
$(eval $(call tile_stamp,pdn,$(TILE_BUILD)/2_floorplan.odb $(TILE_SETTINGS) flow/tile/pdn.tcl))
$(TILE_BUILD)/3_pdn.odb: $(TILE_BUILD)/stamps/pdn
	$(call tile_run,$(TILE_OPENROAD) flow/tile/pdn.tcl,3_pdn)
tile-pdn: $(TILE_BUILD)/3_pdn.odb

# placement, with the scan stitching
$(eval $(call tile_stamp,place,$(TILE_BUILD)/3_pdn.odb $(TILE_SETTINGS) constraints/tile_flow.sdc \
  flow/tile/place.tcl flow/tile/stitch.tcl))
$(TILE_BUILD)/4_place.odb: $(TILE_BUILD)/stamps/place
	$(call tile_run,$(TILE_OPENROAD) flow/tile/place.tcl,4_place)
	@cat $(TILE_BUILD)/reports/4_place_summary.txt
tile-place: $(TILE_BUILD)/4_place.odb

# views for the top, one session for each corner
TILE_VIEW_SOURCE ?= $(TILE_BUILD)/4_place.odb
TILE_VIEWS := $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/views/ct_tile_$(corner).lib)
$(eval $(call tile_stamp,views,$(TILE_VIEW_SOURCE) $(TILE_COMMON) constraints/tile_views.sdc flow/tile/views.tcl))
$(TILE_BUILD)/views/ct_tile_%.lib: $(TILE_BUILD)/stamps/views
	$(call tile_run,TILE_CORNER=$* TILE_VIEW_SOURCE=$(TILE_VIEW_SOURCE) TILE_VIEW_FOLDER=$(@D) \
	  $(TILE_OPENROAD) flow/tile/views.tcl,5_views_$*)
$(TILE_BUILD)/views/ct_tile.lef: $(TILE_BUILD)/stamps/views
	$(call tile_run,TILE_VIEW_SOURCE=$(TILE_VIEW_SOURCE) TILE_VIEW_FOLDER=$(@D) $(TILE_OPENROAD) flow/tile/views.tcl,5_views_lef)
tile-views: $(TILE_VIEWS) $(TILE_BUILD)/views/ct_tile.lef

# An abstract from the power grid stage lets the top place the tile before
# the tile is placed itself.
tile-lef-floorplan: $(TILE_BUILD)/3_pdn.odb
	$(call tile_run,TILE_VIEW_SOURCE=$(TILE_BUILD)/3_pdn.odb TILE_VIEW_FOLDER=$(TILE_BUILD)/views/floorplan \
	  $(TILE_OPENROAD) flow/tile/views.tcl,5_views_floorplan_lef)

# checks
tile-check-floorplan: $(TILE_BUILD)/4_place.odb
	$(call tile_run,TILE_DATABASE=$(TILE_BUILD)/4_place.odb $(TILE_OPENROAD) checks/floorplan_tile.tcl,check_floorplan)
	@tail -n 1 $(TILE_LOGS)/check_floorplan.log

# CI: the flow through placement, then each constraint file read against the
# placed tile. It fails on a name that matches nothing, on an endpoint or a
# register that no mode times (the flow's and the views' files must time
# every one on their own), and on a supply pin left off its net.
TILE_STA_UNMATCHED := "WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found"
$(TILE_BUILD)/ci/%.findings: $(TILE_BUILD)/4_place.odb constraints/%.sdc flow/tile/ci_checks.tcl
	@mkdir -p $(@D)
	$(call tile_run,TILE_DATABASE=$(TILE_BUILD)/4_place.odb TILE_SDC=constraints/$*.sdc TILE_FINDINGS=$@.new \
	  $(TILE_OPENROAD) flow/tile/ci_checks.tcl,ci_$*)
	@if grep -E $(TILE_STA_UNMATCHED) $(TILE_LOGS)/ci_$*.log; then echo "tile: $* names an object that does not exist"; exit 1; fi
	@mv $@.new $@

TILE_MODE_FINDINGS := $(foreach mode,$(TILE_MODES),$(TILE_BUILD)/ci/tile_$(mode).findings)
tile-ci: $(TILE_MODE_FINDINGS) $(TILE_BUILD)/ci/tile_flow.findings $(TILE_BUILD)/ci/tile_views.findings
	@if grep -E $(TILE_STA_UNMATCHED) $(TILE_LOGS)/4_place.log; then echo "tile: the flow constraints name an object that does not exist"; exit 1; fi
	@for file in $(TILE_BUILD)/ci/tile_flow.findings $(TILE_BUILD)/ci/tile_views.findings; do \
	  if [ -s $$file ]; then head -n 5 $$file; echo "tile: $$file lists untimed logic"; exit 1; fi; done
	@sort $(TILE_MODE_FINDINGS) | uniq -c | awk '$$1 == $(words $(TILE_MODES)) {print $$2, $$3}' > $(TILE_BUILD)/ci/untimed.txt
	@if [ -s $(TILE_BUILD)/ci/untimed.txt ]; then head -n 5 $(TILE_BUILD)/ci/untimed.txt; echo "tile: no mode times these"; exit 1; fi
	@echo "tile: every endpoint and register is timed in some mode"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tile-check-floorplan

tile-early: $(TILE_BUILD)/4_place.odb
	signoff run signoff/tile.toml --early $(TILE_BUILD)/4_place.odb --out $(TILE_BUILD)/early
