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

![cluster after its ECO and final stage, commit e826337](runs/images/cluster_final_2.png)

Both levels give `SIGNOFF PASS` in their whole `signoff` runs on commit
82487f7 (runs/cluster-signoff-2.rst), on final databases built by the
committed flow (the top's final stage at commit e826337, unchanged since).
The design is **not signed off as a whole** yet: the project's own flat
timing check misses setup on three paths into tile 1 and between tiles 6
and 7, and the final databases were built stage by stage over several
sessions, not by one `make signoff` from a clean checkout (Status, and
signoff/pending). The figures below come from those runs and from the
project's own checks on the same final netlists.

| target | limit | measured | source |
|---|---|---|---|
| placed cells, both levels | about 196,000 | 210,037 at placement (8 x 23,126 + 25,029), 237,877 routed (8 x 26,505 + 25,837) | runs/index.rst, tile-place-2 and cluster-place-4 |
| tile setup at SS, 5% OCV, routed | slack >= 0 | +2.53 ps, all modes | runs/tile-signoff-2.rst |
| tile hold at SS and FF, routed | slack >= 0 | +9.61 ps (FF) | runs/tile-signoff-2.rst |
| tile sign-off | SIGNOFF PASS | PASS, 27 checks | runs/cluster-signoff-2.rst, runs/signoff.csv |
| cluster setup at SS, 5% OCV, routed | slack >= 0 | +0.8 ps, all modes (func: `act_valid` to the input unit's clock-gate copies) | runs/cluster-signoff-2.rst |
| cluster hold at SS and FF, routed | slack >= 0 | +10.2 ps (SS), +7.6 ps (FF), all modes | runs/cluster-signoff-2.rst |
| cluster router markers and DRC | 0 | 0 and 0 (stock-block rules aside) | runs/cluster-signoff-2.rst |
| cluster sign-off | SIGNOFF PASS | PASS, 29 checks | runs/cluster-signoff-2.rst, runs/signoff.csv |
| flat setup and hold across the hierarchy | slack >= 0 | setup -53.8 ps (func, capture), -4.7 ps (shift_star), -14.5 ps (capture, tiles 6 to 7) at SS; hold +10.2 ps (SS), +7.6 ps (FF) | runs/cluster-signoff-2.rst (e826337) |
| SLVT share of cells | <= 32% | 13.82% tile, 0.39% top, 12.36% in all | runs/cluster-signoff-2.rst (e826337) |
| static IR drop per rail at 1.25 x workload power, both levels | <= 3% | VDD_C 1.79%, VDD_AO 1.95%, VSS 2.11% | make ir-drop, runs/cluster-signoff-2.rst |
| top's share of the drop at workload power | <= 1.6% | 1.56% | cluster sign-off (ir) |
| tile's share of the drop at workload power | <= 0.8% | 0.43% | runs/tile-signoff-2.rst |
| sustained throughput | 1000 results per 1000 cycles | 1000 | bench run `workload` |
| clamp simulation | no unknown past a clamp | pass on the final netlists of both levels | runs/cluster-signoff-2.rst (e826337) |
| four-state reset check | no unknown control output | pass on the final netlists of both levels | runs/cluster-signoff-2.rst (e826337) |
| scan shift through every chain | every chain, star and daisy | pass on the final netlists: tile (64 chains of 33 to 34), daisy through 8 tiles, top (8 chains of 775 to 776) | runs/cluster-signoff-2.rst (e826337) |
| testbench on RTL and netlists | BENCH PASS | 12 runs on RTL; gatesim 24 of 24 on the synthesized and final netlists at both levels | cluster and tile sign-off |
| coverage | 90% lines and branches | 98.95% and 98.41% (cluster), 100% (tile) | cluster and tile sign-off |
| mutants | 26/30 and 14/20 caught | 29/30 and 17/20 (cluster), 30/30 and 20/20 (tile) | cluster and tile sign-off |
| top clock at SS | port skew <= 45.45 ps, clock slew <= 60 ps at TT | port skew 44.4 ps, clock slew 37.3 ps, mean insertion 610.6 ps | cluster sign-off (clocks) |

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
and the review of the rebuild (A1 to A8), RTL of both levels at full size
(`DEPTH` 6), reference model and testbench, UPF, constraints by mode at both
levels, both levels from RTL to GDS with SIGNOFF PASS, the top's scan
insertion (6,205 flops in eight chains of 775 to 776), and the project's own
checks other than flat timing, each seen to fail on a bad input
(runs/checks.rst). The rebuild of the top (runs/cluster-route-3.rst,
cluster-route-4.rst, cluster-signoff-2.rst) closed every miss of its first
sign-off run: the bump plan and grid (IR drop), the two-cut rail stacks (V6
spacing and the router's M3 markers), the routed tile's views at every stage
(macros), the clock-gate copies at their registers and equal repeaters on
every branch (clock slew, port skew), the port registers' own clock buffers,
the `TEST.TOP_CHAINS` rule (capture and shift setup), the ready
synchronizer, the `chan_in` port buffers, the ECO's slew and hold repair,
the final stage's SLVT swap of drivers near the slew limit, and the removal
of rail stacks that the route stage had cut beside tile 6 (M6 bends).

Open, each listed in signoff/pending or below:

- Flat timing (signoff/pending, flat_timing). Two paths run through one
  AO22x1 that drives tile 1's `chan_in[2]` pin with a 260 ps edge: the
  channel register (`tclk`) to the tile's relay register under the one-clk
  crossing bound (-53.8 ps in func and capture) and the APB group register
  to the tile's decompressor under the `pclk` bound (-4.7 ps in
  shift_star). Both bounds ignore clock latency, which the tile's Liberty
  view folds into its setup arcs, so only flat timing sees the tile's
  internal delay behind the pin. The third, -14.5 ps in capture between the
  relay registers of tiles 6 and 7, is timed inside the view without OCV
  derates. Every hold check passes flat.
- Tile input edges. Sign-off does not judge a block's input pins. With the
  slew limit on the design, the flow's final report lists tile inputs over
  320 ps, up to 608 ps at tile 0's `chan_in[5]`, all of them test and weight
  inputs that run across the strip. Buffering them needs the ECO stage with
  the limit on the design and its route again.
- Flow timing against sign-off: the flow times one superset SDC, not the
  sign-off's modes. On the signed-off top its last figures predict
  sign-off's within 3.2 ps (setup -2.4 against +0.8 ps on the same path,
  hold +7.6 ps in both).
- `make signoff` from a clean checkout in one go, with its stage times and
  peak memory (each stage now writes them beside its log, and the run ends
  with their table), has not been run; the signed-off databases were built
  by the committed flow stage by stage over several sessions, and the ECO
  route's retries (DRT-1231 on two untouched pins) are scripted.
- The testbench's `stop_traffic` lowers `act_valid` and `wt_valid` when its
  patience runs out, without a failure, so an operand still offered then is
  dropped silently; a hang at that point is left to the later result
  checks.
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
  mutant run's prover left undecided).

## Use

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): lock, the four-state reset check of the RTL, design, bench, mutants and coverage at both levels, the tile's flow through placement with its constraint, floorplan and scan-chain checks and `signoff run --early`, and the cluster's synthesis with `signoff run --early` against the placed tile's views. The top's own flow and its floorplan check run only in `make signoff`, because the top is placed against the routed tile. A clean clone of commit c69dd7d ran it in 10.6 minutes, with a sign-off run of the top beside it |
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
