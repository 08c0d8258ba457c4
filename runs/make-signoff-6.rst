make-signoff-6
==============

The layout of both levels rebuilt for the port-level repairs (6085521 and
9c34683), in one clone of the repository on an empty build folder, with an
empty ``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR``
set, 6 threads throughout, on a machine of 15 cores and 47 GB. It is not one
uninterrupted ``make signoff``. The stages were made by several ``make``
runs in the same clone, each after the clone was moved to a newer commit,
and a stage whose inputs' content had not changed was kept by its stamp.
The run ended with ``make signoff`` of c5c93b8, which failed two checks.
Its databases up to the second ECO round's route were carried on in
make-signoff-7.

======================  ==========  ===========================================
 step (UTC)              commit      what ran
======================  ==========  ===========================================
 02:43 to 03:37          4be176d     the tile through its routed views and GDS
                                     (``make tile-final-views tile-gds``); no
                                     tile input changed after it
 03:37 to 04:30          aea703a     the top through global route, detailed
                                     route and the first ECO round, stopped in
                                     the round's router by hand
 04:32 to 05:03          5e55652     first round again and its route (one
                                     attempt); the second round stopped
 05:09 to 05:45          d54b411     second round and its route, the marker
                                     stage, 7_final and the timing by mode
 05:48 to 06:22          c5c93b8     third round in the functional mode, its
                                     route, the marker stage, 7_final, GDS and
                                     the timing by mode
 06:22 to 07:07          c5c93b8     ``make signoff`` (exit status 2)
======================  ==========  ===========================================

The first ECO round gave a byte-identical database in every later attempt,
so its route (25.8 min) ran once, and the same held for the second round
from d54b411 on.

Flow faults found on the way
----------------------------

The repairs give the top two paths that it did not have. Tile 0 takes
``chan_in`` without a register in daisy mode, and the daisy window counter
runs on the core clock, so it now has clk paths to tile 0's window pin.

- The first ECO round bounded the crossings into the tile pins from the
  clocks ``tclk`` and ``pclk``, which also took the ``chan_in`` ports, timed
  against ``tclk`` with 2 ns of input delay. It read -2483.2 ps at tile 0's
  ``chan_in`` pins, and repair spent its setup pass there (RSZ-0075 on every
  ``chan_in`` port buffer, 147 cells upsized, 8 endpoints left). The bounds
  now start at the 103 registers that ``tclk`` or ``pclk`` alone clocks
  (5e55652), and the round read -42.5 ps and mended it with 5 cells.
- The second round stopped in ``repair_design`` with ``[ERROR RSZ-0074]
  Failed to build tree from global routes for pin 'wire11011/Y' and net
  'net10752' ... found route to 5 pins, expected 6``. The first round had
  resized and moved the AND gates of the input clock-gate enables, which the
  global routes did not reach. The round now estimates from placement before
  it reads the extraction again (d54b411).
- After the second round the flow read -75.4 ps on
  ``u_channel_fabric.shift_count`` through tile 0's pin buffer to
  ``chan_win_in``. In capture the counter's paths are false, since
  ``test_se`` is low at both pulses (launch-gap assertion) and gates both
  its next value and the window, and the capture mode says so (d54b411).
  The flow's superset SDC keeps timing them, and the second round mended
  them.
- ``make cluster-modes`` read func setup -22.4 ps at SS where the flow read
  -3.1 ps, on ``wt_valid`` to ``u_input.u_beat_gate.u_icg_copy1/ENA``. The
  clk ports' input delays refer to the register nearest the mean clock
  arrival, and an OpenROAD session with both corners picks another register
  than a session of one corner: 639.0 against 658.3 ps at SS. The AND gate
  that forms the enable sits at x = 139 um, between the ``wt_valid`` pin at
  x = 0 and clock gates from x = 6 to 132 um, so the path runs out and back.
  A third round times the functional mode alone with a setup margin of
  30 ps, which in the two-corner view reaches exactly the 52 enables of the
  input and output clock gates (c5c93b8). It read +30.8 ps before routing
  and +20.0 ps after it, and ``make cluster-modes`` read +0.8 ps.

Results of ``make signoff`` at c5c93b8
--------------------------------------

========================  =================================================
 check                     result
========================  =================================================
 tile sign-off             ``SIGNOFF FAIL tile: 25 passed; failed:
                           gatesim``, setup +2.53 ps, hold +9.61 ps
 top sign-off              ``SIGNOFF FAIL cluster: 26 passed; failed:
                           clocks, levels``, setup +17.9 ps, hold +5.3 ps,
                           gatesim 24 of 24, 25,946 cells of its own
 top floorplan check       PASS
 four-state reset check    PASS
 clamp simulation          PASS
 scan shift                PASS: tile, daisy (16 documented patterns in one
                           session), top
 flat timing               PASS: setup +4.3 ps at SS (func, capture,
                           tiles_off), shift_star +55.1 ps, shift_daisy
                           +56.2 ps; hold +5.3 ps at FF (shift modes)
 SLVT share                PASS, 13.82% at most
 IR drop at 1.25 times     PASS: VDD_C 1.79%, VDD_AO 1.82%, VSS 2.02%
========================  =================================================

The tile's gate-level run ``test=star`` failed from every start::

  BENCH FAIL at 24516.000 ns (clk edge 26970): register 010 reads 00000091, expected 00000010 in the bits ffffffff
  BENCH FAIL at 25566.000 ns (clk edge 28125): STATUS.STATE reads 0 and pwr_req is 1 in test mode after POWER_ON = 0

The run is the testbench's new star section (short ``rst_n`` pulses in
shift, a capture soon after one, and ``POWER_ON`` = 0 in test mode) on the
tile's netlist, whose scan chains a capture loads with functional values
that the RTL's chains of length zero do not have. The cluster's own
gate-level runs passed. The clocks check failed on one port register::

  fail port_skew/func/SS/clk: 0.046127 ns (at most 0.04545), u_clock_ctrl.u_ready_reset.sync_q$_DFF_PN0_/CLK at 0.551, mean 0.5972; 1 of 723 port registers over

The ready ports' reset synchronizer reaches ``act_ready`` and ``wt_ready``
only through the bound on its output, so the clock tree's pass over the port
registers does not find it. The levels check failed because the tile did.
Both fixes, and the state of the bench, are in make-signoff-7.rst.

Stage times, from ``build/stage_times.rst`` (the attempts' steps added up):
tile route 43.5 min, top detailed route 30.6 min, each ECO route about
25 min (one attempt each, no DRT-1231 stop), the top's sign-off 31.4 min,
the tile's 9.7 min; the largest process held 20.8 GB (the top's route).
