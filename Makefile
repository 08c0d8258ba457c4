FLOW_THREADS ?= 6
SIGNOFF_CORES ?= 7
export FLOW_THREADS

# every tool run of the flows writes its wall time and peak memory beside its log
STAGE_TIME := /usr/bin/time -f "%e %M" -o

.PHONY: all ci lock function-tile function-cluster ir-drop signoff final-checks handoff clean

all: tile-place cluster-place

include flow/tile/tile.mk
include flow/tile/backend.mk
include flow/cluster/cluster.mk
include checks/checks.mk
include checks/scan_sta.mk

# checks of every landing, run with make -j; coverage joined at the RTL freeze.
# The top is placed against the routed tile, so CI checks its constraints on
# the synthesized netlist only, and make signoff checks its floorplan.
ci: lock xstate-rtl function-cluster function-tile tile-ci tile-check-floorplan tile-early cluster-ci

lock:
	signoff lock

function-cluster:
	signoff run signoff/cluster.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/ci/cluster-function

function-tile:
	signoff run signoff/tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/ci/tile-function

clean:
	rm -rf build/tile build/cluster build/ci build/checks build/signoff build/kit build/handoff

# static drop per rail at 1.25 times the workload power, both levels, with maps
# (the top's VDD_C map from an OpenROAD run fed at IR_CONFIG's sources)
IR_SUPPLY ?= 0.7
IR_CONFIG ?= signoff/cluster.toml
IR_MAPS ?= build/checks/ir
ir-drop:
	python3 checks/ir_drop.py --tile build/signoff/tile --cluster build/signoff/cluster --config $(IR_CONFIG) \
	  --supply $(IR_SUPPLY) --maps $(IR_MAPS)

# every level from the committed files to GDS, the sign-off of each level,
# and the project's own checks on the final netlists
FINAL_NETLISTS := CLUSTER_NETLIST=build/cluster/7_final.v TILE_NETLIST=build/tile/7_final.v
# A failing step does not stop the later ones, so that one run reports every
# miss and the stage times; the target fails if any step failed. The tile's
# sign-off runs beside the top's flow, and the own checks beside the top's
# sign-off, each pair in one make so that no stamp is written twice at once.
signoff:
	status=0; \
	$(MAKE) -j 6 -k tile-signoff cluster-modes || status=1; \
	$(MAKE) -j 2 -k cluster-signoff final-checks || status=1; \
	$(MAKE) ir-drop || status=1; \
	python3 flow/stage_times.py build/tile/logs build/cluster/logs > build/stage_times.rst || status=1; \
	cat build/stage_times.rst; \
	exit $$status

# the project's own checks on the final netlists, which depend on the same
# files as the top's sign-off, so that the stamps are settled before either
# starts
final-checks: build/cluster/7_final.odb build/cluster/7_final.gds
	status=0; \
	$(MAKE) cluster-check || status=1; \
	$(MAKE) -k xstate-netlist clamp-sim $(FINAL_NETLISTS) || status=1; \
	$(MAKE) -k scan-shift flat-timing slvt-share || status=1; \
	exit $$status

# hand-off views of both levels
HANDOFF := build/handoff
handoff: build/tile/7_final.gds build/cluster/7_final.gds tile-final-views
	@mkdir -p $(HANDOFF)/tile $(HANDOFF)/cluster
	cp build/tile/7_final.gds $(HANDOFF)/tile/ct_tile.gds
	cp build/tile/7_final.v $(HANDOFF)/tile/ct_tile.v
	for corner in SS TT FF; do cp build/tile/7_final_$$corner.spef $(HANDOFF)/tile/ct_tile_$$corner.spef; \
	  cp build/tile/views_final/ct_tile_$$corner.lib $(HANDOFF)/tile/; done
	cp build/tile/views_final/ct_tile.lef upf/ct_tile.upf constraints/tile_*.sdc $(HANDOFF)/tile/
	cp build/cluster/7_final.gds $(HANDOFF)/cluster/ct_cluster.gds
	cp build/cluster/7_final.v $(HANDOFF)/cluster/ct_cluster.v
	for corner in SS TT FF; do cp build/cluster/7_final_$$corner.spef $(HANDOFF)/cluster/ct_cluster_$$corner.spef; done
	cp upf/ct_cluster.upf constraints/cluster_*.sdc $(HANDOFF)/cluster/
	CLUSTER_TILE_VIEWS=build/tile/views_final openroad -no_init -exit -threads $(FLOW_THREADS) \
	  flow/cluster/abstract.tcl > $(HANDOFF)/cluster/abstract_lef.log 2>&1
	for corner in SS TT FF; do CLUSTER_CORNER=$$corner CLUSTER_TILE_VIEWS=build/tile/views_final \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/cluster/abstract.tcl \
	  > $(HANDOFF)/cluster/abstract_$$corner.log 2>&1 || exit 1; done
	ls -l $(HANDOFF)/tile $(HANDOFF)/cluster
