TILE_BACKEND_COMMON := $(TILE_SETTINGS) flow/tile/summary.tcl constraints/tile_flow.sdc

.PHONY: tile-cts tile-route tile-final tile-gds tile-final-views tile-pin-depth tile-signoff

# clock tree, then setup and hold repair against the built tree
$(eval $(call tile_stamp,cts,$(TILE_BUILD)/4_place.odb $(TILE_BACKEND_COMMON) flow/tile/cts.tcl))
$(TILE_BUILD)/5_cts.odb: $(TILE_BUILD)/stamps/cts
	$(call tile_run,$(TILE_OPENROAD) flow/tile/cts.tcl,5_cts)
	@cat $(TILE_BUILD)/reports/5_cts_summary.txt
tile-cts: $(TILE_BUILD)/5_cts.odb

# global and detailed routing
$(eval $(call tile_stamp,route,$(TILE_BUILD)/5_cts.odb $(TILE_BACKEND_COMMON) flow/tile/route.tcl))
$(TILE_BUILD)/6_route.odb: $(TILE_BUILD)/stamps/route
	$(call tile_run,$(TILE_OPENROAD) flow/tile/route.tcl,6_route)
	@cat $(TILE_BUILD)/reports/6_route_summary.txt
tile-route: $(TILE_BUILD)/6_route.odb

# fill, final database, DEF, netlist and parasitics
TILE_FINAL_SPEF := $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/7_final_$(corner).spef)
$(eval $(call tile_stamp,final,$(TILE_BUILD)/6_route.odb $(TILE_BACKEND_COMMON) flow/tile/finish.tcl))
$(TILE_BUILD)/7_final.odb: $(TILE_BUILD)/stamps/final
	$(call tile_run,$(TILE_OPENROAD) flow/tile/finish.tcl,7_final)
	@cat $(TILE_BUILD)/reports/7_final_summary.txt
$(TILE_BUILD)/7_final.def $(TILE_BUILD)/7_final.v $(TILE_FINAL_SPEF) $(TILE_BUILD)/reports/7_final_summary.txt: $(TILE_BUILD)/7_final.odb
tile-final: $(TILE_BUILD)/7_final.odb

# GDS, streamed by KLayout from the DEF with the kit's cell layouts. The
# technology file is a run-time copy whose LEF paths are absolute, because
# KLayout reads them relative to the DEF and would otherwise drop every via.
TILE_KIT := $(FLOW_HOME)/platforms/asap7
TILE_LYT := build/kit/asap7_tile.lyt
TILE_CELL_GDS := $(foreach vt,L R SL,$(TILE_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_CELL_LEF := $(foreach vt,L R SL,$(TILE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(TILE_LYT): $(TILE_KIT)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TILE_KIT)/lef/asap7_tech_1x_201209.lef $(TILE_CELL_LEF),<lef-files>$(lef)</lef-files>)|' \
	  $< > $@.new
	@mv $@.new $@
$(TILE_BUILD)/7_final.gds: $(TILE_BUILD)/7_final.odb $(TILE_BUILD)/7_final.def $(TILE_LYT)
	$(call tile_run,klayout -zz -rd design_name=ct_tile -rd in_def=$(TILE_BUILD)/7_final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file= -rd out_file=$(TILE_BUILD)/7_final.partial.gds \
	  -rd tech_file=$(TILE_LYT) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,7_gds)
	@mv $(TILE_BUILD)/7_final.partial.gds $@
	@grep -E "ERROR|All LEF cells" $(TILE_LOGS)/7_gds.log
tile-gds: $(TILE_BUILD)/7_final.gds

# Views of the routed tile for the top's clock tree, routing and sign-off.
# They go to a folder of their own, so that the placed views, which the top
# places against, never replace them. views.tcl times the routed tile with
# its SPEF and propagated clock, one corner a session, and writes each file
# under a temporary name before moving it into place.
TILE_FINAL_VIEWS := $(TILE_BUILD)/views_final
TILE_FINAL_VIEW_ENV := TILE_VIEW_SOURCE=$(TILE_BUILD)/7_final.odb TILE_VIEW_SPEF=$(TILE_BUILD)/7_final_CORNER.spef \
  TILE_VIEW_FOLDER=$(TILE_FINAL_VIEWS)
$(eval $(call tile_stamp,final_views,$(TILE_BUILD)/7_final.odb $(TILE_FINAL_SPEF) $(TILE_COMMON) \
  constraints/tile_views.sdc flow/tile/views.tcl))
$(TILE_FINAL_VIEWS)/ct_tile_%.lib: $(TILE_BUILD)/stamps/final_views
	$(call tile_run,TILE_CORNER=$* $(TILE_FINAL_VIEW_ENV) $(TILE_OPENROAD) flow/tile/views.tcl,8_views_$*)
$(TILE_FINAL_VIEWS)/ct_tile.lef: $(TILE_BUILD)/stamps/final_views
	$(call tile_run,$(TILE_FINAL_VIEW_ENV) $(TILE_OPENROAD) flow/tile/views.tcl,8_views_lef)
tile-final-views: $(foreach corner,$(TILE_CORNERS),$(TILE_FINAL_VIEWS)/ct_tile_$(corner).lib) $(TILE_FINAL_VIEWS)/ct_tile.lef

# depth behind each test and control pin at SS, for the top's ECO
$(eval $(call tile_stamp,pin_depth,$(TILE_BUILD)/7_final.odb $(TILE_BUILD)/7_final_SS.spef $(TILE_COMMON) \
  flow/tile/pin_depth.tcl))
$(TILE_BUILD)/reports/8_pin_depth_SS.txt: $(TILE_BUILD)/stamps/pin_depth
	$(call tile_run,$(TILE_OPENROAD) flow/tile/pin_depth.tcl,8_pin_depth)
tile-pin-depth: $(TILE_BUILD)/reports/8_pin_depth_SS.txt

# the whole sign-off of the tile
tile-signoff: $(TILE_BUILD)/7_final.odb $(TILE_BUILD)/7_final.gds
	@mkdir -p $(TILE_LOGS)
	$(STAGE_TIME) $(TILE_LOGS)/signoff.time signoff run signoff/tile.toml -j $(FLOW_THREADS) --record --out build/signoff/tile
