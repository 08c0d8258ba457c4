make signoff at commit 90a3fc3, and the marker stage
====================================================

``make signoff`` ran from a fresh clone of commit 90a3fc3 (the flow of
commit fc7e3f6, attempt 6, with later changes to runs/ and the README only),
with an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``TMPDIR`` set, on the pinned thread counts (6 throughout), on a machine of
15 cores and 47 GB. It started at 17:40 UTC. For its first 9 minutes of the
tile's route stage the CI command ran beside it on a third clone (9.4 min,
``ci: 8 passed, 0 failed``). From 21:53 the new marker stage below ran in
the main checkout on a copy of this run's databases, beside the run's
sign-off and own checks.

Results
-------

========================  =================================================
 check                     result
========================  =================================================
 tile sign-off             ``SIGNOFF PASS tile: 26 passed``, setup +2.53 ps,
                           hold +9.61 ps, 26,505 cells, 11.06 mW
 top sign-off              ``SIGNOFF FAIL cluster (not signed off): 27
                           passed; failed: routing``, setup +9.13 ps, hold
                           +7.99 ps, 26,249 cells of its own, 115.33 mW
 top timing by mode        setup +11.5 ps (func, tiles_off at SS), hold
                           +4.5 ps (shift modes at FF)
 top floorplan check       PASS
 four-state reset check    PASS, 1,599 clk edges, 0 unknown
 clamp simulation          PASS, 336 clamps, 128 results over 2 power-ups
 scan shift                PASS: tile, daisy through 8 tiles, top
 flat timing               FAIL: setup -24.3 ps in capture at SS (one
                           endpoint); hold +8.0 ps
 SLVT share                PASS: 13.82% tile, 0.46% top, 12.35% in all
 IR drop at 1.25 times     PASS: VDD_C 1.79%, VDD_AO 1.96%, VSS 2.11%
========================  =================================================

The lock check was not applicable in the clone, which has no lock folder
beside it. The one miss::

  FAIL  routing      5 of 6 items passed, 1766 s
          fail rules/Metal_Spacing/M2: 1 in build/signoff/cluster/routing/violations.txt:
          inst:g_tile[2].u_tile and tile_pin_net10876 at 169.337 84.663 um

is the marker that the second ECO round's router left after its last pass
(``drc markers 1`` in its summary). It lies at tile 2's west edge, 2.2 um
from the place of make-signoff-1's one marker (169.337, 82.431 um, on
``tile_wt_data[170]``), and is of the same kind, an M2 wire end against the
tile's pin edge. The second ECO round routes again the nets of the first
round's markers, but nothing routed the nets of its own.

Top stages
----------

==============  ================================================================
 stage           figures (flow SDC; setup at SS, hold at FF)
==============  ================================================================
 4_place         setup +13.7 ps, hold +0.2 ps, 25,029 cells
 5_cts           setup +5.7 ps, hold +4.3 ps, tile pins 1.3 ps apart at SS
 6_groute        setup -13.6 ps, hold -0.1 ps, no overflow
 6_route         setup +9.8 ps, hold -5.0 ps, 2 markers, tile pins 25.1 ps
                 apart at SS
 6_eco           start -104.3 ps under the per-pin bounds; repair to -0.6 ps
                 on one endpoint (tile 7 ``chan_in[2]``, RSZ-0062); hold
                 +8.0 ps with 434 buffers; 589 cells added, 1,210 nets
 6_eco_route     three attempts: DRT-1231 at
                 ``g_slice[5].g_step[2].slice_q[43]/SI``, then at
                 ``g_slice[7].g_step[14].slice_q[21]/D``, each net cleared by
                 the rule; then setup -9.4 ps, hold +4.8 ps, 4 markers
 6_eco2          start -86.7 ps with the new nets estimated from global
                 routing; repair to -18.8 ps by its own estimate
                 (``u_input.u_beat_gate.u_icg/ENA``); 168 cells added, 386
                 nets
 6_eco2_route    setup +11.5 ps, hold +8.0 ps, 1 marker, tile pins 20.4 ps
                 apart at SS and 19.1 ps at FF
==============  ================================================================

Each attempt of the first round's route took 27 to 30 minutes, since the
router stops with DRT-1231 only in its second optimization pass, so the two
retries cost 57 minutes of this run.

The marker stage
----------------

Commit 9e1b3ab adds a stage after the second ECO round
(flow/cluster/marker_route.tcl, ``6_marker_route``). It reads the net names
of the second round's marker report, clears their wires and routes them
again; with no marker the database passes on unchanged. The final stage
reads its result. Built in the main checkout on a copy of this run's
databases (every stamp up to ``6_eco2_route`` was current, so make ran only
the new stage and those after it), it cleared ``tile_pin_net10876``, went
from 68 markers in the router's first pass to none in its fifth, and ended
with::

  nets cleared   1
  drc markers    0
  setup wns SS   11.5 ps
  hold wns FF    8.0 ps

