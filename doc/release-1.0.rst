Release 1.0
===========

Release 1.0 of the Radome-CT compute-tile cluster is commit 4b36887, built
by one clean ``make signoff`` from a fresh clone of that commit
(runs/make-signoff-4.rst, 23:56 to 05:14 UTC, 5 h 18 min). ``make handoff``
ran in that run's clone after it ended and wrote every hand-off view of
both levels from its final databases (doc/integration.rst).

Status
------

Both levels pass sign-off in that run: ``SIGNOFF PASS tile: 26 passed`` and
``SIGNOFF PASS cluster: 28 passed`` (the lock check is not applicable in a
clone without the lock folder). The top's floorplan check, the four-state
reset check, the clamp simulation, scan shift through every chain, the SLVT
share and IR drop over both levels pass.

In that run the first attempt of the top's detailed route was killed for
want of memory while other work ran beside it, and the next make step built
it again. The top's timing by mode, which that failed step should have
made, was made in the run's clone after it ended. Neither changes a
database or a verdict (runs/make-signoff-4.rst).

The release is not signed off as a whole, because the project's flat timing
check fails at its constraints: -39.5 ps in capture at SS, on tile 0's
``mask_q`` registers, from the channel fabric's ``se_q`` through
``chan_win_in`` under the one-period crossing bound. Every other mode and
corner passes. Commits e83df9a and 75edd61, after the release, bound these
paths in capture by the 3.6 ns that the test sequence gives them, and with
that bound flat timing passes in every mode on the release's own netlists
(capture +4.3 ps at SS, hold +7.9 ps at FF). The databases and netlists do
not change with it, since the flow does not read the capture constraints.
Integration that times the test modes should take ``cluster_capture.sdc``
from commit 75edd61 or later.

Figures
-------

=========================================  ==============================
 target                                     release 1.0
=========================================  ==============================
 placed cells, both levels                  238,268 (8 x 26,505 + 26,228)
 tile setup at SS, hold at FF               +2.53 ps, +9.61 ps
 top setup at SS, hold at FF, all modes     +7.20 ps, +7.90 ps
 flat timing, every mode                    -39.5 ps in capture, others
                                            +4.3 ps or more
 SLVT share                                 13.82% at most
 IR drop at 1.25 times, both levels         VDD_C 1.79%, VDD_AO 1.97%,
                                            VSS 2.10%
 throughput                                 1000 results per 1000 cycles
 power at the workload, TT                  115.34 mW (88.5 in the tiles)
=========================================  ==============================

Open items are listed in the README and in signoff/pending.
