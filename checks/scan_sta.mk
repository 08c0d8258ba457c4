SCAN_STA_BUILD := build/checks_scan
SCAN_STA_THREADS := 3

# Final netlists and parasitics by default. Before routing is done, point
# these at the placed views that scan-sta-placed-views writes, for example
# FINAL_TILE_NETLIST=build/checks_scan/tile_place.v.
FINAL_TILE_NETLIST ?= build/tile/7_final.v
FINAL_CLUSTER_NETLIST ?= build/cluster/7_final.v
FINAL_TILE_SPEF ?= build/tile/7_final_CORNER.spef
FINAL_CLUSTER_SPEF ?= build/cluster/7_final_CORNER.spef
SCAN_CHAIN_REPORT ?= build/tile/reports/scan_chains.txt

# FLAT_IDEAL_CLOCKS=1 for netlists without a clock tree
FLAT_IDEAL_CLOCKS ?= 0
FLAT_MODES := func capture shift_star shift_daisy tiles_off
FLAT_CORNERS := SS FF
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(SCAN_STA_BUILD)/flat/$(mode).$(corner).rpt))

.PHONY: scan-shift scan-shift-top flat-timing slvt-share scan-sta-placed-views scan-sta-always

# scan shift through every chain, the tile alone, the cluster in daisy mode,
# then the top's own chains, one after the other because each build takes
# every thread
scan-shift:
	tclsh checks/scan_shift/scan_shift.tcl tile $(SCAN_STA_BUILD) $(FINAL_TILE_NETLIST) $(SCAN_CHAIN_REPORT)
	tclsh checks/scan_shift/scan_shift.tcl daisy $(SCAN_STA_BUILD) $(FINAL_TILE_NETLIST) $(SCAN_CHAIN_REPORT) \
	  $(FINAL_CLUSTER_NETLIST)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-top

# The top's chains from chan_in to chan_out, with TEST.TOP_CHAINS set. The
# bench takes each chain's length from the chain report and watches the
# enable pin of every clamp and the reset pin of every tile, which are found
# by name in the cluster netlist.
SCAN_TOP_CHAIN_REPORT ?= build/cluster/reports/scan_chains.txt
SCAN_TOP_BUILD := $(SCAN_STA_BUILD)/top
scan-shift-top:
	@mkdir -p $(SCAN_TOP_BUILD)
	@for file in $(FINAL_TILE_NETLIST) $(FINAL_CLUSTER_NETLIST) $(SCAN_TOP_CHAIN_REPORT); do \
	  test -r $$file || { echo "scan_shift: FAIL, cannot read $$file"; exit 1; }; done
	awk '/^chain / {print $$2, $$4}' $(SCAN_TOP_CHAIN_REPORT) > $(SCAN_TOP_BUILD)/chains.txt
	{ grep -oE '\\g_tile\[[0-9]\]\.u_clamp_test\.g_bit\[[0-9]+\]\.u_and ' $(FINAL_CLUSTER_NETLIST) | sort -u | sed 's/$$/.B/'; \
	  grep -oE '\\g_tile\[[0-9]\]\.u_tile ' $(FINAL_CLUSTER_NETLIST) | sort -u | sed 's/$$/.rst_n/'; \
	  grep -oE '\\u_clamp_psum\.g_bit\[[0-9]+\]\.u_and ' $(FINAL_CLUSTER_NETLIST) | sort -u | sed 's/$$/.B/'; } \
	  | sed 's/^/dut./' > $(SCAN_TOP_BUILD)/held.txt
	{ echo "\`define HELD_COUNT $$(wc -l < $(SCAN_TOP_BUILD)/held.txt)"; \
	  echo "\`define HELD_NETS {$$(paste -sd, $(SCAN_TOP_BUILD)/held.txt)}"; } > $(SCAN_TOP_BUILD)/scan_shift_top.svh
	tclsh checks/scan_shift/kit_cells.tcl $(SCAN_TOP_BUILD)/kit_cells.v
	verilator --binary --timing -O1 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD --top-module scan_shift_top_tb -I$(SCAN_TOP_BUILD) --Mdir $(SCAN_TOP_BUILD)/obj \
	  --build-jobs $(SCAN_STA_THREADS) -o simulation rtl/ct_pkg.sv $(SCAN_TOP_BUILD)/kit_cells.v \
	  $(FINAL_TILE_NETLIST) $(FINAL_CLUSTER_NETLIST) tests/scan_shift_top_tb.sv > $(SCAN_TOP_BUILD)/build.log 2>&1 \
	  || (tail -n 20 $(SCAN_TOP_BUILD)/build.log; exit 1)
	$(SCAN_TOP_BUILD)/obj/simulation +verilator+rand+reset+2 +verilator+seed+7 +chains=$(SCAN_TOP_BUILD)/chains.txt \
	  > $(SCAN_TOP_BUILD)/simulation.log 2>&1; grep -E "^scan_shift" $(SCAN_TOP_BUILD)/simulation.log
	@grep -q "^scan_shift: PASS" $(SCAN_TOP_BUILD)/simulation.log

