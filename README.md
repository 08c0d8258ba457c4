# Radome-CT compute-tile cluster

The cluster multiplies a stream of INT8 activation vectors by a stationary
INT8 weight matrix: eight hardened dot-product tiles (`ct_tile`) in one
west-to-east row on the switched rail VDD_C, under an always-on top
(`ct_cluster`) on VDD_AO that holds the operand skew pipelines, the result
queue, the isolation clamps, the power control, the APB registers and the
hierarchical test compression fabric. It accepts one 384-bit activation
vector and delivers one result of eight 32-bit sums per cycle at 1.1 GHz
(`DEPTH` 6, 384 multiply-accumulates per cycle), in ASAP7 at SS
(0.63 V, 100 C).

![cluster after its clock tree, commit 94d9dcf](runs/images/cluster_cts_2.png)

The figures below come from the runs recorded in runs/. The tile is signed
off: its whole `signoff` run on commit 2bd6f8e gives SIGNOFF PASS. The
cluster is **not signed off**: the top is placed with its scan chains and has
its clock tree and global route, and its detailed routing is open
(runs/cluster-route-1.rst).

| target | limit | measured | source |
|---|---|---|---|
| placed cells, both levels | about 196,000 | 202,329 at placement (8 x 23,126 + 17,321) | tile-signoff-2, cluster place on 792e8d6 |
| tile setup at SS, 5% OCV, routed | slack >= 0 | +2.53 ps, all modes | runs/tile-signoff-2.rst |
| tile hold at SS and FF, routed | slack >= 0 | +9.61 ps (FF) | runs/tile-signoff-2.rst |
| tile sign-off | SIGNOFF PASS | PASS, 26 checks | runs/tile-signoff-2.rst, runs/signoff.csv |
| cluster setup at SS, 5% OCV | slack >= 0 | +1.3 ps at global route, not routed | runs/cluster-route-1.rst (run E, 94d9dcf) |
| cluster hold at FF | slack >= 0 | -9.3 ps at global route, not routed | runs/cluster-route-1.rst (run E, 94d9dcf) |
| flat setup and hold across the hierarchy | slack >= 0 | not run on final netlists; with the top at its clock tree, hold misses only at the top's input registers | runs/checks.rst |
| SLVT share of cells | <= 32% | 13.82% tile (routed), 0.05% top (placed), 12.78% in all | runs/checks.rst |
| static IR drop per rail at 1.25 x workload power | <= 3% | tile alone 0.43% at workload power (signoff); top not run | runs/tile-signoff-2.rst |
| tile's share of the drop at workload power | <= 0.8% | 0.43% | runs/tile-signoff-2.rst |
| sustained throughput | 1000 results per 1000 cycles | 1000 | bench run `workload` |
| clamp simulation | no unknown past a clamp | pass on the tile's final and the top's placed netlist (336 clamps) | runs/checks.rst |
| scan shift through every chain | every chain, star and daisy | tile: pass on the final netlist (64 chains of 33 to 34); top: pass on the placed netlist (8 chains of 775 to 776) | runs/checks.rst |
| testbench on RTL and on the tile's final netlist | BENCH PASS | pass, 12 runs; gatesim pass on the tile | signoff |
| coverage | 90% lines and branches | 98.9% and 98.4% (cluster), 100% (tile) | signoff --only coverage |
| mutants | 26/30 and 14/20 caught | 27/30 and 16/20 (cluster), 30/30 and 18/20 (tile) | signoff --only mutants |

## Status

The RTL was frozen at commit d458ab5. One change followed, in commit 792e8d6:
the partial-sum clamp enable now holds while `test_se` is high, because the
scan shift simulation of the top's chains showed it moving during shift
against the specification.

Closed: specification and interface (doc/), design review with its fixes,
RTL of both levels at full size (`DEPTH` 6), reference model and testbench
(the test runs calibrate the scan chains, so they pass on RTL and on the
scan-inserted netlists), UPF, constraints by mode at both levels, the tile
from RTL to GDS with its routed views and SIGNOFF PASS, the top's scan
insertion (6,205 flops in eight chains of 775 to 776), the top's clock tree
(clock-gate copies at their registers and a strip tree of equal depth,
runs/cluster-cts-2.rst), and the project's own checks on bad inputs
(runs/checks.rst).

Open, each listed in signoff/pending or below:

- The top's detailed routing, GDS and whole `signoff` run. Three faults
  stopped earlier runs and were fixed in the scripts (power via stacks at
  the tile edges, the incremental global route, a router connectivity error
  on pins in the strip's first row above a tile, now kept empty). The run on
  commit 94d9dcf had 4 router markers left at pass 40 of 64
  when this session ended (runs/cluster-route-1.rst). The `levels` check and
  the top's `drc` and `lvs` follow from its sign-off run. Its hold at FF was
  -9.3 ps at global route, so a hold repair on the routed top is likely to
  be needed.
- Flat timing of both levels, and the clamp simulation, the four-state reset
  check and the SLVT share on the top's final netlist (they pass on its
  placed netlist with the tile's final one), and the IR drop and maps of
  the top, all of which need the top's final database.
- The scan shift simulation of the top's chains (`make scan-shift-top`)
  passes on the placed top of commit 792e8d6 (runs/checks.rst); it has not
  run on a final netlist of the top.
- On a netlist the testbench's `daisy` run keeps every chain masked, because
  a daisy window always follows a capture and masks change only between
  windows, so it checks the relay, windows and FAIL there but not chain
  data. Chain data in daisy mode is covered by the scan shift simulation.
- The top still adds about 4,500 hold buffers at its clock tree, most on the
  input registers, which the strip tree reaches later than the mean arrival
  that the port budgets count from.

## Use

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): lock, the four-state reset check of the RTL, design, bench, mutants and coverage at both levels, the tile's flow through placement with its constraint and floorplan checks and `signoff run --early`, the cluster's synthesis with `signoff run --early`, and the cluster's placement with its floorplan check |
| `make tile-place`, `make cluster-place` | the flow of one level through placement |
| `make tile-views`, `make tile-final-views` | the tile's LEF and Liberty views for the top, from the placed tile (build/tile/views) and from the routed tile (build/tile/views_final) |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks on the final netlists (hours; outside CI) |

`build/` holds every result and is made again by `make` from the committed
files.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file (`ct_pkg`, wrappers in lib/, tile/, top/) |
| tb/ | reference model and testbench |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts by level and stage, and their make fragments |
| checks/ | the project's own checks beside `signoff` |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, tile, design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
