Cluster: the top's ECO against flat timing
==========================================

The signed-off top of cluster-signoff-2.rst (final stage of commit e826337)
passed sign-off through the tile's Liberty view but missed flat timing in
three places, all at tile test inputs:

=============  ===================  ==================================================
 mode          setup at SS (ps)     path
=============  ===================  ==================================================
 func          -53.8                ``u_channel_fabric.chan_q[2]`` (tclk) to tile 1's
                                    ``chan_out[2]`` relay register, one-clk bound
 capture       -53.8, -14.5         the same, and tile 6's relay register to tile
                                    7's through the fabric
 shift_star    -4.7                 APB group register to tile 1's decompressor,
                                    pclk bound
=============  ===================  ==================================================

Causes
------

The view-against-flat comparison (doc/integration.rst) gives three reasons
why the top's own timing did not see these paths. A crossing bound ignores
clock latency, but the view's setup value at a pin already subtracts the
tile's insertion delay (170 to 259 ps at SS), so through the view such a
path gains up to that much. The view's values are taken with an ideal edge,
while the top drove the test pins with edges of 200 to 600 ps, over which
the tile's input hold buffers took over 100 ps (111 ps at tile 1's
``chan_in[2]``). The view carries no OCV derate on the tile's internal
path. The tile was signed off with BUFx4 driving each input.

Attempts
--------

Each attempt changed the ECO stage only and was judged by flat timing on
the final netlists of both levels.

