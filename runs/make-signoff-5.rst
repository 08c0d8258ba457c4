make-signoff-5
==============

One ``make signoff`` of commit eacc62e from a fresh clone, with an empty
``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR`` set,
on the pinned thread counts (6 throughout), on a new machine of 15 cores and
47 GB with an empty build folder. It started at 05:45 UTC and ended at
11:35 UTC, 5 h 50 min, with exit status 0. Nothing else ran beside the
top's detailed routes. Beside the top's sign-off, two pairs of OpenROAD
sessions wrote the cluster's timing view from this run's final database
for the comparison in doc/integration.rst (about 4 GB together).

Commit eacc62e holds the capture bound of attempt 7 (cluster-flat-1.rst)
and the ordering of 28cc1ff. It is the first clean run of a commit with
that bound.

Results
-------

========================  =================================================
 check                     result
========================  =================================================
 tile sign-off             ``SIGNOFF PASS tile: 26 passed``, setup +2.53 ps,
                           hold +9.61 ps, 26,505 cells, 11.06 mW
 top sign-off              ``SIGNOFF PASS cluster: 28 passed``, setup
                           +10.5 ps, hold +8.0 ps, 26,226 cells of its
                           own, 115.34 mW, no router marker
 top floorplan check       PASS
 four-state reset check    PASS
 clamp simulation          PASS
 scan shift                PASS: tile, daisy through 8 tiles, top
 flat timing               PASS: setup +4.3 ps at SS (func, capture,
                           tiles_off), shift_star +47.3 ps, shift_daisy
                           +83.3 ps; hold +8.0 ps at FF, +18.0 ps at SS
 SLVT share                PASS, 13.82% at most
 IR drop at 1.25 times     PASS: VDD_C 1.79%, VDD_AO 1.96%, VSS 2.11%
========================  =================================================

The lock check was not applicable in the clone, which has no lock folder
beside it; ``signoff lock`` passes in the main checkout. This is the first
clean run in which both levels pass sign-off and every own check passes.

Top stages
----------

==============  ================================================================
 stage           figures (flow SDC; setup at SS, hold at FF)
==============  ================================================================
 4_place         25,029 cells, setup +13.7 ps, as in make-signoff-3 and -4
 5_cts           setup +5.7 ps, hold +4.3 ps, tile pins 1.3 ps apart at SS
 6_groute        setup -13.6 ps, hold -0.1 ps, no overflow
 6_route         setup +14.6 ps, hold -4.9 ps, 5 markers, tile pins 24.8 ps
                 apart at SS
 6_eco           594 cells added, 34 resized, 1,224 nets routed again
 6_eco_route     three attempts: DRT-1231 at
                 ``g_slice[5].g_step[2].slice_q[43]/SI``, then at
                 ``g_slice[7].g_step[14].slice_q[21]/D``, each net cleared
                 by the rule; the third gave setup -9.8 ps, hold +5.4 ps,
                 no marker
 6_eco2          140 cells added, 32 resized, 330 nets
 6_eco2_route    setup +14.7 ps, hold +7.4 ps, no marker, tile pins 20.3 ps
                 apart at SS and 19.1 ps at FF
 6_marker_route  no marker, so no net cleared
==============  ================================================================

Timing by mode in the run (``make cluster-modes``, each mode's own SDC):
func and tiles_off setup +14.7 ps at SS and hold +7.4 ps at FF, capture
+22.5 and +8.0 ps, shift_star +170.9 and +4.5 ps, shift_daisy +180.9 and
+4.5 ps. Sign-off read setup +10.5 ps and hold +8.0 ps over all modes.

Up to global routing the top repeats make-signoff-3 and make-signoff-4
exactly. The detailed route differs again (5 markers after 6_route, against
3 and 2).

Stage times
-----------

From ``build/stage_times.rst`` of the run, related stages added up:

=======  ===============================  ==========  =========
level    stage                            wall (min)  peak (GB)
=======  ===============================  ==========  =========
tile     1_synth to 4_place               2.5         0.9
tile     5_cts                            10.5        1.1
tile     6_route                          69.4        9.4
tile     7_final, GDS, pin depth, views   2.4         1.6
tile     signoff                          11.0        4.8
cluster  synthesis to 3_scan              1.6         1.4
cluster  4_place                          1.9         1.2
cluster  5_cts                            2.8         1.5
cluster  6_groute                         15.2        2.4
cluster  6_route                          49.2        19.6
cluster  6_eco                            4.4         3.5
cluster  6_eco_route, 2 attempts stopped  60.4        18.7
cluster  6_eco_route, third attempt       35.2        18.8
cluster  6_eco2                           4.1         3.6
cluster  6_eco2_route                     38.0        21.3
cluster  6_marker_route                   0.8         1.3
cluster  7_final, GDS                     1.9         3.3
cluster  timing by mode (10 sessions)     4.6         1.2
cluster  floorplan check                  0.6         0.3
cluster  signoff                          44.7        12.3
=======  ===============================  ==========  =========

The stages add up to 6.03 h, more than the run's wall time, because the
tile's route and sign-off ran beside the top's stages and the own checks
beside the top's sign-off. The two stopped router attempts cost an hour,
the third of the three that the make rule allows passed, so one more stop
would have failed the run. The detailed routes took longer than in
make-signoff-4 on the same thread count (49 against 36 minutes for
6_route), on a different machine of the same kind. The largest process
held 22.4 GB (the second ECO round's route, 21.3 GB in its own record);
the machine's peak was 32.0 GB at 11:05 UTC, during the top's sign-off and
the own checks.

The IR maps of both levels at 1.25 times the workload power are
images/ir_tile_VDD_C_5.png, ir_tile_VSS_5.png, ir_cluster_VDD_AO_5.png,
ir_cluster_VSS_5.png (from ``signoff``'s ir reports) and
ir_cluster_VDD_C_5.png (the project's own OpenROAD analysis, which matched
``signoff`` at the eight tiles to 0.000 mV). The layout picture of the
final top is images/cluster_final_7.png. The comparison of flat and view
slack at the tile pins (boundary.tcl) is not part of ``make signoff`` and
was not run on this run's databases.

The run's own runs/signoff.csv replaced the committed one (top setup
+10.5 ps, hold +8.0 ps, 51 exceptions, the same as the run of attempt 7).
