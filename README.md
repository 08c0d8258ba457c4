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

![cluster after routing and its ECO stage, commit 127c2af](runs/images/cluster_final_1.png)

The figures below come from the runs recorded in runs/. The tile is signed
off: its whole `signoff` run on commit 2bd6f8e gives SIGNOFF PASS. The
cluster is **not signed off**. The top is routed to GDS (commit 127c2af and
the GDS fix after it), with a scripted ECO stage on the routed database,
and its first whole `signoff` run is recorded in runs/cluster-signoff-1.rst:
lvs, equivalence, bench, coverage, power, grid, sdc and exceptions pass,
while slack, clocks, electrical, routing, drc, macros, IR drop and
gate-level simulation fail (`SIGNOFF FAIL`, 20 checks passed).

| target | limit | measured | source |
|---|---|---|---|
| placed cells, both levels | about 196,000 | 202,329 at placement (8 x 23,126 + 17,321) | tile-signoff-2, cluster place on 792e8d6 |
| tile setup at SS, 5% OCV, routed | slack >= 0 | +2.53 ps, all modes | runs/tile-signoff-2.rst |
| tile hold at SS and FF, routed | slack >= 0 | +9.61 ps (FF) | runs/tile-signoff-2.rst |
| tile sign-off | SIGNOFF PASS | PASS, 26 checks | runs/tile-signoff-2.rst, runs/signoff.csv |
| cluster setup at SS, 5% OCV, routed | slack >= 0 | -47.6 ps in capture and shift (TEST.TOP_CHAINS to the spine's clock-gate enables), -11.1 ps at wt_ready in func | runs/cluster-signoff-1.rst (127c2af) |
| cluster hold at FF, routed | slack >= 0 | -2.9 ps at 56 input-port endpoints (func), -1.2 ps (shift); the flow read +2.1 ps | runs/cluster-signoff-1.rst (127c2af) |
| cluster router markers | 0 | 1 (M2 spacing at tile 5's west edge) | runs/cluster-route-2.rst (127c2af) |
| cluster sign-off | SIGNOFF PASS | SIGNOFF FAIL, 20 passed: slack, clocks, electrical, routing, drc, macros, ir and gatesim fail, record has no row yet (crossings passes after a configuration fix); lvs, equiv, bench, coverage, mutants, power, grid, sdc, levels and the rest pass | runs/cluster-signoff-1.rst (127c2af) |
| flat setup and hold across the hierarchy | slack >= 0 | setup -61.9 ps (capture), -42.2 ps (func); hold -13.4 ps at FF | runs/checks.rst (127c2af) |
| SLVT share of cells | <= 32% | 13.82% tile, 0.12% top, 12.40% in all (final netlists) | runs/checks.rst (127c2af) |
| static IR drop per rail at 1.25 x workload power | <= 3% | VDD_C 3.15%, VDD_AO 3.59%, VSS 5.89% over both levels | runs/checks.rst (127c2af) |
| tile's share of the drop at workload power | <= 0.8% | 0.43% | runs/tile-signoff-2.rst |
| sustained throughput | 1000 results per 1000 cycles | 1000 | bench run `workload` |
| clamp simulation | no unknown past a clamp | pass on the final netlists of both levels (127c2af) | runs/checks.rst |
| four-state reset check | no unknown control output | pass on the final netlists of both levels (127c2af) | runs/checks.rst |
| scan shift through every chain | every chain, star and daisy | pass on the final netlists: tile (64 chains of 33 to 34), daisy through 8 tiles, top (8 chains of 775 to 776) | runs/checks.rst (127c2af) |
| testbench on RTL and netlists | BENCH PASS | pass, 12 runs on RTL; gatesim 24 of 24 on the tile (6b6e16b); 0 of 24 at the cluster, stopped at 0 ns by a tile assertion | signoff, runs/cluster-signoff-1.rst |
| coverage | 90% lines and branches | 98.9% and 98.4% (cluster), 100% (tile) | signoff --only coverage |
| mutants | 26/30 and 14/20 caught | 29/30 and 17/20 (cluster, 6b6e16b), 30/30 and 18/20 (tile) | signoff --only mutants |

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
(runs/cluster-cts-2.rst), the top's routing, ECO stage, final database and
GDS (runs/cluster-route-2.rst), and the project's own checks on bad inputs
(runs/checks.rst).

Open, each listed in signoff/pending or below:

- Cluster sign-off (runs/cluster-signoff-1.rst lists every miss, and
  signoff/pending holds a row for each). In reach of another ECO round on
  the routed database: setup of -47.6 ps on the one-period pclk to clk
  bound from `u_apb_regs.top_chains` to the SE pins of the spine's
  clock-gate copies, -11.1 ps at `wt_ready`, hold of -2.9 ps at the input
  ports, 75 pins over the slew limit, an unbuffered `chan_in[6]`, and one
  router marker at tile 5's west edge. Needing a rebuild of the top: the
  clock slew of 176 ps at TT against 60 ps at a fifth of the top's clock
  pins (the tree's leaves were sized for the general slew limit), 55,837
  V6 spacing markers in the grid's M6 to M7 via arrays (the grid stage
  needs a wider cut pitch there), the IR
  drop (VDD_C 2.16%, VSS 4.28%, VDD_AO 2.87% against the top's 1.6%, from
  too few VDD_AO and VSS bumps over the strip and the west end), and the
  tile abstract that the top was floorplanned with (the placed tile's, whose
  obstructions differ from the routed tile's in their lower edge).
- Gate-level simulation at the cluster stops at 0 ns in every run on the
  tile RTL's Booth-digit assertion, which checks registers set by random
  initial values before the first reset reaches the tile. The testbench
  holds `rst_n` low from time 0, so the netlist's asynchronous-reset flops
  reset only at the first clock edge; a falling edge of `rst_n` after time 0
  in the bench, or a guard in the tile's assertion, are the two fixes, and
  neither has been tried.
- Flat timing misses paths into the tiles (-42.2 ps into tile 1's weight
  registers, -61.9 ps to tile 7's test registers) that the tile's Liberty
  view does not show, with the tile clock pins 36.4 ps apart at SS.
- The tile clock pins are 36.4 ps apart at SS after extraction (28.4 ps at
  FF), against about 1.6 ps in the clock-tree stage's estimate. The spread
  has not been traced.
- The sign-off run reports VDD_C voltages at the top only at the eight tile
  instances, so no map of the top's VDD_C grid is committed; the tile's own
  VDD_C map stands in.
- On a netlist the testbench's `daisy` run keeps every chain masked, because
  a daisy window always follows a capture and masks change only between
  windows, so it checks the relay, windows and FAIL there but not chain
  data. Chain data in daisy mode is covered by the scan shift simulation.
- The top still adds about 4,500 hold buffers at its clock tree, most on the
  input registers, which the strip tree reaches later than the mean arrival
  that the port budgets count from.
- Mutants that survive the bench, each equivalent to the specified
  behaviour at the cluster's ports: a psum clamp enable stuck at 1 (the
  queue loads only valid results), the spine clock-gate enable with
  `test_se` stuck at 0 (no traffic in test mode), the tile's valid-gate
  enable with `rst_n` stuck at 1 (the tile reset outlasts the stall), and a
  tile-reset hold count of 12 (still inside the 18 to 32 cycle window).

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
| `make handoff` | the hand-off views of both levels in build/handoff: GDS, netlists, SPEF, SDC, UPF, the tile's LEF and Liberty, and the cluster's LEF and Liberty |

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
