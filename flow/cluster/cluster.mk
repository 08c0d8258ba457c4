FLOW_THREADS ?= 6

CLUSTER_BUILD := build/cluster
CLUSTER_LOGS := $(CLUSTER_BUILD)/logs
CLUSTER_RTL := design.json rtl/tile/ct_tile.sv $(filter-out rtl/tile/%,\
  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
CLUSTER_COMMON := $(sort $(wildcard flow/common/*.tcl))
CLUSTER_SDC := constraints/cluster_clocks.sdc constraints/cluster_flow.sdc
# Every stage of the top reads the routed tile's views, the ones that are
# handed off, so the top is floorplanned, placed and routed against exactly
# the tile that integration receives. Only the constraint check of the
# synthesized top in CI reads the placed tile's views, since CI builds the
# tile through placement only.
CLUSTER_TILE_VIEWS := build/tile/views_final
CLUSTER_TILE_LEF := $(CLUSTER_TILE_VIEWS)/ct_tile.lef
CLUSTER_TILE_LIBS := $(foreach corner,SS TT FF,$(CLUSTER_TILE_VIEWS)/ct_tile_$(corner).lib)
CLUSTER_CI_VIEWS := build/tile/views

CLUSTER_STA_UNMATCHED := "WARNING STA-[0-9]+\] [a-z/ ]+ '[^']*' not found"

CLUSTER_YOSYS := TMPDIR=/tmp yosys
CLUSTER_OPENROAD := FLOW_THREADS=$(FLOW_THREADS) openroad -no_init -exit -threads $(FLOW_THREADS)
CLUSTER_GUI := QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads $(FLOW_THREADS)

# A stage's stamp holds the sha1 of its inputs and is rewritten only when they
# change, so a stage reruns on new content and not on a newer date alone.
define cluster_stamp
$(CLUSTER_BUILD)/stamps/$(1): $(2) cluster-always
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run one tool, log it with its wall time and peak memory, and show the end
# of the log when it fails.
define cluster_run
	@mkdir -p $(CLUSTER_LOGS) $(CLUSTER_BUILD)/reports
	@echo "cluster: $(2)"
	@$(STAGE_TIME) $(CLUSTER_LOGS)/$(2).time env $(1) > $(CLUSTER_LOGS)/$(2).log 2>&1 || (tail -n 30 $(CLUSTER_LOGS)/$(2).log; exit 1)
endef

.PHONY: cluster-always cluster-synth cluster-floorplan cluster-pdn cluster-scan cluster-place cluster-image \
  cluster-check cluster-early cluster-ci cluster-pre-eco cluster-cts cluster-groute cluster-route cluster-eco cluster-final cluster-gds cluster-signoff

# synthesis, with the tile as a black box
$(eval $(call cluster_stamp,synth,$(CLUSTER_RTL) flow/common/kit.tcl flow/cluster/synth.tcl))
$(CLUSTER_BUILD)/1_synth.v: $(CLUSTER_BUILD)/stamps/synth
	$(call cluster_run,$(CLUSTER_YOSYS) -c flow/cluster/synth.tcl,1_synth)
	@awk '/Number of cells|cells$$/ {line = $$0} END {print "cluster: " line " (8 of them tiles)"}' \
	  $(CLUSTER_BUILD)/reports/synth_stat.txt
cluster-synth: $(CLUSTER_BUILD)/1_synth.v

# floorplan
$(eval $(call cluster_stamp,floorplan,$(CLUSTER_BUILD)/1_synth.v $(CLUSTER_TILE_LEF) $(CLUSTER_COMMON) \
  flow/cluster/floorplan.tcl flow/cluster/pins.tcl flow/cluster/views.tcl))
$(CLUSTER_BUILD)/2_floorplan.odb: $(CLUSTER_BUILD)/stamps/floorplan
	$(call cluster_run,CLUSTER_TILE_VIEWS=$(CLUSTER_TILE_VIEWS) $(CLUSTER_OPENROAD) flow/cluster/floorplan.tcl,2_floorplan)
	@grep -E "^(strip|cluster):" $(CLUSTER_LOGS)/2_floorplan.log
cluster-floorplan: $(CLUSTER_BUILD)/2_floorplan.odb

# power grid and bumps
$(eval $(call cluster_stamp,pdn,$(CLUSTER_BUILD)/2_floorplan.odb $(CLUSTER_COMMON) flow/cluster/pdn.tcl))
$(CLUSTER_BUILD)/3_pdn.odb: $(CLUSTER_BUILD)/stamps/pdn
	$(call cluster_run,$(CLUSTER_OPENROAD) flow/cluster/pdn.tcl,3_pdn)
cluster-pdn: $(CLUSTER_BUILD)/3_pdn.odb

# scan flops in the datapath units
$(eval $(call cluster_stamp,scan,$(CLUSTER_BUILD)/3_pdn.odb flow/cluster/scan.tcl))
$(CLUSTER_BUILD)/3_scan.odb: $(CLUSTER_BUILD)/stamps/scan
	$(call cluster_run,$(CLUSTER_OPENROAD) flow/cluster/scan.tcl,3_scan)
	@grep -E "^scan:" $(CLUSTER_LOGS)/3_scan.log
cluster-scan: $(CLUSTER_BUILD)/3_scan.odb

# placement, with the scan stitching
$(eval $(call cluster_stamp,place,$(CLUSTER_BUILD)/3_scan.odb $(CLUSTER_TILE_LIBS) $(CLUSTER_SDC) \
  $(CLUSTER_COMMON) flow/cluster/place.tcl flow/cluster/stitch.tcl flow/cluster/pins.tcl flow/cluster/views.tcl \
  flow/cluster/strip.tcl))
$(CLUSTER_BUILD)/4_place.odb: $(CLUSTER_BUILD)/stamps/place
	$(call cluster_run,CLUSTER_TILE_VIEWS=$(CLUSTER_TILE_VIEWS) $(CLUSTER_OPENROAD) flow/cluster/place.tcl,4_place)
	@if grep -E $(CLUSTER_STA_UNMATCHED) $(CLUSTER_LOGS)/4_place.log | head -n 5 | grep .; then \
	  echo "cluster: the flow names an object that does not exist"; rm $@; exit 1; fi
	@cat $(CLUSTER_BUILD)/reports/place_summary.txt
cluster-place: $(CLUSTER_BUILD)/4_place.odb $(CLUSTER_BUILD)/reports/4_place.png

# one layout picture per stage
$(CLUSTER_BUILD)/reports/%.png: $(CLUSTER_BUILD)/%.odb flow/cluster/image.tcl
	$(call cluster_run,CLUSTER_STAGE=$* $(CLUSTER_GUI) flow/cluster/image.tcl,$*_image)
	@test -s $@
cluster-image: $(CLUSTER_BUILD)/reports/4_place.png

# clock trees, the tile spine, then setup and hold repair against them
CLUSTER_BACKEND := $(CLUSTER_TILE_LIBS) $(CLUSTER_TILE_LEF) $(CLUSTER_SDC) $(CLUSTER_COMMON) flow/cluster/views.tcl \
  flow/cluster/strip.tcl flow/cluster/summary.tcl
$(eval $(call cluster_stamp,cts,$(CLUSTER_BUILD)/4_place.odb $(CLUSTER_BACKEND) flow/cluster/cts.tcl))
$(CLUSTER_BUILD)/5_cts.odb: $(CLUSTER_BUILD)/stamps/cts
	$(call cluster_run,CLUSTER_TILE_VIEWS=$(CLUSTER_TILE_VIEWS) $(CLUSTER_OPENROAD) flow/cluster/cts.tcl,5_cts)
	@cat $(CLUSTER_BUILD)/reports/5_cts_summary.txt
cluster-cts: $(CLUSTER_BUILD)/5_cts.odb $(CLUSTER_BUILD)/reports/5_cts.png

# global routing with repair on its parasitics
$(eval $(call cluster_stamp,groute,$(CLUSTER_BUILD)/5_cts.odb $(CLUSTER_BACKEND) flow/cluster/groute.tcl))
$(CLUSTER_BUILD)/6_groute.odb: $(CLUSTER_BUILD)/stamps/groute
	$(call cluster_run,CLUSTER_TILE_VIEWS=$(CLUSTER_TILE_VIEWS) $(CLUSTER_OPENROAD) flow/cluster/groute.tcl,6_groute)
	@cat $(CLUSTER_BUILD)/reports/6_groute_summary.txt
cluster-groute: $(CLUSTER_BUILD)/6_groute.odb

# detailed routing
# The router holds about 19 GB through its passes on guide tiles on four
# threads as on six. Its stubborn-tile passes, which route.tcl leaves out,
# reached 44 to 49 GB on either.
CLUSTER_ROUTE_THREADS := 6
$(eval $(call cluster_stamp,route,$(CLUSTER_BUILD)/6_groute.odb $(CLUSTER_BACKEND) flow/cluster/route.tcl))
$(CLUSTER_BUILD)/6_route.odb: $(CLUSTER_BUILD)/stamps/route
	$(call cluster_run,CLUSTER_TILE_VIEWS=$(CLUSTER_TILE_VIEWS) FLOW_THREADS=$(CLUSTER_ROUTE_THREADS) \
	  openroad -no_init -exit -threads $(CLUSTER_ROUTE_THREADS) flow/cluster/route.tcl,6_route)
	@cat $(CLUSTER_BUILD)/reports/6_route_summary.txt
cluster-route: $(CLUSTER_BUILD)/6_route.odb $(CLUSTER_BUILD)/reports/6_route.png

# ECO on the routed database in two rounds: timing repair on extracted wires,
# then the touched nets routed again. The second round repairs the first
# round's result with its own extraction, since the wires that the first
# round adds have no parasitics in its session. A router stop on a pin
# without an access point (DRT-1231) names the pin, whose net the next
# attempt clears and routes afresh. Three clean runs stopped there once or
# twice on pins of the skew spine, so the rule allows four attempts.
$(CLUSTER_BUILD)/6_route.spef: $(CLUSTER_BUILD)/6_route.odb
$(CLUSTER_BUILD)/6_eco_route.spef: $(CLUSTER_BUILD)/6_eco_route.odb

define cluster_eco
	@rm -f $(CLUSTER_BUILD)/reports/$(2)_clear.txt
	$(call cluster_run,CLUSTER_ECO_ROUND=$(1) CLUSTER_TILE_VIEWS=$(CLUSTER_TILE_VIEWS) $(CLUSTER_OPENROAD) flow/cluster/eco.tcl,$(2))
	@cat $(CLUSTER_BUILD)/reports/$(2)_summary.txt
endef

# The ECO's router has a few hundred nets to route. On 12 threads it took
# 21 GB, as much as the route stage, so it runs on 6 and leaves room for a
# second build's router on the same machine.
CLUSTER_ECO_THREADS := 6
define cluster_eco_route
	@mkdir -p $(CLUSTER_LOGS)
	@echo "cluster: $(2)_route"
	@for attempt in 1 2 3 4; do \
	  log=$(CLUSTER_LOGS)/$(2)_route.log; \
	  if $(STAGE_TIME) $(CLUSTER_LOGS)/$(2)_route.$$attempt.time env CLUSTER_ECO_ROUND=$(1) CLUSTER_TILE_VIEWS=$(CLUSTER_TILE_VIEWS) \
	    FLOW_THREADS=$(CLUSTER_ECO_THREADS) openroad -no_init -exit -threads $(CLUSTER_ECO_THREADS) flow/cluster/eco_route.tcl > $$log 2>&1; then break; fi; \
	  cp $$log $$log.$$attempt; \
	  pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
	  if [ $$attempt = 4 ] || [ -z "$$pins" ]; then tail -n 30 $$log; exit 1; fi; \
	  echo "$$pins" >> $(CLUSTER_BUILD)/reports/$(2)_clear.txt; \
	  echo "cluster: $(2)_route again, with the net of $$pins cleared"; \
	done
	@cat $(CLUSTER_BUILD)/reports/$(2)_route_summary.txt
endef

CLUSTER_ECO_INPUTS := build/tile/reports/8_pin_depth_SS.txt $(CLUSTER_BACKEND) flow/cluster/eco.tcl
$(eval $(call cluster_stamp,eco,$(CLUSTER_BUILD)/6_route.odb $(CLUSTER_BUILD)/6_route.spef $(CLUSTER_ECO_INPUTS)))
$(CLUSTER_BUILD)/6_eco.odb: $(CLUSTER_BUILD)/stamps/eco
	$(call cluster_eco,1,6_eco)
$(eval $(call cluster_stamp,eco_route,$(CLUSTER_BUILD)/6_eco.odb $(CLUSTER_BACKEND) flow/cluster/eco_route.tcl))
$(CLUSTER_BUILD)/6_eco_route.odb: $(CLUSTER_BUILD)/stamps/eco_route
	$(call cluster_eco_route,1,6_eco)

$(eval $(call cluster_stamp,eco2,$(CLUSTER_BUILD)/6_eco_route.odb $(CLUSTER_BUILD)/6_eco_route.spef $(CLUSTER_ECO_INPUTS)))
$(CLUSTER_BUILD)/6_eco2.odb: $(CLUSTER_BUILD)/stamps/eco2
	$(call cluster_eco,2,6_eco2)
$(eval $(call cluster_stamp,eco2_route,$(CLUSTER_BUILD)/6_eco2.odb $(CLUSTER_BACKEND) flow/cluster/eco_route.tcl))
$(CLUSTER_BUILD)/6_eco2_route.odb: $(CLUSTER_BUILD)/stamps/eco2_route
	$(call cluster_eco_route,2,6_eco2)

# The third round times the functional mode with its own constraints.
$(CLUSTER_BUILD)/6_eco2_route.spef: $(CLUSTER_BUILD)/6_eco2_route.odb
$(eval $(call cluster_stamp,eco3,$(CLUSTER_BUILD)/6_eco2_route.odb $(CLUSTER_BUILD)/6_eco2_route.spef $(CLUSTER_ECO_INPUTS) \
  constraints/cluster_func.sdc))
$(CLUSTER_BUILD)/6_eco3.odb: $(CLUSTER_BUILD)/stamps/eco3
	$(call cluster_eco,3,6_eco3)
$(eval $(call cluster_stamp,eco3_route,$(CLUSTER_BUILD)/6_eco3.odb $(CLUSTER_BACKEND) flow/cluster/eco_route.tcl))
$(CLUSTER_BUILD)/6_eco3_route.odb: $(CLUSTER_BUILD)/stamps/eco3_route
	$(call cluster_eco_route,3,6_eco3)

# last markers
# The nets of any marker that the third round leaves are cleared and
# routed once more.
$(CLUSTER_BUILD)/6_eco3_route.spef: $(CLUSTER_BUILD)/6_eco3_route.odb
$(eval $(call cluster_stamp,marker_route,$(CLUSTER_BUILD)/6_eco3_route.odb $(CLUSTER_BUILD)/6_eco3_route.spef \
  $(CLUSTER_BACKEND) flow/cluster/marker_route.tcl))
$(CLUSTER_BUILD)/6_marker_route.odb: $(CLUSTER_BUILD)/stamps/marker_route
	$(call cluster_run,CLUSTER_TILE_VIEWS=$(CLUSTER_TILE_VIEWS) FLOW_THREADS=$(CLUSTER_ECO_THREADS) \
	  openroad -no_init -exit -threads $(CLUSTER_ECO_THREADS) flow/cluster/marker_route.tcl,6_marker_route)
	@cat $(CLUSTER_BUILD)/reports/6_marker_route_summary.txt
cluster-eco: $(CLUSTER_BUILD)/6_marker_route.odb

# fill, final database, DEF, netlist and parasitics
CLUSTER_SPEF := $(foreach corner,SS TT FF,$(CLUSTER_BUILD)/7_final_$(corner).spef)
$(eval $(call cluster_stamp,final,$(CLUSTER_BUILD)/6_marker_route.odb $(CLUSTER_BACKEND) flow/cluster/finish.tcl))
$(CLUSTER_BUILD)/7_final.odb: $(CLUSTER_BUILD)/stamps/final
	$(call cluster_run,CLUSTER_TILE_VIEWS=$(CLUSTER_TILE_VIEWS) $(CLUSTER_OPENROAD) flow/cluster/finish.tcl,7_final)
	@cat $(CLUSTER_BUILD)/reports/7_final_summary.txt
$(CLUSTER_BUILD)/7_final.def $(CLUSTER_BUILD)/7_final.v $(CLUSTER_SPEF): $(CLUSTER_BUILD)/7_final.odb

# GDS, streamed by KLayout from the DEF with the kit's cell layouts and the
# routed tile's GDS, which fills the tile cell. The technology file is a
# run-time copy whose LEF paths are absolute, because KLayout reads them
# relative to the DEF and would otherwise drop every via.
CLUSTER_KIT := $(FLOW_HOME)/platforms/asap7
CLUSTER_LYT := build/kit/asap7_cluster.lyt
CLUSTER_TILE_GDS := build/tile/7_final.gds
CLUSTER_CELL_GDS := $(foreach vt,L R SL,$(CLUSTER_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CLUSTER_LEFS := $(CLUSTER_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CLUSTER_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(CURDIR)/$(CLUSTER_TILE_LEF)
$(CLUSTER_LYT): $(CLUSTER_KIT)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(CLUSTER_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@.new
	@mv $@.new $@
$(CLUSTER_BUILD)/7_final.gds: $(CLUSTER_BUILD)/7_final.odb $(CLUSTER_BUILD)/7_final.def $(CLUSTER_TILE_GDS) $(CLUSTER_LYT)
	$(call cluster_run,klayout -zz -rd design_name=ct_cluster -rd in_def=$(CLUSTER_BUILD)/7_final.def \
	  -rd in_files="$(CLUSTER_CELL_GDS) $(CLUSTER_TILE_GDS)" -rd seal_file= -rd out_file=$(CLUSTER_BUILD)/7_final.partial.gds \
	  -rd tech_file=$(CLUSTER_LYT) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,7_gds)
	@mv $(CLUSTER_BUILD)/7_final.partial.gds $@
	@grep -E "ERROR|All LEF cells" $(CLUSTER_LOGS)/7_gds.log
cluster-gds: $(CLUSTER_BUILD)/7_final.gds
cluster-final: $(CLUSTER_BUILD)/7_final.gds $(CLUSTER_BUILD)/reports/7_final.png

# the final database in each sign-off mode at each corner, one session each
CLUSTER_MODES := func capture shift_star shift_daisy tiles_off
CLUSTER_MODE_REPORTS := $(foreach mode,$(CLUSTER_MODES),$(foreach corner,SS FF,$(CLUSTER_BUILD)/reports/modes/$(mode).$(corner).txt))
$(CLUSTER_BUILD)/reports/modes/%.txt: $(CLUSTER_BUILD)/7_final.odb flow/cluster/modes.tcl constraints/cluster_clocks.sdc \
  $(foreach mode,$(CLUSTER_MODES),constraints/cluster_$(mode).sdc)
	@mkdir -p $(@D)
	$(call cluster_run,CLUSTER_MODE=$(basename $*) CLUSTER_CORNER=$(subst .,,$(suffix $*)) CLUSTER_TILE_VIEWS=$(CLUSTER_TILE_VIEWS) \
	  FLOW_THREADS=1 openroad -no_init -exit -threads 1 flow/cluster/modes.tcl,7_modes_$*)
cluster-modes: $(CLUSTER_MODE_REPORTS)
	@cat $(CLUSTER_MODE_REPORTS) | tee $(CLUSTER_BUILD)/reports/7_final_modes.txt

# The route stage's database, finished and signed off in a folder of its
# own while the ECO runs, shows what the ECO has to repair.
CLUSTER_PRE_ECO := $(CLUSTER_BUILD)/pre_eco
cluster-pre-eco: $(CLUSTER_BUILD)/6_route.odb $(CLUSTER_TILE_GDS) $(CLUSTER_LYT)
	@mkdir -p $(CLUSTER_PRE_ECO)
	$(call cluster_run,CLUSTER_FINAL_SOURCE=$(CLUSTER_BUILD)/6_route.odb CLUSTER_FINAL_STEM=$(CLUSTER_PRE_ECO)/7_final \
	  CLUSTER_TILE_VIEWS=$(CLUSTER_TILE_VIEWS) $(CLUSTER_OPENROAD) flow/cluster/finish.tcl,pre_eco_final)
	$(call cluster_run,klayout -zz -rd design_name=ct_cluster -rd in_def=$(CLUSTER_PRE_ECO)/7_final.def \
	  -rd in_files="$(CLUSTER_CELL_GDS) $(CLUSTER_TILE_GDS)" -rd seal_file= -rd out_file=$(CLUSTER_PRE_ECO)/7_final.gds \
	  -rd tech_file=$(CLUSTER_LYT) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,pre_eco_gds)
	signoff run signoff/cluster.toml -j 4 -D final=$(CLUSTER_PRE_ECO)/7_final --out build/signoff/cluster-pre-eco

# the whole sign-off of the top
cluster-signoff: $(CLUSTER_BUILD)/7_final.odb $(CLUSTER_BUILD)/7_final.gds
	@mkdir -p $(CLUSTER_LOGS)
	$(STAGE_TIME) $(CLUSTER_LOGS)/signoff.time signoff run signoff/cluster.toml -j $(FLOW_THREADS) --record --out build/signoff/cluster

# checks
cluster-check: $(CLUSTER_BUILD)/4_place.odb
	$(call cluster_run,CLUSTER_DATABASE=$(CLUSTER_BUILD)/4_place.odb $(CLUSTER_OPENROAD) checks/floorplan_cluster.tcl,check_floorplan)
	@tail -n 1 $(CLUSTER_LOGS)/check_floorplan.log

cluster-early: $(CLUSTER_BUILD)/4_place.odb $(foreach corner,SS TT FF,$(CLUSTER_TILE_VIEWS)/ct_tile_$(corner).lib)
	signoff run signoff/cluster.toml -j $(FLOW_THREADS) -D tile_views=$(CLUSTER_TILE_VIEWS) --early $(CLUSTER_BUILD)/4_place.odb --out $(CLUSTER_BUILD)/early

# CI: synthesis and the constraints of every mode against its netlist
cluster-ci: $(CLUSTER_BUILD)/1_synth.v $(foreach view,ct_tile.lef ct_tile_SS.lib ct_tile_TT.lib ct_tile_FF.lib,$(CLUSTER_CI_VIEWS)/$(view))
	signoff run signoff/cluster.toml -j $(FLOW_THREADS) -D tile_views=$(CLUSTER_CI_VIEWS) --early $(CLUSTER_BUILD)/1_synth.v --out $(CLUSTER_BUILD)/early_synth
