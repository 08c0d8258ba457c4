make-signoff-8
==============

One ``make signoff`` of commit 3e8130c (release 1.2) from a fresh clone
with an empty build folder, followed in the same clone by ``make handoff``
on its final databases. The environment held an empty ``HOME`` and only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR``, at the pinned thread
count (6). It started at 14:59:47 UTC and ended at 18:50:41 UTC, 3 h 51 min,
with exit status 0, and ``make handoff`` ended at 18:51:30 with exit status
0. The largest process held 22.2 GB (the top's first detailed route, 21.2 GB
in its own record) and the machine's peak was 29.3 GB at 18:26 UTC, during
the top's sign-off and the own checks.

Every level was rebuilt in this run. No stage was taken from another run
or commit.

Results
-------

The sign-off lines of the run:

.. code-block:: text

   SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   floorplan check: PASS
   xstate netlist: PASS
   clamp sim: PASS
   scan_shift: PASS   (tile, daisy, top)
   slvt_share: PASS, at most 13.82% of cells are SLVT at any level (limit 32%)
   IR DROP PASS

The lock check is not applicable in the clone, which has no locked limits
beside it. ``signoff lock`` passes in the repository.

========================  =================================================
 check                     result
========================  =================================================
 tile sign-off             setup +2.53 ps (func, SS), hold +9.61 ps (func,
                           FF), 26,505 cells, 11.06 mW, port skew 17.6 ps,
                           clock slew 17.8 ps
 top sign-off              setup +22.5 ps (func and tiles_off, SS), hold
                           +5.75 ps (shift_star and shift_daisy, SS) and
                           +7.47 ps at FF, 25,978 cells of its own,
                           115.46 mW, no router marker
 top clock                 clock slew 37.0 ps at TT, port skew 38.2 ps (clk,
                           SS, window 45.45 ps), tile clock pins 14.6 ps apart
                           at SS
 function                  bench 17 of 17 on RTL, gatesim 24 of 24 at both
                           levels, coverage 98.97% lines and 98.47% branches
                           (top), 100% (tile), mutants 28/30 and 18/20 (top),
                           30/30 and 20/20 (tile)
 four-state reset check    PASS
 clamp simulation          PASS
 scan shift                PASS: tile (64 chains of 33 to 34), daisy through
                           eight tiles (16 patterns, 15 captures, 306 steps),
                           top (8 chains of 775 to 776, 344 held nets and
                           ``pwr_req`` checked at 1,578 shift edges)
 flat timing               PASS: setup +4.3 ps at SS (func, capture,
                           tiles_off), shift_star +39.5 ps, shift_daisy
                           +34.0 ps; hold +5.8 ps (shift modes, SS), +7.5 ps
                           at FF
 SLVT share                PASS, 13.82% (tile), 0.31% (top), 12.35% over the
                           cluster
 IR drop at 1.25 times     PASS: VDD_C 1.79%, VDD_AO 1.81%, VSS 2.02%; the
                           top's share at workload power 1.45% (VDD_AO), the
                           tile's 0.43% (VSS)
========================  =================================================

Cells: 210,076 at placement (8 x 23,126 + 25,068) and 238,018 routed
(8 x 26,505 + 25,978).

The tile's netlist is identical to that of make-signoff-7. The top's route
is not: its first ECO round added 644 cells here, and the top ends with 30
more cells than in make-signoff-7.

The top through its stages
--------------------------

The flow's own figures at each stage (setup at SS and hold at FF from the
superset SDC):

=================  ==========  ==========  ========  =======
 stage              setup       hold FF     cells     markers
=================  ==========  ==========  ========  =======
 4_place            +18.1 ps    +0.3 ps     25,068
 5_cts              +7.9 ps     +4.1 ps     23,839
 6_route            +0.2 ps     -3.0 ps     25,296    3
 6_eco_route        -12.3 ps    +6.6 ps     25,940    0
 6_eco2_route       +0.1 ps     +8.0 ps     25,968    0
 6_eco3_route       +25.6 ps    +7.5 ps     25,978    0
 7_final            +25.6 ps    +7.5 ps     25,978
=================  ==========  ==========  ========  =======

The first ECO round's route stopped once, 17.3 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_skew_spine.g_slice\[6\].g_step\[9\].slice_q\[5\]$_DFF_P_/SE does not have access point
   Error: eco_route.tcl, 74 DRT-1231

The make rule cleared that net and the second attempt routed clean. The
marker stage found no marker and passed the database on unchanged.

``make cluster-modes`` read func setup +5.3 ps at SS and hold +7.5 ps at FF,
and hold +21.2 ps at SS in the shift modes, where sign-off read +22.5 ps,
+7.47 ps and +5.75 ps. Its one-corner sessions refer the clk ports to
another register than sign-off does. Sign-off's figures are the ones that
count.

Stage times
-----------

From ``build/stage_times.rst`` of the run, related stages added up:

=======  ===============================  ==========  =========
level    stage                            wall (min)  peak (GB)
=======  ===============================  ==========  =========
tile     1_synth to 4_place               2.1         0.9
tile     5_cts                            7.8         1.1
tile     6_route                          41.8        9.6
tile     7_final, GDS, pin depth, views   1.5         1.6
tile     signoff                          7.6         4.8
cluster  synthesis to 3_scan              1.2         1.4
cluster  4_place                          1.0         1.1
cluster  5_cts                            1.6         1.4
cluster  6_groute                         7.0         2.4
cluster  6_route                          26.6        21.2
cluster  6_eco                            1.8         3.3
cluster  6_eco_route, 1 attempt stopped   17.3        18.8
cluster  6_eco_route, second attempt      21.7        18.6
cluster  6_eco2                           2.5         3.3
cluster  6_eco2_route                     25.3        19.5
cluster  6_eco3                           2.2         3.3
cluster  6_eco3_route                     26.1        19.0
cluster  6_marker_route                   0.6         1.3
cluster  7_final, GDS                     1.4         3.3
cluster  timing by mode (10 sessions)     3.9         1.2
cluster  floorplan check                  0.4         0.3
cluster  signoff                          37.3        12.2
=======  ===============================  ==========  =========

The stages add up to 3.98 h, more than the run's wall time, because the
tile's sign-off ran beside the top's stages and the own checks beside the
top's sign-off. The detailed routes ran faster than in make-signoff-5 on
the same thread count (26.6 against 49.2 minutes for the top's 6_route).

Hand-off and the tile views
---------------------------

``make handoff`` wrote every view of both levels into build/handoff
(GDS, netlists, SPEF, SDC and UPF, the tile's LEF and Liberty for SS, TT and
FF, and the cluster's LEF and Liberty for the same corners). The clock
insertion table of doc/integration.rst comes from this run's final stage
summary and sign-off.

After the run, checks/flat_timing/boundary.tcl compared flat timing with
timing through the tile's views on this run's databases, with 6 threads.
It fails, as it did on signoff 28cc1ff, for the causes that
doc/integration.rst gives:

.. code-block:: text

   boundary: FAIL, 89 of the worst endpoints differ by more than 5.0 ps between flat and Liberty timing, see build/checks/boundary/boundary.rpt

The worst pins of each class are in doc/integration.rst. Sign-off does not
read the tile through its views alone, and paths across the tile boundary
are judged by the flat timing check, which passes.

Pictures: images/cluster_final_9.png (final top) and images/ir_*_8.png (IR
maps). runs/signoff.csv is the file that this run wrote.

Not run: the tile-view comparison in the shift modes and at TT, and the
cluster's own Liberty view against flat timing.