# flat timing of both levels, one sta session of one thread for each mode
# and corner, never more sessions at once than the thread count
flat-timing:
	@$(MAKE) --no-print-directory -k -j$(SCAN_STA_THREADS) -f $(firstword $(MAKEFILE_LIST)) $(FLAT_REPORTS); \
	  status=$$?; \
	  for report in $(FLAT_REPORTS); do \
	    if [ -s $$report ]; then echo "$$report:" $$(grep -E '^(setup|hold) ' $$report | tr -s ' '); \
	    else echo "$$report: missing"; status=1; fi; \
	  done; \
	  exit $$status

FLAT_CORNER_OF = $(subst .,,$(suffix $(basename $(@F))))
$(SCAN_STA_BUILD)/flat/%.rpt: scan-sta-always
	@mkdir -p $(@D)
	@rm -f $@
	FLAT_MODE=$(basename $(basename $(@F))) FLAT_CORNER=$(FLAT_CORNER_OF) \
	  FLAT_TILE_NETLIST=$(FINAL_TILE_NETLIST) FLAT_CLUSTER_NETLIST=$(FINAL_CLUSTER_NETLIST) \
	  FLAT_TILE_SPEF=$(subst CORNER,$(FLAT_CORNER_OF),$(FINAL_TILE_SPEF)) \
	  FLAT_CLUSTER_SPEF=$(subst CORNER,$(FLAT_CORNER_OF),$(FINAL_CLUSTER_SPEF)) \
	  FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) FLAT_REPORT=$@ \
	  sta -no_init -no_splash -threads 1 -exit checks/flat_timing/flat_timing.tcl > $(@:.rpt=.log) 2>&1 \
	  || (grep "^flat_timing:" $(@:.rpt=.log); exit 1)
	@grep "^flat_timing:" $(@:.rpt=.log)

# share of SLVT cells, per level and over the cluster
slvt-share:
	tclsh checks/slvt_share.tcl $(FINAL_TILE_NETLIST) $(FINAL_CLUSTER_NETLIST)

# netlists and placement-estimated parasitics of the placed databases
scan-sta-placed-views: build/tile/4_place.odb build/cluster/4_place.odb
	@mkdir -p $(SCAN_STA_BUILD)
	DATABASE=build/tile/4_place.odb OUTPUT=$(SCAN_STA_BUILD)/tile_place FLOW_THREADS=1 \
	  openroad -no_init -exit -threads 1 checks/flat_timing/placed_views.tcl > $(SCAN_STA_BUILD)/tile_place.log 2>&1
	DATABASE=build/cluster/4_place.odb OUTPUT=$(SCAN_STA_BUILD)/cluster_place FLOW_THREADS=1 \
	  openroad -no_init -exit -threads 1 checks/flat_timing/placed_views.tcl > $(SCAN_STA_BUILD)/cluster_place.log 2>&1