1. Every tile test or control pin with an edge over 60 ps at SS (117 pins)
   gets a BUFx4 (RVT, the tile's assumed driver) beside it, and the ECO times
   the tclk and pclk bounds into those pins shortened by the tile's latest
   register insertion at SS (650.4 ps). The ECO's own timing then showed
   -165.8 ps at the start and repaired it to +0.6 ps. Flat timing: tiles 1
   and 7 closed, but tile 0 missed by 51.1 ps in func and capture and
   38.3 ps in shift_star. The new buffers' input wires, up to 226 um from the
   fabric and the APB registers near the middle of the row, were routed again
   and had no parasitics in the ECO's session, so repair could not see them.
   One of them (``net4654``, 211 um) came back at 52.7 fF and 5.6 kOhm in
   place of 45.1 fF and 4.0 kOhm, and its wire and buffer took 277 ps.
2. As 1, with BUFx4 repeaters at equal steps of at most 70 um on each such
   wire (75 repeaters). Flat timing got worse: -120.6 ps in capture and
   -112.0 ps in shift_star, and the flow's own setup fell to -20.8 ps
   (compare ring to tile 0's ``test_ring_load``). Each RVT repeater stage
   took 85 to 100 ps at SS, while a 52 um segment of wire was only 1.27 kOhm
   and 11.6 fF (about 7 ps). The stage delay was the RVT cell, not the wire.
3. As 1 with the pin buffers as BUFx6f of the top's own Vt (LVT) and no
   repeaters, and a second ECO round on the first round's routed result and
   extraction, which now sees the new wires. The second round started at
   -101.5 ps against the shortened bound (tile 7's ``chan_in[5]``), repaired
   to -19.6 ps by resizing 42 cells, and added 43 cells. Both routes ended
   with no marker, each after one DRT-1231 retry.

4. As 3, with the ECO's bound also shortened by the late derate on the
   tile's path behind the pin, taken as 5% of the 412 ps that the tile's
   port budget leaves for its own half (629.8 ps in place of 650.4 ps). The
   second round started at -123.2 ps and ended at -39.3 ps on one endpoint
   (tile 7's ``chan_in[2]``, which passes flat), with 36 cells added and 32
   resized.

================  ===========  ===========  ===========  ===========  ===========
 flat, SS setup    e826337      attempt 1    attempt 2    attempt 3    attempt 4
================  ===========  ===========  ===========  ===========  ===========
 func              -53.8        -51.1        not run      +4.3         +4.3
 capture           -53.8        -51.1        -120.6       -11.1        -4.3
 shift_star        -4.7         -38.3        -112.0       +10.8        +37.6
 shift_daisy       pass         not run      not run      +43.7        +65.5
 tiles_off         pass         not run      not run      +4.3         +4.3
 worst FF hold     +7.6         +7.3         not run      +6.1         +7.1
================  ===========  ===========  ===========  ===========  ===========

Attempts 3 and 4 leave the same endpoint: capture at SS,
``u_channel_fabric.se_q`` (tclk) to tile 0's ``mask_q[3]`` through
``chan_win_in``, -11.1 ps and then -4.3 ps. On attempt 3::

  wire11569/Y (BUFx2_ASAP7_75t_L)              31.7 fF  158.8 ps  105.1  455.8 v
  tile_pin_buffer11114/Y (BUFx6f_ASAP7_75t_L)   5.5 fF   23.2 ps  109.6  565.4 v
  ...
  909.0   max_delay
  -11.1   slack (VIOLATED)

The second round's setup repair ended with one endpoint of its own over the
shortened bound and inserted no buffer. In attempt 3 the bound left out the
late derate on the tile's internal path (about 18 ps on the 353 ps behind
this pin), which flat timing applies; attempt 4 added it and gained 6.8 ps
here, but its ECO still took the path as met. Through the view the ECO
reads this pin's setup value from the tile's timing model, which was not
compared with the flat path here. The ``wire11569`` buffer (BUFx2, 26 fF,
a 133 ps edge) was inserted by the second round's ``repair_design``, as
its log shows for attempt 4, and timed there with no wire on its input (an
earlier version of this record said the first round). Attempts 5 and 6
below find why the ECO read this path as met.

Attempts 5 and 6: a bound per pin, and wires that the ECO can see
-----------------------------------------------------------------

On the final database of attempt 4 the ECO's single shortened bound
(629.8 ps) read tile 0's ``chan_win_in`` at -76.6 ps, where flat timing
reads -4.3 ps, and tile 7's ``chan_in[0]`` and ``chan_in[3]`` at -59.4 and
-54.2 ps, where flat timing passes. The single bound takes the tile's
latest register insertion and one input budget for every pin, while the
view's setup value at a pin (155.8 ps rising and 138.9 ps falling at
``chan_win_in``) already holds that pin's own insertion and logic. Repair
therefore spent itself on pins that flat timing passes, and the ECO's
second round of attempt 4 started at -44.1 ps on tile 7's pins.

5. Commit 1b1ebce. A new tile stage (``make tile-pin-depth``,
   flow/tile/pin_depth.tcl) times the depth behind each tile test and
   control pin at SS with the late derate (1.05) and a 60 ps edge at the
   pin, ``test_se`` excluded; ``chan_win_in`` is 349.2 ps deep rising and
   361.3 ps falling. The ECO gives each of the 104 such pins its own bound
   per edge, one ``clk`` period (909 ps) less the depth plus the view's
   setup value there, as ``set_max_delay -rise_to`` / ``-fall_to``. On
   attempt 4's final database this reads tile 0's ``chan_win_in`` at
   -12.7 ps against flat timing's -4.3 ps; the 60 ps edge makes it about
   8 ps pessimistic there. Built from the route stage, the first round
   repaired to +4.2 ps (117 pin drivers, 464 cells added, one DRT-1231
   retry in its route), the second started at -56.6 ps and ended at
   -2.0 ps by its own estimate, and the final stage read setup +9.7 ps,
   hold +7.9 ps at FF and no marker. Flat timing got worse in capture:
   -38.1 ps at tile 0's ``mask_q[3]`` through ``chan_win_in``, where
   ``wire11569`` (BUFx2) now drove a routed wire of 74.4 ps with a
   247.5 ps edge. Nets that an ECO round adds or changes had no parasitics
   in its session (EST-0027 and wire load models), so the second round's
   ``repair_design`` placed that buffer on a 200 um wire and timed it as
   free. A test on the second round's input: without estimates, the pin
   read +112.5 ps after ``repair_design``; with the new nets estimated from
   global routing it read -98.5 ps, and ``repair_timing`` took it to
   +54.2 ps.
6. Commits 3e9f8cf and fc7e3f6. In the second round, right after
   ``global_route -start_incremental``, ``estimate_parasitics
   -global_routing`` runs and the extraction is read again over it (SS and
   FF), so that the nets which the round adds or changes carry global-route
   estimates and every other net its extracted wire. The first round could
   not take the same step: an estimate before its pin drivers are inserted
   stopped ``insert_buffer`` on SIGFPE in the legalizer
   (``dpl::Opendp::pointOffMacro``), and ending the incremental routing
   after the insertion left trees that ``repair_design`` could not rebuild
   (RSZ-0074); so the first round adds the pin drivers and the second
   repairs with their wires seen. Run on attempt 5's first-round result
   (in a second checkout, whose ECO stamp was written again and whose
   first-round databases were given new dates by hand so that make would
   not rebuild them), the second round started at -98.5 ps and ended at
   -22.5 ps on one endpoint (tile 7's ``chan_in[2]``, RSZ-0062: no further
   move), adding 37 cells (BUFx16f among them) and routing 137 nets again.
   Its final stage finished, but the machine was replaced before its
   figures were read; the figures of this flow are those of the clean
   ``make signoff`` at commit fc7e3f6 (make-signoff-2.rst).

================  ===========  ===========
 flat, SS setup    attempt 4    attempt 5
================  ===========  ===========
 func              +4.3         +4.3
 capture           -4.3         -38.1
 shift_star        +37.6        +14.0
 shift_daisy       +65.5        +48.8
 tiles_off         +4.3         +4.3
 worst FF hold     +7.1         +6.8
================  ===========  ===========

Attempt 6's flat figures come from the clean run at commit fc7e3f6
(make-signoff-2.rst).

Sign-off of attempts 3 and 4
----------------------------

The flow's figures of attempt 3 after its second route were setup +9.3 ps,
hold +7.9 ps at FF, 0 markers and 26,000 cells of the top's own. After the
tile's whole run on the current bench (``SIGNOFF PASS tile: 27 passed``),
``make cluster-signoff`` on commit 3ae5522 gave::

  SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +11.8 ps (func at SS), hold +6.1 ps (func at FF), no router
marker, the top's drop 1.56% at the workload's power, 115.26 mW, clock slew
37.3 ps at TT and port skew 44.9 ps (row cluster-signoff-6). On its final
netlists the four-state reset check, the clamp simulation, scan shift (tile,
daisy, top), the SLVT share (13.82%, 0.51%, 12.37%) and IR drop at 1.25
times (VDD_C 1.79%, VDD_AO 1.95%, VSS 2.12%) pass.

Attempt 4 (commit 35eb1fb), built the same way in a second checkout from
the same route stage, gave ``SIGNOFF PASS cluster: 28 passed`` (the lock
check not applicable there, since that checkout has no lock folder beside
it), with setup +11.9 ps, hold +7.1 ps at FF, no router marker, the top's
drop 1.56%, 115.26 mW, clock slew 37.3 ps and port skew 45.1 ps (row
cluster-signoff-7). The same own checks pass on its netlists (SLVT 13.82%,
0.61%, 12.38%; IR drop 1.79%, 1.95%, 2.12%), and flat timing misses by
4.3 ps on the one endpoint above.

On attempt 3, ``make cluster-modes`` times the same database in each sign-off mode with
that mode's own SDC, one session each. It agrees with sign-off to 0.1 ps in
capture and both shift modes, and reads func 2.5 ps low at SS setup (+9.3
against +11.8 ps) and 1.8 ps high at FF hold (+7.9 against +6.1 ps).

Attempt 7: the capture bound from the test sequence
---------------------------------------------------

Every capture miss of attempts 3 to 6 is a path from a register of the
channel fabric, which runs on ``tclk``, into a tile's channel or window pin,
timed under the one-period bound between ``tclk`` and ``clk`` of the clock
file. That bound serves the func mode, in which the fabric and the core run
together. In capture it is pessimistic. The interface specification (Test)
stops ``tclk`` low before ``test_se`` falls and keeps it stopped until
``test_se`` rises again, and the launch pulse comes at least five clk
periods after the fall. Data launched by the fabric is therefore steady for
the same 4.5 ns before the launch pulse as the scan enable, which the
capture mode already bounds by 3.6 ns. Attempt 7 (commits e83df9a and
75edd61) gives these paths the same 3.6 ns bound in the capture mode file
only; the flow keeps the one-period bound. The testbench asserts that
``tclk`` does not rise in test mode while ``test_se`` is low, and a bench
copy that restarts ``tclk`` in capture fails on it (checks.rst).

A flat session of make-signoff-3's capture mode at SS listed every path from
``tclk`` to ``clk`` with ``find_timing_paths``: 1,912 endpoints, all inside
the tiles (848 in the test logic, 1,024 clock-gate enables in the lanes and
40 in the tile's own gates). Each of them also passes a tile's
``chan_in`` or ``chan_win_in`` pin, since with the bound on those 72 pins
the least slack of the 1,912 rose to 2,666.7 ps. In the top's view the same
query gives the 72 tile pins as endpoints. The first form of the bound,
``-from [get_clocks tclk] -through`` the tile pins ``-to [get_clocks clk]``,
was applied by the timer (2,880.9 ps at tile 0's ``chan_win_in`` in the
view), but sign-off's exception audit found no path for it: its path query
returns none when a clock is given at both ends together with a through
list, and the check failed (``1 of 51 exceptions match no path in any
mode``). The bound therefore starts at the ten fabric registers that drive
those pins (``chan_q``, ``se_q`` and ``window_q``), for which the same query
returns all 72 endpoints.

Built on make-signoff-3's databases after the marker stage (the main
checkout's build of commit 9e1b3ab), ``make signoff`` at commit 28cc1ff
found every flow stage current by content and ran only the tile's sign-off,
the top's timing by mode, its floorplan check, its sign-off and the own
checks, in 55 minutes. It exited 0:

=======================  ===========================  ===========================
 check                    make-signoff-3 (90a3fc3)     stage by stage, 28cc1ff
=======================  ===========================  ===========================
 tile sign-off            PASS, 26 checks              PASS, 27 checks (lock too)
 top sign-off             FAIL on 1 router marker      PASS, 29 checks, setup
                                                      +8.1 ps, hold +8.0 ps
 flat, capture at SS      -24.3 ps                     +4.3 ps
 flat, other modes, SS    func and tiles_off +4.3,     the same, shift_star
                          shift_star +28.8,            +28.7
                          shift_daisy +83.2
 flat hold at FF          +8.0 ps                      +8.0 ps
 SLVT, IR drop            13.82%; 1.79, 1.96, 2.11%    the same
 clamp, four-state, scan  PASS                         PASS
=======================  ===========================  ===========================

Sign-off recorded the new exception (``exceptions`` 51, ``excepted_endpoints``
89,119 in runs/signoff.csv). This is a build stage by stage, not a clean
run of commit 28cc1ff: its flow stages were made by make-signoff-3 and the
marker stage. The flow reads neither the capture mode file nor the
testbench, so a clean run differs from it only where the top's route is not
repeated exactly.
