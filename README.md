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
cluster is **not signed off**. Its first whole `signoff` run (commit 127c2af,
runs/cluster-signoff-1.rst) gave `SIGNOFF FAIL` with 20 checks passed, and
the cluster figures in the table are from that run unless a row says
otherwise. The top is being rebuilt from synthesis with the fixes that those
misses needed (runs/cluster-route-3.rst and runs/cluster-route-4.rst,
commits b902093 to the last one). The rebuilt top is routed to 2 router
markers (commit e0f2d96, with two-cut rail stacks; 63 with the earlier
stacks, all on M3 against their pads), and its ECO, final database and
sign-off run have not run. The router's passes on stubborn tiles outgrew
the machine's memory in both the route and the ECO, so both stages end
before them.

| target | limit | measured | source |
|---|---|---|---|
| placed cells, both levels | about 196,000 | 202,329 at placement (8 x 23,126 + 17,321) | tile-signoff-2, cluster place on 792e8d6 |
| tile setup at SS, 5% OCV, routed | slack >= 0 | +2.53 ps, all modes | runs/tile-signoff-2.rst |
| tile hold at SS and FF, routed | slack >= 0 | +9.61 ps (FF) | runs/tile-signoff-2.rst |
| tile sign-off | SIGNOFF PASS | PASS, 26 checks | runs/tile-signoff-2.rst, runs/signoff.csv |
| cluster setup at SS, 5% OCV, routed | slack >= 0 | -47.6 ps in capture and shift (TEST.TOP_CHAINS to the spine's clock-gate enables), -11.1 ps at wt_ready in func | runs/cluster-signoff-1.rst (127c2af) |
| cluster hold at FF, routed | slack >= 0 | -2.9 ps at 56 input-port endpoints (func), -1.2 ps (shift); the flow read +2.1 ps | runs/cluster-signoff-1.rst (127c2af) |
| rebuilt top at global route (flow SDC) | slack >= 0, no overflow | setup -10.7 ps, hold -0.2 ps (FF), overflow 0 | runs/cluster-route-4.rst (80a379e) |
| rebuilt top after detailed route (flow SDC, extracted) | slack >= 0, 0 markers | setup +11.5 ps, hold -6.4 ps (FF), 2 markers (63 with seven-cut rail stacks) | runs/cluster-route-4.rst (e0f2d96) |
| cluster router markers | 0 | 1 (M2 spacing at tile 5's west edge) | runs/cluster-route-2.rst (127c2af) |
| cluster sign-off | SIGNOFF PASS | SIGNOFF FAIL, 20 passed: slack, clocks, electrical, routing, drc, macros, ir and gatesim fail, record has no row yet (crossings passes after a configuration fix); lvs, equiv, bench, coverage, mutants, power, grid, sdc, levels and the rest pass | runs/cluster-signoff-1.rst (127c2af) |
| flat setup and hold across the hierarchy | slack >= 0 | setup -61.9 ps (capture), -42.2 ps (func); hold -13.4 ps at FF | runs/checks.rst (127c2af) |
| SLVT share of cells | <= 32% | 13.82% tile, 0.12% top, 12.40% in all (final netlists) | runs/checks.rst (127c2af) |
| static IR drop per rail at 1.25 x workload power | <= 3% | VDD_C 3.15%, VDD_AO 3.59%, VSS 5.89% over both levels (127c2af); the rebuilt grid reads VDD_C 1.07%, VDD_AO 0.70%, VSS 1.01% in the top at workload power on the placed top (estimate, without the clock tree's power) | runs/checks.rst (127c2af), runs/cluster-route-3.rst |
| tile's share of the drop at workload power | <= 0.8% | 0.43% | runs/tile-signoff-2.rst |
| sustained throughput | 1000 results per 1000 cycles | 1000 | bench run `workload` |
| clamp simulation | no unknown past a clamp | pass on the final netlists of both levels (127c2af) | runs/checks.rst |
| four-state reset check | no unknown control output | pass on the final netlists of both levels (127c2af) | runs/checks.rst |
| scan shift through every chain | every chain, star and daisy | pass on the final netlists: tile (64 chains of 33 to 34), daisy through 8 tiles, top (8 chains of 775 to 776) | runs/checks.rst (127c2af) |
| testbench on RTL and netlists | BENCH PASS | pass, 12 runs on RTL; gatesim 24 of 24 on the tile (6b6e16b); 0 of 24 at the cluster, stopped at 0 ns by a tile assertion | signoff, runs/cluster-signoff-1.rst |
| coverage | 90% lines and branches | 98.9% and 98.4% (cluster), 100% (tile) | signoff --only coverage |
| mutants | 26/30 and 14/20 caught | 29/30 and 17/20 (cluster, 6b6e16b), 30/30 and 18/20 (tile) | signoff --only mutants |

## Status

The RTL was frozen at commit d458ab5. Three changes followed, all in the
top only. Commit 792e8d6: the partial-sum clamp enable holds while `test_se` is
high, because the scan shift simulation of the top's chains showed it
moving during shift against the specification. Commit b902093: `act_ready`
and `wt_ready` take a reset synchronizer of their own, because the first
sign-off run found `wt_ready` 11.1 ps late and the `clk` reset synchronizer
52.4 ps outside the port-register window, and moving that synchronizer to
the ready pins would have broken the spine's clock-gate enables (design
review, A2). The commit after 07ae97e: the run controller's eight tile reset
copies clear asynchronously with the `clk` reset outside test mode, because
they held their power-up values until the first clock edge and every
gate-level run of the cluster stopped there on the tile's Booth-digit
assertion.

Closed: specification and interface (doc/), design review with its fixes
and the review of the rebuild (A1 to A7), RTL of both levels at full size
(`DEPTH` 6), reference model and testbench, UPF, constraints by mode at both
levels, the tile from RTL to GDS with its routed views and SIGNOFF PASS, the
top's scan insertion (6,205 flops in eight chains of 775 to 776), the
project's own checks on bad inputs (runs/checks.rst), the own VDD_C map of
the top's grid (make ir-drop), and the integration notes.

In the rebuild of the top (runs/cluster-route-3.rst), each against a miss of
the first sign-off run:

- The top is floorplanned, placed and routed with the routed tile's views
  (build/tile/views_final), the ones that are handed off (macros:lef).
- Bump plan of 13 x 3 sites centred on the outline (13 VDD_C, 7 VDD_AO in
  the north row, 19 VSS) in place of 12 x 2 with none at the ends (ir), and
  a 78 nm cut pitch on the rail stacks' V6 arrays, checked on the grid
  stage's via definitions at 46 nm of spacing against the rule's 45 nm (drc
  V6.S.1-2-3).
- Clock-gate copies stay at their registers (clock slew at TT, estimated at
  36 ps at the tree stage against 176 ps after routing in run 1), and both
  clock trees place equal repeaters on every branch of a level (top register
  skew 113 to 89 ps at the tree stage; hold buffers at the tree 4,480 to
  3,004).
- `TEST.TOP_CHAINS` is bounded by one `tclk` period under a new rule on
  `TEST` writes (interface specification, Test), in place of the one-clk
  bound that it missed by 47.6 ps.
- Every `chan_in` port gets its buffer after the chains are stitched
  (electrical: port_buffers). The ECO stage repairs slew with 10% in hand
  and hold with 8 ps (electrical: slew; hold at the input ports).
- Supply pads at the tiles' top edges are cleared before detailed routing
  (the M6 bends and the marker at tile 5).

Open, each listed in signoff/pending or below:

- Cluster sign-off. Every row of signoff/pending from the first run stays
  until the rebuilt top's own sign-off run shows it closed. The rebuilt top
  (from synthesis on the reset-copy RTL) is routed to 63 markers, all on M3
  between signal wires and the pads of the rail stacks, which block every
  vertical M3 track under a VDD_AO or VSS strap. The router's first pass on
  stubborn tiles grew from 19 GB to 49 GB in ten minutes and was stopped by
  the kernel, in the route stage and again in the ECO, whatever the thread
  count, so both stages now stop before such passes
  (runs/cluster-route-4.rst). With the stacks' cut arrays limited to two
  columns (e0f2d96) the route ends at 2 markers after pass 5, setup
  +11.5 ps and hold -6.4 ps at FF (flow SDC, extracted; grid estimate
  VDD_AO 0.87% against 0.76%). That routed top has not been through its
  ECO, final database and sign-off run.
- Gate-level simulation at the cluster: the final netlist of 127c2af stops
  every run on the tile RTL's Booth-digit assertion at the first clock edge,
  because the tile reset copies of the run controller had no reset. They now
  clear with the `clk` reset (the second RTL change after the freeze,
  below), and the synthesized netlist passes its 12 runs from all four
  starts. The rebuilt top's final netlist has not been simulated.
- Flat timing: the tile's Liberty view and flat timing differ by more than
  5 ps at 87 boundary endpoints of commit 127c2af, for six causes traced in
  runs/cluster-clock-trace.rst (no derates and an ideal input edge in the
  view, crossing bounds that ignore clock latency, one clock-to-output table
  for early and late, and the port reference taken over tile registers in
  the flat run). The tile clock pins were 36.4 ps apart at SS there, traced
  to coupling in the denser west strip; the rebuild's repeaters shorten the
  spine's wires, and a double-width rule on them stalled the router (above).
- Port registers: every register on a `clk` port path now lies within
  -28.4 to +11.8 ps of their mean arrival at SS at global route (run
  cluster-groute-4, against 5% of the period), after the tree stage gave the
  early ones clock buffers of their own. Not yet measured by sign-off.
- On a netlist the testbench's `daisy` run keeps every chain masked, so it
  checks the relay, windows and FAIL there but not chain data, which the
  scan shift simulation covers.
- Cluster mutants that survive the bench (29/30 and 17/20), none of them
  visible at the ports as the interface specification defines them: a
  psum clamp enable stuck at 1 (13; the queue loads only valid results, and
  `res_data` is undefined while `res_valid` is low), the spine's stage-8
  clock-gate enable with `~test_se` stuck at 1 (104; test mode with vectors
  in flight is unspecified), tile 4's valid-gate enable with `~rst_n` stuck
  at 1 (107; a datapath load outside a valid slice, stated in the
  interface's Verification section), and bit 2 of the tile-reset hold
  count's next value inverted (111; it still counts through 16 values, so
  the tile reset lasts 16 cycles and the design does not change, which the
  mutant run's prover left undecided). The tile's mutants are all caught
  (30/30 and 20/20) since the rst run's case `reset_in_stall`.

## Use

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): lock, the four-state reset check of the RTL, design, bench, mutants and coverage at both levels, the tile's flow through placement with its constraint, floorplan and scan-chain checks and `signoff run --early`, and the cluster's synthesis with `signoff run --early` against the placed tile's views. The top's own flow and its floorplan check run only in `make signoff`, because the top is placed against the routed tile |
| `make tile-place`, `make cluster-place` | the flow of one level through placement |
| `make tile-views`, `make tile-final-views` | the tile's LEF and Liberty views for the top, from the placed tile (build/tile/views) and from the routed tile (build/tile/views_final) |
| `make signoff` | both levels to GDS with the ECO stages, `signoff run --record` on each, the top's floorplan check, and the project's own checks on the final netlists (hours; outside CI) |
| `make cluster-pre-eco` | the top's routed database finished and signed off in build/cluster/pre_eco, while its ECO runs |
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
