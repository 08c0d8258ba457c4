make-signoff-7
==============

The continuation of make-signoff-6 that signs off both levels. A copy of
make-signoff-6's clone, taken after its layout at c5c93b8, was moved to
c22178d and ``make`` rebuilt what had changed: the three ECO rounds (the
first two gave byte-identical databases, so their routes were kept by their
stamps), the third round's route, the marker stage, 7_final, GDS and the
timing by mode (07:17 to 07:52 UTC). The clone was then moved to 3e8130c,
which adds only the bench's netlist fix, and ``make signoff`` ran from
07:53 to 08:37 UTC (44 min, exit status 0). The environment was as in
make-signoff-6: empty ``HOME``, only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``
and ``TMPDIR`` set, 6 threads.

Repairs and their tests
-----------------------

Four defects of release 1.1 were seen at the ports with inputs that the
interface specification allows. Each was mended at its cause in the
always-on top (6085521), and a test was added to the testbench that fails
on the RTL of release 1.1 and passes on the repaired RTL:

==========================  =============================  ==========================================================
 defect                      cause and repair               testbench, line on the RTL of release 1.1
==========================  =============================  ==========================================================
 ``rst_n`` alone, then       ``u_req_sync`` was cleared     run ``power``, release of ``rst_n`` swept over 19 ``clk``
 ``POWER_ON`` = 0: a         by ``rst_n`` and read the      offsets around the write: ``ready is high after the
 vector delivered with       request as low for two edges,  power-down has begun``, and at -5 and -4 cycles
 ``pwr_req`` low             so IDLE reported a stop. The   ``pwr_req fell with 1 results still to deliver`` and
                             synchronizer takes no reset,   ``res_valid is high while the tiles are not powered``
                             and HOLD and OPEN return to
                             IDLE on a fallen request.
 daisy: only the first       the window counter restarted   run ``daisy``, several patterns of seven padding cycles
 pattern after ``trst_n``    only at a ``tclk`` edge with   in one session: ``chan_out is 00, expected d0``, then
 got a window, and tile 7    ``test_se`` low; ``chan_in``   ``chan_out is 00, expected 3f`` in the star pattern
 stepped once short          was registered before tile 0.  after the daisy patterns
                             The counter runs on the core
                             clock, and tile 0 takes
                             ``chan_in`` directly.
 a short ``rst_n`` in test   ``u_se_sync`` was cleared by   runs ``daisy`` and ``star``, ``rst_n`` pulses of 1 to 4
 mode was taken for a fall   ``rst_n`` and read as a fall   cycles, some with a capture 2.5 cycles after the
 of ``test_se``              of ``test_se``. It takes no    assertion: ``Assertion failed in
                             reset.                         ct_cluster_tb.dut.u_clock_ctrl`` (the launch gap)
 ``POWER_ON`` = 0 in test    the power controller kept      run ``star``: ``STATUS.STATE reads 4 and pwr_req is 1
 mode moved ``STATE`` on     stepping in test mode. It      in test mode after POWER_ON = 0``
 with ``pwr_req`` high       holds while the synchronized
                             ``test_mode`` is high.
==========================  =============================  ==========================================================

The daisy scan shift simulation, restored to one session of documented
patterns, fails on the top of release 1.1 (runs/checks.rst).

Fixes since make-signoff-6
--------------------------

- The third ECO round gives the ready ports' reset synchronizer a clock
  buffer of its own when it is more than 20 ps ahead of the port
  registers' mean at SS. The round read it at 551.1 ps against 609.7 ps, and
  sign-off's port skew fell from 46.1 ps (window 45.45 ps) to 37.9 ps. The
  first try put the buffer in after the parasitics estimate and stopped with
  ``[ERROR EST-0104] inconsistent parasitics state``. It now goes in before
  the estimate (c22178d).
- On the tile's netlist the bench's star run flushed the chains of the
  observed tiles outside ``GROUP``, whose decompressors then left those of
  the group, so its hard-coded ``FAIL`` of 0x10 read 0x91. Its ``STATUS``
  polling also overlapped an APB write of the flush. The flush now keeps
  tiles whose decompressors agree together, and concurrent APB transfers
  take turns (91c6016). Every run passes on RTL and on both netlists.

Results
-------

========================  =================================================
 check                     result
========================  =================================================
 tile sign-off             ``SIGNOFF PASS tile: 26 passed``, setup +2.53 ps,
                           hold +9.61 ps, 26,505 cells, 11.06 mW
 top sign-off              ``SIGNOFF PASS cluster: 28 passed``, setup
                           +16.9 ps, hold +5.6 ps, 25,948 cells of its own,
                           115.47 mW, no router marker
 top clock                 slew 36.9 ps, port skew 37.9 ps (clk)
 top floorplan check       PASS
 four-state reset check    PASS
 clamp simulation          PASS
 scan shift                PASS: tile, daisy (16 documented patterns in one
                           session), top
 flat timing               PASS: setup +4.3 ps at SS (func, capture,
                           tiles_off), shift_star +55.1 ps, shift_daisy
                           +56.2 ps; hold +5.6 ps at FF (shift modes)
 SLVT share                PASS, 13.82% at most
 IR drop at 1.25 times     PASS: VDD_C 1.79%, VDD_AO 1.82%, VSS 2.02%
========================  =================================================

The lock check is not applicable in the clone; ``signoff lock`` passes in
the main checkout. ``make cluster-modes`` read func setup -0.6 ps at SS and
hold +0.2 ps at FF where sign-off read +16.9 and +5.6 ps over all modes,
because its one-corner sessions refer the clk ports to another register
than sign-off's timing does. Sign-off's figures are the ones that count.

Stage times: the third ECO round 2.4 min and its route 24.8 min (one
attempt), the top's sign-off 31.1 min, the tile's 9.2 min, the largest
process 20.8 GB in make-signoff-6's route. The IR maps are
images/ir_*_7.png and the layout picture of the final top is
images/cluster_final_8.png. The runs/signoff.csv of the run replaced the
committed one.

Not run: ``make handoff`` on these databases, and the tile-view comparison
of doc/integration.rst (boundary.tcl). A trial branch with a 50 ps margin in
the third round was stopped in its route and did not land.
