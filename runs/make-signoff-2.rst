make signoff at commit fc7e3f6 (attempt 6)
==========================================

``make signoff`` ran from a fresh clone of commit fc7e3f6, with an empty
``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR`` set,
on the pinned thread counts (6 throughout), on a new machine of the same
size (15 cores, 47 GB): the machine of the earlier session was replaced,
and with it every build folder, so this run also stands in for the final
stage of attempt 6, whose figures had not been read (cluster-flat-1.rst).
It started at 09:48 UTC.

Beside it
---------

- For its first 4 h 24 min a second clean clone, of commit 3c33f10 (the
  flow of attempt 4), ran ``make signoff`` as a fallback, and for 20
  minutes the CI command (``.ci/run``, 19.5 min, ``ci: 8 passed, 0
  failed``) ran on a third clone of fc7e3f6. A script kept at most one of
  the two top-level detailed routers running by stopping the other's
  process (SIGSTOP) until the first ended; it stopped the second run's
  route stage once. The second run was then ended at its route stage,
  since it could not finish inside the session, and is not recorded
  further.
- Sharing the cores made every stage slower than in make-signoff-1.rst:
  the tile's route stage took 153.3 min against 58.2 min, its clock tree
  30.3 against 9.9 and its sign-off 22.2 against 9.4 minutes.

Tile
----

The tile's results equal those of make-signoff-1.rst::

  SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

with setup +2.53 ps, hold +9.61 ps, 26,505 cells after routing, 0 router
markers, power 11.06 mW and the bench at 1000 results per 1000 cycles
(lock not applicable in a clone, which has no lock folder beside it).

==============  ==========  =========
 tile stage      wall (min)  peak (GB)
==============  ==========  =========
 1_synth         2.0         0.4
 1_scan          0.3         0.4
 3_pdn           0.3         0.3
 4_place         3.1         0.9
 5_cts           30.3        1.1
 6_route         153.3       9.3
 7_final         2.2         1.6
 7_gds           0.2         0.5
 8_pin_depth     0.4         0.7
 8_views (4)     1.5         0.7
 signoff         22.2        4.8
==============  ==========  =========

Top
---

The top's stages up to global routing, from their logs and time files:

==============  ==========  =========  =================================
 cluster stage   wall (min)  peak (GB)  figures
==============  ==========  =========  =================================
 synthesis       0.2         0.1        14,979 cells, 8 of them tiles
 3_pdn, 3_scan   2.8         1.4        6,205 scan flops, 8 chains
 4_place         3.5         1.2        setup +13.7 ps, hold +0.2 ps (FF),
                                        25,029 cells
 5_cts           5.6         1.5        setup +5.7 ps, hold +4.3 ps (FF),
                                        tile pins 1.3 ps apart at SS
 6_groute        29.1        2.4        setup -13.6 ps, hold -0.1 ps (FF),
                                        no overflow, 25,493 cells
==============  ==========  =========  =================================

The route stage started at 14:03 UTC and ended at about 15:50 with 3
router markers, setup +11.6 ps at SS and hold -4.4 ps at FF (flow SDC,
extraction), tile clock pins 24.3 ps apart at SS. The first ECO round then
read setup -112.4 ps under the per-pin bounds, gave 115 tile pins their own
driver, repaired setup to -6.7 ps on one endpoint (tile 7's
``chan_in[2]``, RSZ-0062) and hold to +8.0 ps at FF with 420 buffers:
575 cells added, 37 resized, 1,184 nets to route again, the route stage's
2 marker nets among them. Its route was running at 16:40 UTC, when this
record was written. The second ECO round, the final stage, sign-off, the
timing by mode and the project's own checks of this run were not reached
inside the session, and the session's end stops the run. The top of the
current flow therefore has no sign-off or flat timing figure yet, and
attempt 6 none of its own.
