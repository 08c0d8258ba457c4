make signoff from a clean checkout
==================================

``make signoff`` ran once from a fresh clone of commit 39ba8fa, with an
empty ``HOME`` and only ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` set, on the
pinned thread counts (6 for the flow and sign-off, 6 for the top's route
stage, 12 for its ECO route). It rebuilt both levels from RTL to GDS, ran
``signoff run --record`` on each, the top's floorplan check and the
project's own checks, in 3 h 53 min (13,961 s) with a peak of 22.4 GB in one
process. For the first two hours the top's ECO work of cluster-flat-1.rst
ran beside it in another checkout, so its later stages shared the cores.

Results
-------

================================  ==========================================
 check                             result
================================  ==========================================
 tile sign-off                     ``SIGNOFF PASS tile: 26 passed``, setup
                                   +2.53 ps, hold +9.61 ps, the figures of
                                   the stage-by-stage build exactly
 cluster sign-off                  ``SIGNOFF FAIL cluster: 27 passed;
                                   failed: routing``, setup +4.2 ps, hold
                                   +6.5 ps, power 115.28 mW
 top floorplan check               pass
 four-state reset check            ``XSTATE PASS``
 clamp simulation                  ``CLAMP SIM PASS``
 scan shift                        pass (tile, daisy, top)
 SLVT share                        13.82% tile, 0.37% top, 12.36% in all
 IR drop at 1.25 times             VDD_C 1.79%, VDD_AO 1.97%, VSS 2.11%
 flat timing                       FAIL: setup -54.2 ps in func and
                                   capture, -28.0 ps in shift_star at SS;
                                   hold and the other modes pass
================================  ==========================================

The lock check was not applicable, since the clone has no lock folder
beside it. The one routing miss::

  FAIL  routing      5 of 6 items passed, 1506 s
          fail rules/Metal_Spacing/M2: 1 in build/signoff/cluster/routing/violations.txt:
          inst:g_tile[2].u_tile and tile_wt_data[170] at 169.337 82.431 um

is the one marker that the ECO's router left after its last pass. Built
stage by stage over earlier sessions, the same flow had ended its route
stage with 2 markers and its ECO with none (cluster-signoff-2.rst); here the
route stage ended with 8 and the ECO with 1, and the ECO's router did not
stop on DRT-1231, which it had done twice before. The route is therefore not
repeated exactly across the two builds, although every input and thread
count is the same, and the ECO routed the nets of the route stage's markers
but had no later round for its own. The flow at commit 3ae5522 adds a second
ECO round that routes the first round's marker nets again.

Stage times
-----------

From ``build/stage_times.rst`` of the run (wall time and the peak resident
memory of the stage's largest process):

=======  ================  ==========  =========
level    stage             wall (min)  peak (GB)
=======  ================  ==========  =========
tile     1_synth           0.7         0.4
tile     4_place           1.3         0.9
tile     5_cts             9.9         1.1
tile     6_route           58.2        9.5
tile     7_final           0.8         1.6
tile     views, GDS        0.7         0.7
tile     signoff           9.4         4.8
cluster  synthesis to PDN  1.3         1.4
cluster  4_place           1.6         1.2
cluster  5_cts             2.2         1.5
cluster  6_groute          10.1        2.4
cluster  6_route           35.0        21.3
cluster  6_eco             2.4         3.3
cluster  6_eco_route       20.4        21.1
cluster  7_final, GDS      2.0         3.3
cluster  signoff           37.4        12.0
=======  ================  ==========  =========

The stages add up to 3.24 h. The project's own checks took the remaining
38 minutes, most of them in flat timing (ten sessions of one thread, three
at a time).
