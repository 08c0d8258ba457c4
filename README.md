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

![cluster of release 1.2, make-signoff-7 at commit 3e8130c](runs/images/cluster_final_8.png)

Release 1.2 (doc/release-1.2.rst) is commit 3e8130c. It mends five defects
of release 1.1 seen at the ports, in a new layout of both levels built in
one clone from an empty build folder (runs/make-signoff-6.rst and
make-signoff-7.rst). Its last `make signoff` gave `SIGNOFF PASS` at both
levels, and every own check passed, flat timing included, so the design is
**signed off**. No ECO script or patch of release 1.1's databases exists,
because the repairs went into the new layout. The figures below come from
make-signoff-7, beside those of release 1.1 (commit eacc62e, make-signoff-5).
Hand-off views have not yet been written from the new databases.

| target | limit | release 1.2: make-signoff-7, 3e8130c | release 1.1: make-signoff-5, eacc62e | source |
|---|---|---|---|---|
| placed cells, both levels | about 196,000 | 210,076 at placement (8 x 23,126 + 25,068), 237,988 routed (8 x 26,505 + 25,948) | 210,037 at placement, 238,266 routed (8 x 26,505 + 26,226) | stage summaries, runs/index.rst |
| tile sign-off | SIGNOFF PASS | PASS, 26 checks (lock not applicable in the clone) | PASS, 26 checks | tile sign-off |
| tile setup at SS and hold, 5% OCV, routed | slack >= 0 | +2.53 ps, +9.61 ps | +2.53 ps, +9.61 ps | tile sign-off |
| cluster sign-off | SIGNOFF PASS | PASS, 28 checks (lock not applicable in the clone) | PASS, 28 checks | cluster sign-off |
| cluster setup at SS, all modes | slack >= 0 | +16.9 ps | +10.5 ps | cluster sign-off |
| cluster hold at SS and FF, all modes | slack >= 0 | +5.6 ps (FF) | +8.0 ps (FF) | cluster sign-off |
| flat setup and hold across the hierarchy, every mode | slack >= 0 | setup +4.3 ps (func, capture, tiles_off at SS), shift_star +55.1 ps, shift_daisy +56.2 ps; hold +5.6 ps (FF) | setup +4.3 ps, shift_star +47.3 ps, shift_daisy +83.3 ps; hold +8.0 ps (FF) | make flat-timing |
| SLVT share of cells | <= 32% | 13.82% at most | 13.82% at most | make slvt-share |
| static IR drop per rail at 1.25 x workload power, both levels | <= 3% | VDD_C 1.79%, VDD_AO 1.82%, VSS 2.02% | VDD_C 1.79%, VDD_AO 1.96%, VSS 2.11% | make ir-drop |
| top's share of the drop at workload power | <= 1.6% | 1.46% (VDD_AO) | 1.57% (VDD_AO) | cluster sign-off (ir) |
| tile's share of the drop at workload power | <= 0.8% | 0.43% (VSS) | 0.43% (VSS) | tile sign-off (ir) |
| sustained throughput | 1000 results per 1000 cycles | 1000 | 1000 | bench run `workload` |
| clamp simulation | no unknown past a clamp | pass | pass | make clamp-sim |
| four-state reset check | no unknown control output | pass | pass | make xstate-netlist |
| scan shift through every chain | every chain, star and daisy | pass: tile (64 chains of 33 to 34), daisy through 8 tiles in 16 documented patterns of one session, top (8 chains of 775 to 776) | pass, daisy one window per session | make scan-shift |
| testbench on RTL and netlists | BENCH PASS | 17 runs on RTL, gatesim 24 of 24 at both levels | 17 runs on RTL, gatesim 24 of 24 | cluster and tile sign-off |
| coverage | 90% lines and branches | 98.97% and 98.47% (cluster), 100% (tile) | 98.95% and 98.41% (cluster) | cluster and tile sign-off |
| mutants | 85% and 70% caught | 28/30 and 18/20 (cluster), 30/30 and 20/20 (tile) | 29/30 and 17/20 (cluster) | cluster and tile sign-off |
| top clock | clock slew <= 60 ps at TT, port registers in the 45.45 ps window at SS | clock slew 36.9 ps, port skew 37.9 ps (clk), tile clock pins 15.1 ps apart at SS (flow) | clock slew 37.9 ps, port skew 41.3 ps, tile clock pins 20.3 ps apart | cluster sign-off (clocks), final stage summary |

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

Commits 6085521 and 9c34683 mend five defects seen at the ports of release
1.1 with inputs that the interface specification allows, all in the top.
The run request synchronizer takes no `rst_n`, and the run controller goes
back to IDLE when the request falls before acceptance opens, so a
power-down that meets the release of `rst_n` no longer drops `pwr_req`
with a vector in flight. The `test_se` synchronizer takes no `rst_n`, so a
short `rst_n` in test mode is no longer taken for a fall of `test_se` (two
extra capture pulses). The daisy window counter runs on the core clock and
restarts at every capture, and tile 0 takes `chan_in` without a register,
so every daisy pattern gets its window and seven cycles of padding are
enough for tile 7. The power controller takes no step in test mode. Every
tile window is closed outside test mode, so a daisy session after a star
session no longer steps stale windows (review of the repairs, P1).
Each repair has a test in the testbench that fails on release 1.1's RTL
(runs/make-signoff-7.rst lists the lines), and the daisy scan shift
simulation, the testbench's test exits and its reset in shift now use only
sequences that the documents allow (runs/checks.rst).