in 36.5 minutes at 19.5 GB (the router searches the whole die in every
pass). Timing by mode on its final database equals the run's within 1.2 ps
(hold +5.7 ps in the shift modes at FF, against +4.5 ps). Its sign-off::

  SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the lock check passing (the main checkout has the lock folder), setup
+8.08 ps (func at SS, ``res_ready`` to an output-queue clock gate), hold
+7.99 ps (func at FF), port skew 42.1 ps on ``clk``, clock slew 37.7 ps at
TT, the top's drop 1.57% (VDD_AO) at the workload's power, 115.33 mW, and
the bench, gate-level runs (24 of 24) and mutants (29/30 and 17/20) as in
the run. Its netlist equals the run's (``cmp`` of the two 7_final.v), so the
four-state, clamp, scan shift and SLVT results of the run hold for it; its
flat timing and the IR drop over both levels were not run.

This is a build stage by stage on a clean run's databases, not a clean
``make signoff`` of commit 9e1b3ab, so release 1.0 is still not made.

Stage times
-----------

From ``build/stage_times.rst`` of the run (wall time and the peak resident
memory of the stage's largest process), with related stages added up:

=======  ===============================  ==========  =========
level    stage                            wall (min)  peak (GB)
=======  ===============================  ==========  =========
tile     1_synth to 4_place               2.2         0.9
tile     5_cts                            9.9         1.1
tile     6_route                          54.0        9.5
tile     7_final, GDS, pin depth, views   2.0         1.6
tile     signoff                          10.3        4.8
cluster  synthesis to 3_scan              1.4         1.4
cluster  4_place                          1.5         1.2
cluster  5_cts                            2.5         1.5
cluster  6_groute                         10.8        2.4
cluster  6_route                          35.0        18.9
cluster  6_eco                            4.4         3.5
cluster  6_eco_route, 2 attempts stopped  56.5        18.7
cluster  6_eco_route, third attempt       29.2        18.8
cluster  6_eco2                           4.2         3.6
cluster  6_eco2_route                     26.3        18.7
cluster  7_final, GDS                     1.8         3.3
cluster  timing by mode, 10 sessions      4.4         1.2
cluster  floorplan check                  0.5         0.3
cluster  signoff (failed on routing)      44.2        11.9
=======  ===============================  ==========  =========

The stages add up to 5.02 h, of which the two stopped attempts of the first
round's route are 0.94 h. The peak on the machine was 35.5 GB (sysmem.log,
at 22:03, while the marker stage's router ran beside the run's sign-off).

The run ended at 23:19 UTC, 5 h 38 min after its start, with exit status 2
(the top's sign-off and flat timing failed). The IR maps of both levels at
1.25 times the workload power are in images/ir_tile_VDD_C_3.png,
ir_tile_VSS_3.png, ir_cluster_VDD_AO_3.png, ir_cluster_VSS_3.png (from
``signoff``'s ir reports) and ir_cluster_VDD_C_3.png (the project's own
OpenROAD analysis, which matched ``signoff`` at the eight tiles to 0.000 mV).
The comparison of flat and view slack at the tile pins is not part of
``make signoff`` and was not run.

Flat timing
-----------

=============  ============  ==========
 mode           SS setup      FF hold
=============  ============  ==========
 func           +4.3          +8.0
 capture        -24.3         +8.0
 shift_star     +28.8         +8.0
 shift_daisy    +83.2         +8.0
 tiles_off      +4.3          +8.0
=============  ============  ==========

The one failing endpoint is that of attempts 4 and 5, tile 0's
``mask_q[3]``, from the channel fabric's ``se_q`` through ``chan_win_in``
(data arrival 931.5 ps against 907.2 ps required). Attempt 6 therefore ends
between attempt 4 (-4.3 ps) and attempt 5 (-38.1 ps), and the pending row
keeps attempt 4's figure as the best.

In capture the tile's window input reaches ``mask_q`` only through the
enable ``step = test_mode & test_se & chan_win_in``, and the test clock
controller passes clk pulses to the tiles only after ``test_se`` has
fallen (its launch pulse comes five clk periods after the fall, and the
``test_se`` net is bounded by 3.6 ns). As a diagnosis, a copy of
checks/flat_timing/flat_timing.tcl outside the repository, with
``set_case_analysis 0`` on the eight tiles' ``test_se`` pins added after the
mode's SDC, timed this run's capture mode at SS: setup +4.3 ps (the func
mode's figure), hold +18.0 ps. Every capture miss therefore needs the tile's
``test_se`` high at a clk pulse, which the test sequence excludes. A
timing exception on these paths would need that argument written as a
proof with a testbench assertion, and a form that both flat timing and the
tile's view can carry; neither was made here, so the miss stands.
