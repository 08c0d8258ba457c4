Make signoff at commit 4b36887
==============================

``make signoff`` ran from a fresh clone of commit 4b36887 (the flow of
commit fc7e3f6 with the marker stage of 9e1b3ab, and later changes to runs/
and the README only), with an empty ``HOME`` and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR`` set, on the pinned thread counts
(6 throughout), on a machine of 15 cores and 47 GB. It started at 23:56 UTC
and ended at 05:14 UTC, 5 h 18 min, with exit status 2 (flat timing
failed). Beside it ran, from the main checkout, the experiments and
``make signoff`` of attempt 7 on make-signoff-3's databases
(cluster-flat-1.rst) and the CI command on commit 28cc1ff (9.8 min).

The first attempt of the top's detailed route was killed by the kernel's
out-of-memory handler about five minutes in (``Out of memory: Killed
process ... (openroad.bin)``, 17.6 GB resident, at about 01:41 UTC), while
the main checkout's sign-off, three flat timing sessions and the scan shift
builds ran beside it and the machine held 40 GB. That failed the make step
``make -j 5 cluster-modes`` with ``Error 1``. The next step, ``make
cluster-signoff``, found the route stage stale and built it and every later
stage again, so the top's databases and its sign-off come from the one
run, but the timing by mode was never made in it. It was made after the
run ended, in the same clone with ``make -j 5 cluster-modes`` (below). The
run's exit status 2 counts this failure as well as flat timing's.

Results
-------

========================  =================================================
 check                     result
========================  =================================================
 tile sign-off             ``SIGNOFF PASS tile: 26 passed``, setup +2.53 ps,
                           hold +9.61 ps, 26,505 cells, 11.06 mW
 top sign-off              ``SIGNOFF PASS cluster: 28 passed``, setup
                           +7.20 ps, hold +7.90 ps, 26,228 cells of its
                           own, 115.34 mW, no router marker
 top floorplan check       PASS
 four-state reset check    PASS
 clamp simulation          PASS
 scan shift                PASS: tile, daisy through 8 tiles, top
 flat timing               FAIL: setup -39.5 ps in capture at SS (four
                           endpoints, TNS -100.4 ps); every other mode
                           passes, hold +7.9 ps at FF
 SLVT share                PASS, 13.82% at most
 IR drop at 1.25 times     PASS: VDD_C 1.79%, VDD_AO 1.97%, VSS 2.10%
========================  =================================================

The lock check was not applicable in the clone, which has no lock folder
beside it. This is the first clean run in which both levels pass sign-off.
The top's port registers lie within 41.7 ps of the mean clk arrival at SS
(window 45.45 ps), its clock slew is 37.8 ps at TT, and its share of the
drop at the workload's power is 1.57% (VDD_AO).

Top stages
----------

==============  ================================================================
 stage           figures (flow SDC; setup at SS, hold at FF)
==============  ================================================================
 4_place         25,029 cells, as in make-signoff-3
 5_cts           setup +5.7 ps, hold +4.3 ps, tile pins 1.3 ps apart at SS
 6_groute        setup -13.6 ps, hold -0.1 ps, no overflow
 6_route         setup +9.9 ps, hold -5.3 ps, 3 markers, tile pins 24.5 ps
                 apart at SS
 6_eco           start -104.3 ps under the per-pin bounds (RSZ-0062 at the
                 end); 440 hold buffers; 595 cells added, 1,223 nets
 6_eco_route     two attempts: DRT-1231 at
                 ``g_slice[7].g_step[14].slice_q[21]/D``, its net cleared by
                 the rule; then setup -9.5 ps, hold +4.5 ps, no marker
 6_eco2          start -72.6 ps with the new nets estimated from global
                 routing; 141 cells added, 341 nets
 6_eco2_route    setup +10.1 ps, hold +7.9 ps, no marker, tile pins 24.9 ps
                 apart at SS and 22.1 ps at FF
 6_marker_route  no marker, so no net cleared (0.7 min)
