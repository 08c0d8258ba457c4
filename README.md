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

![cluster of release 1.2, make-signoff-8 at commit 3e8130c](runs/images/cluster_final_9.png)

Release 1.2 (doc/release-1.2.rst) is commit 3e8130c, and it is **signed
off**. One `make signoff` of that commit from a clean checkout and an empty
build folder (runs/make-signoff-8.rst) gave `SIGNOFF PASS` at both levels,
and every own check passed. `make handoff` wrote the hand-off views from
that run's final databases. Every figure below comes from make-signoff-8.

| target | limit | measured | source |
|---|---|---|---|
| placed cells, both levels | about 196,000 | 210,076 at placement (8 x 23,126 + 25,068), 238,018 routed (8 x 26,505 + 25,978) | stage summaries |
| tile sign-off | SIGNOFF PASS | PASS, 26 checks (lock not applicable in the clone) | tile sign-off |
| tile setup at SS and hold, 5% OCV, routed | slack >= 0 | +2.53 ps, +9.61 ps | tile sign-off |
| cluster sign-off | SIGNOFF PASS | PASS, 28 checks (lock not applicable in the clone) | cluster sign-off |
| cluster setup at SS, all modes | slack >= 0 | +22.5 ps | cluster sign-off |
| cluster hold at SS and FF, all modes | slack >= 0 | +5.75 ps (shift modes, SS), +7.47 ps (FF) | cluster sign-off |
| flat setup and hold across the hierarchy, every mode | slack >= 0 | setup +4.3 ps (func, capture, tiles_off at SS), shift_star +39.5 ps, shift_daisy +34.0 ps; hold +5.8 ps (shift modes, SS), +7.5 ps (FF) | make flat-timing |
| SLVT share of cells | <= 32% | 13.82% at most (tile) | make slvt-share |
| static IR drop per rail at 1.25 x workload power, both levels | <= 3% | VDD_C 1.79%, VDD_AO 1.81%, VSS 2.02% | make ir-drop |
| top's share of the drop at workload power | <= 1.6% | 1.45% (VDD_AO) | cluster sign-off (ir) |
| tile's share of the drop at workload power | <= 0.8% | 0.43% (VSS) | tile sign-off (ir) |
| sustained throughput | 1000 results per 1000 cycles | 1000 | bench run `workload` |
| clamp simulation | no unknown past a clamp | pass | make clamp-sim |
| four-state reset check | no unknown control output | pass | make xstate-netlist |
| scan shift through every chain | every chain, star and daisy | pass: tile (64 chains of 33 to 34), daisy through 8 tiles in 16 patterns of one session, top (8 chains of 775 to 776) | make scan-shift |
| testbench on RTL and netlists | BENCH PASS | 17 runs on RTL, gatesim 24 of 24 at both levels | cluster and tile sign-off |
| coverage | 90% lines and branches | 98.97% and 98.47% (cluster), 100% (tile) | cluster and tile sign-off |
| mutants | 85% and 70% caught | 28/30 and 18/20 (cluster), 30/30 and 20/20 (tile) | cluster and tile sign-off |
| top clock | clock slew <= 60 ps at TT, port registers in the 45.45 ps window at SS | clock slew 37.0 ps, port skew 38.2 ps (clk), tile clock pins 14.6 ps apart at SS | cluster sign-off (clocks), final stage summary |

The run took 3 h 51 min at 6 threads, and its largest process held
22.2 GB.

## Status

Closed: the specification and interface (doc/), the design review and its
fixes, the RTL of both levels at full size (`DEPTH` 6), the reference model
and testbench, the UPF, the constraints by mode at both levels, the flow of
both levels from RTL to GDS with the top's three ECO rounds, the sign-off
of both levels, the hand-off views, and the project's own checks, each seen
to fail on a bad input (runs/checks.rst). No ECO script or patch of an
earlier release's databases exists. signoff/pending is empty.

Open:

- `make cluster-modes` does not agree with sign-off (func setup +5.3 ps at
  SS and shift hold +21.2 ps at SS on make-signoff-8's final database, where
  sign-off read +22.5 and +5.75 ps), because its one-corner sessions refer
  the clk ports to another register. The flow's superset SDC also lacks the capture
  mode's false path on the daisy window counter, so the flow times that counter at
  the clk period. Sign-off's figures are the ones that count.
- The top's route is not repeated exactly between builds. The marker stage
  routes again any net that the last ECO round leaves with a marker, and the
  first ECO round's route stops on DRT-1231 in some builds, which the make
  rule answers with up to four attempts.
- The tile's Liberty views are written without derates, and
  checks/flat_timing/boundary.tcl, run on make-signoff-8's databases
  outside `make signoff`, fails: 89 of the worst endpoints differ from flat
  timing by more than 5 ps, and the views read tile inputs up to 90 ps better
  than flat timing where the top drives a slow edge (doc/integration.rst).
  Paths across the tile boundary are judged by the flat timing check, which
  passes.
- The AND gate that forms the input unit's weight-beat clock-gate enable
  is placed 139 um east of the west edge in make-signoff-8's layout, and the
  vector gate's enable comes back through buffers from beyond 126 um, so the
  paths from `wt_valid` and `act_valid` run out and back across four
  buffers each. Setup still holds there.
- On a netlist the testbench's `daisy` run keeps every chain masked, so it
  checks the relay, windows and FAIL there but not chain data, which the
  scan shift simulation covers.
- Four cluster mutants survive the bench (28/30 and 18/20), none visible at
  the ports as the interface specification defines them: a psum clamp
  enable stuck at 1 (13; the clamp simulation fails on a final netlist with
  that enable tied high, runs/checks.rst), the clock multiplexer's inverted
  select stuck at 1 (20), the spine's stage-8 clock-gate enable with
  `~test_se` stuck at 1 (105), and tile 4's valid-gate enable with `~rst_n`
  stuck at 1 (109).
- Test mode must be entered while `STATUS.RUNNING` reads 1, a rule for the
  tester (doc/interface.rst).

## Use

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): lock, the four-state reset check of the RTL, design, bench, mutants and coverage at both levels, the tile's flow through placement with its constraint, floorplan and scan-chain checks and `signoff run --early`, and the cluster's synthesis with `signoff run --early` against the placed tile's views. The top's own flow and its floorplan check run only in `make signoff`, because the top is placed against the routed tile. A clean clone of commit bb05180 ran it in 15.5 minutes with an empty HOME, alone on the machine |
| `make tile-place`, `make cluster-place` | the flow of one level through placement |
| `make tile-views`, `make tile-final-views` | the tile's LEF and Liberty views for the top, from the placed tile (build/tile/views) and from the routed tile (build/tile/views_final) |
| `make signoff` | both levels to GDS with the top's three ECO rounds and its marker stage, `signoff run --record` on each, the top's floorplan check, its timing in each sign-off mode (`make cluster-modes`), and the project's own checks on the final netlists. The tile's sign-off runs beside the top's flow, and the own checks beside the top's sign-off. Every step runs after a failing one, and the run ends with a table of stage times (4 to 6 hours, outside CI) |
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
