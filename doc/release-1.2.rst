Release 1.2
===========

Release 1.2 of the Radome-CT compute-tile cluster is commit 3e8130c.

Status
------

The release is signed off. One ``make signoff`` of 3e8130c from a clean
checkout with an empty build folder (runs/make-signoff-8.rst) gave ``SIGNOFF
PASS tile: 26 passed`` and ``SIGNOFF PASS cluster: 28 passed`` (lock not
applicable in the clone; ``signoff lock`` passes in the repository), and
every own check passed: the top's floorplan check, the four-state reset
check, the clamp simulation, scan shift through every chain, flat timing in
every mode at SS and FF, the SLVT share and IR drop over both levels. The
hand-off views were written by ``make handoff`` from that run's final
databases. Open items are listed in the README.

Figures
-------

=========================================  ==============================
 target                                     make-signoff-8
=========================================  ==============================
 placed cells, both levels                  238,018 (8 x 26,505 + 25,978)
 tile setup at SS, hold at FF               +2.53 ps, +9.61 ps
 top setup at SS, all modes                 +22.5 ps
 top hold, all modes                        +5.75 ps (SS), +7.47 ps (FF)
 flat timing, every mode                    setup +4.3 ps (SS), hold
                                            +5.8 ps (SS), +7.5 ps (FF)
 SLVT share                                 13.82% at most
 IR drop at 1.25 times, both levels         VDD_C 1.79%, VDD_AO 1.81%,
                                            VSS 2.02%
 throughput                                 1000 results per 1000 cycles
 power at the workload, TT                  115.46 mW
=========================================  ==============================

Changes from release 1.1
------------------------

- ``rst_n`` no longer clears the run request synchronizer or the ``test_se``
  synchronizer, and the run controller returns to IDLE when the request
  falls before acceptance opens.
- The daisy window restarts at every capture, tile 0 takes ``chan_in``
  without a register (tile ``t`` compares at edge ``n + t``, ``chan_out``
  shows the stream after edge ``n + 8``), and every tile window is closed
  outside test mode.
- The power controller holds its state in test mode.
- The interface specification and integration notes state the behaviour
  that a reader had to guess, and the rules for entering test mode.
- The top's ECO has a third round in the functional mode, which also clocks
  the ready ports' reset synchronizer later.