==============  ================================================================

Timing by mode, made after the run in its clone from its final database,
with each mode's own SDC: func and tiles_off setup +10.1 ps at SS and hold
+7.9 ps at FF, capture +30.3 and +7.9 ps, shift_star +170.8 and +4.4 ps,
shift_daisy +180.7 and +4.4 ps.

Up to global routing the top repeats make-signoff-3 exactly (the same cell
counts and figures); the detailed route differs (3 markers against 2), as
in earlier pairs of runs.

Flat timing
-----------

=============  ==================  ==================================
 mode           SS setup, 4b36887   SS setup, the same netlists with
                                    the capture bound of 75edd61
=============  ==================  ==================================
 func           +4.3                +4.3
 capture        -39.5               +4.3
 shift_star     +16.8               +16.8
 shift_daisy    +99.0               +99.0
 tiles_off      +4.3                +4.3
 FF hold        +7.9                +7.9
=============  ==================  ==================================

The failing endpoints are tile 0's ``mask_q[3]``, ``mask_q[0]``,
``mask_q[1]`` and ``mask_q[2]``, reached from the channel fabric's ``se_q``
through ``chan_win_in`` under the one-period bound, as in every run since
attempt 3. The second column is ``make flat-timing`` run from the main
checkout at commit 5334c64 on this run's final netlists and SPEF: with the
capture bound of attempt 7 (cluster-flat-1.rst) every mode and corner
passes. That column is not part of this run.

Stage times
-----------

From ``build/stage_times.rst`` of the run, related stages added up:

=======  ===============================  ==========  =========
level    stage                            wall (min)  peak (GB)
=======  ===============================  ==========  =========
tile     1_synth to 4_place               2.4         0.9
tile     5_cts                            11.3        1.1
tile     6_route                          55.8        9.6
tile     7_final, GDS, pin depth, views   2.0         1.6
tile     signoff                          10.4        4.8
cluster  synthesis to 3_scan              1.6         1.4
cluster  4_place                          1.6         1.2
cluster  5_cts                            2.4         1.5
cluster  6_groute                         10.4        2.4
cluster  6_route                          36.3        20.0
cluster  6_eco                            3.8         3.5
cluster  6_eco_route, 1 attempt stopped   24.5        18.7
cluster  6_eco_route, second attempt      27.6        18.7
cluster  6_eco2                           4.4         3.6
cluster  6_eco2_route                     27.3        18.5
cluster  6_marker_route                   0.7         1.3
cluster  7_final, GDS                     2.4         3.3
cluster  floorplan check                  0.6         0.3
cluster  signoff                          43.2        12.2
=======  ===============================  ==========  =========

The stages add up to 4.48 h (the killed route attempt is not among them);
the rest of the 5 h 18 min is mostly the own checks, which this commit's ``make signoff`` runs one
after the other (about 42 minutes). Commit 28cc1ff runs the tile's sign-off
beside the top's flow and the own checks beside the top's sign-off, which
took that part from about 100 to 55 minutes on the same databases. The
largest process held 20.0 GB (the top's route). The machine's peak was
42.3 GB at 01:48 UTC, while the main checkout's sign-off and three flat
timing sessions ran beside this run's route.

The IR maps of both levels at 1.25 times the workload power are
images/ir_tile_VDD_C_4.png, ir_tile_VSS_4.png, ir_cluster_VDD_AO_4.png,
ir_cluster_VSS_4.png (from ``signoff``'s ir reports) and
ir_cluster_VDD_C_4.png (the project's own OpenROAD analysis, which matched
``signoff`` at the eight tiles to 0.000 mV). The layout picture of the
final top is images/cluster_final_6.png. The comparison of flat and view
slack at the tile pins is not part of ``make signoff`` and was not run on
this run's databases.

The run's own runs/signoff.csv holds ``exceptions`` 50 for the top; the
committed file holds 51, from the run of attempt 7, whose capture bound
this commit does not have.