Closed: specification and interface (doc/), design review with its fixes
and the review of the rebuild (A1 to A8), RTL of both levels at full size
(`DEPTH` 6), reference model and testbench, UPF, constraints by mode at both
levels, both levels from RTL to GDS with `SIGNOFF PASS` and every own
check passing in release 1.1 (runs/make-signoff-5.rst) and again, after
the repairs, in release 1.2 (runs/make-signoff-7.rst), the top's scan insertion (6,205 flops in eight
chains of 775 to 776), and the project's own checks, each seen to fail on a
bad input (runs/checks.rst). The rebuild of the top
(runs/cluster-route-3.rst, cluster-route-4.rst, cluster-signoff-2.rst)
closed every miss of its first sign-off run, and the top passed sign-off
stage by stage at commit 82487f7. The clean run showed that `make signoff`
runs from a checkout with no hand step in 3 h 53 min at 22.4 GB at most
(stage times in runs/make-signoff-1.rst). The current flow, with its second
ECO round and the marker stage, took 5 h 18 min in make-signoff-4, 25
minutes of it in one router attempt that stopped on DRT-1231, and its
largest process held 20 GB. Release 1.1's run, with the ordering of
commit 28cc1ff, took 5 h 50 min on a new machine, an hour of it in two
router attempts that stopped on DRT-1231, and its largest process held
22.4 GB. `make handoff` ran on its databases and wrote every hand-off view
of both levels.

signoff/pending is empty. Open items that fail no check:

- Flat timing passes since the capture bound of 75edd61 (release 1.0
  missed by 39.5 ps in capture at SS, runs/cluster-flat-1.rst). The flow
  keeps the tighter one-period bound. The tile's views are still written
  without derates (doc/integration.rst).
- The top's route is not repeated exactly between builds, and the last ECO
  round can leave a marker of its own. Two clean runs (make-signoff-1 and
  make-signoff-3) ended with one M2 spacing marker at tile 2's west edge
  and failed sign-off on `routing`. The marker stage of commit 9e1b3ab
  routes such nets again and cleared it on make-signoff-3's databases. In
  make-signoff-4 and make-signoff-5 the second ECO round left no marker, so
  the stage passed the database on unchanged.
- The first ECO round's router stopped with DRT-1231 on pins of the skew
  spine in make-signoff-3 to -5, costing about 30 minutes an attempt. The
  make rule clears the named net and starts again, now at up to four
  attempts. In make-signoff-6 and -7 every ECO route passed at its first
  attempt.
- Flow timing against sign-off: repair and the first two ECO rounds time
  one superset SDC, because the sign-off installation's `sdc.tcl` refuses a
  second input delay with a reference pin on a port. A session with both
  corners also refers the clk ports to another register than a session of
  one corner (639.0 against 658.3 ps at SS in make-signoff-6), so the third
  ECO round times the functional mode alone with a 30 ps setup margin. The
  superset SDC does not carry the capture mode's false path on the daisy
  window counter, so the flow still times it at the clk period.
  `make cluster-modes` read func -0.6 ps and hold +0.2 ps at FF on the final
  database of make-signoff-7, where sign-off read +16.9 and +5.6 ps.
- Tile input edges. The tiles' test and control pins now have their own
  driver beside them, at edges under 60 ps. The weight and activation inputs
  keep edges of up to about 380 ps from the strip. Their flat slack is
  +108 ps or more at SS, and the tile's view reads them up to 88 ps better
  than flat timing (doc/integration.rst, signoff 28cc1ff).
- On a netlist the testbench's `daisy` run keeps every chain masked, so it
  checks the relay, windows and FAIL there but not chain data, which the
  scan shift simulation covers.
- Cluster mutants that survive the bench (28/30 and 18/20), none of them
  visible at the ports as the interface specification defines them: a
  psum clamp enable stuck at 1 (13; `res_data` is undefined while
  `res_valid` is low, and the clamp simulation fails on a final netlist with
  that enable tied high, runs/checks.rst), the clock multiplexer's inverted
  select stuck at 1 (20; it lets the gated `clk` through during shift, where
  the gate is closed because `test_se` rises only after the capture pulses),
  the spine's stage-8 clock-gate enable with `~test_se` stuck at 1 (105;
  test mode with vectors in flight is unspecified), and tile 4's valid-gate
  enable with `~rst_n` stuck at 1 (109; a datapath load outside a valid
  slice, stated in the interface's Verification section). Survivor 20 was
  caught before the repairs only through the spurious capture pulses that a
  short `rst_n` in test mode released.
- Test mode must be entered while `STATUS.RUNNING` reads 1: entered during
  the tile reset that follows `rst_n`, the tiles are still reset at the
  first shift edge (review of the repairs, P2, a rule for the tester).

## Use

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): lock, the four-state reset check of the RTL, design, bench, mutants and coverage at both levels, the tile's flow through placement with its constraint, floorplan and scan-chain checks and `signoff run --early`, and the cluster's synthesis with `signoff run --early` against the placed tile's views. The top's own flow and its floorplan check run only in `make signoff`, because the top is placed against the routed tile. A clean clone of commit 3e8130c ran it in 8.4 minutes with an empty HOME, beside one ECO route |
| `make tile-place`, `make cluster-place` | the flow of one level through placement |
| `make tile-views`, `make tile-final-views` | the tile's LEF and Liberty views for the top, from the placed tile (build/tile/views) and from the routed tile (build/tile/views_final) |
| `make signoff` | both levels to GDS with the top's two ECO rounds and its marker stage, `signoff run --record` on each, the top's floorplan check, its timing in each sign-off mode (`make cluster-modes`), and the project's own checks on the final netlists; the tile's sign-off runs beside the top's flow and the own checks beside the top's sign-off (since commit 28cc1ff, which took that part from about 100 to 55 minutes); every step runs after a failing one, and the run ends with a table of stage times (about 5.5 hours; outside CI) |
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
