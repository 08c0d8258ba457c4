Release 1.1
===========

Release 1.1 of the Radome-CT compute-tile cluster is commit eacc62e, built
by one clean ``make signoff`` from a fresh clone of that commit on an empty
build folder (runs/make-signoff-5.rst, 05:45 to 11:35 UTC, 5 h 50 min,
exit status 0). Its hand-off views were written after the run, in the same
clone, by ``make handoff`` at commit b542950, which differs from eacc62e
only in the writing of the cluster's Liberty view (without the sign-off's
driving cell) and in documents. No stage of ``make signoff`` reads that
script, so the databases, netlists and sign-off results are those of
eacc62e.

Status
------

The design is signed off. Both levels pass sign-off in that run,
``SIGNOFF PASS tile: 26 passed`` and ``SIGNOFF PASS cluster: 28 passed``
(the lock check is not applicable in a clone without the lock folder, and
``signoff lock`` passes in the repository). The project's own checks all
pass: the top's floorplan check, the four-state reset check, the clamp
simulation, scan shift through every chain, flat timing in every mode at SS
and FF, the SLVT share and IR drop over both levels at 1.25 times the
workload power.

Open items that do not fail a check are listed in the README.

Figures
-------

=========================================  ==============================
 target                                     release 1.1
=========================================  ==============================
 placed cells, both levels                  238,266 (8 x 26,505 + 26,226)
 tile setup at SS, hold at FF               +2.53 ps, +9.61 ps
 top setup at SS, hold at FF, all modes     +10.5 ps, +8.0 ps
 flat timing, every mode                    setup +4.3 ps (SS), hold
                                            +8.0 ps (FF)
 SLVT share                                 13.82% at most
 IR drop at 1.25 times, both levels         VDD_C 1.79%, VDD_AO 1.96%,
                                            VSS 2.11%
 throughput                                 1000 results per 1000 cycles
 power at the workload, TT                  115.34 mW (88.5 in the tiles)
=========================================  ==============================

Changes from release 1.0
------------------------

- The capture mode bounds the paths from the channel fabric's ``tclk``
  registers into the tiles' channel and window pins by 3.6 ns, from the
  test sequence in which ``tclk`` is stopped from before ``test_se`` falls
  until it rises again (asserted in the testbench). Release 1.0 failed flat
  timing there by 39.5 ps under the one-period bound.
- ``make signoff`` runs the tile's sign-off beside the top's flow and the
  own checks beside the top's sign-off.
- The cluster's Liberty view is written without the sign-off's driving
  cell, whose delay ``write_timing_model`` added to every arc (23.8 ps on
  each clock-to-output arc at SS).
