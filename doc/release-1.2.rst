Release 1.2
===========

Release 1.2 of the Radome-CT compute-tile cluster is commit 3e8130c.

Status
------

The release is not signed off, because no single ``make signoff`` of
3e8130c has yet rebuilt both levels from a clean checkout. Its layout was
built by several ``make`` runs of one clone (runs/make-signoff-6.rst and
make-signoff-7.rst), each stage from committed files, and a stage whose
inputs had not changed since an earlier commit was kept by its content
stamp. In the last of those runs ``SIGNOFF PASS tile: 26 passed`` and
``SIGNOFF PASS cluster: 28 passed`` (lock not applicable in the clone;
``signoff lock`` passes in the repository), and every own check passed.
Hand-off views have not been written from this release's databases. Open
items are listed in the README.

Figures
-------

=========================================  ==============================
 target                                     make-signoff-7
=========================================  ==============================
 placed cells, both levels                  237,988 (8 x 26,505 + 25,948)
 tile setup at SS, hold at FF               +2.53 ps, +9.61 ps
 top setup at SS, hold at FF, all modes     +16.9 ps, +5.6 ps
 flat timing, every mode                    setup +4.3 ps (SS), hold
                                            +5.6 ps (FF)
 SLVT share                                 13.82% at most
 IR drop at 1.25 times, both levels         VDD_C 1.79%, VDD_AO 1.82%,
                                            VSS 2.02%
 throughput                                 1000 results per 1000 cycles
 power at the workload, TT                  115.47 mW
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
