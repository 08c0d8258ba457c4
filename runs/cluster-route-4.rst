Cluster: the rebuilt top from synthesis on the reset-copy RTL
==============================================================

The rebuild of cluster-route-3.rst stopped in its detailed route, and its
placement and global route predated the RTL change of 6e6f331 (the tile
reset copies clear with the ``clk`` reset). This run builds the top again
from synthesis on that RTL, with the same floorplan, grid and bump plan, and
with the routed tile's views (build/tile/views_final). Two stops on the way
changed the flow, and one figure read at global route changed the tree.

Stops in timing repair
----------------------

The tree stage stopped in its hold repair::

  [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
  [ERROR RSZ-3009] insert_buffer failed on drvr_pin
    'u_skew_spine.g_slice\[5\].g_step\[11\].slice_q\[9\]$_DFF_P_/QN'.

That flop is the last of top chain 3 after stitching. Its output drives the
chain's scan link (a buffer kept don't-touch since placement, so that no
repair removes it) and one functional inverter. Hold repair chose to buffer
the link's side, found no load that it may touch and stopped. The links are
now released for hold repair only, at the tree stage, global route and the
ECO, and held again after it.

Global route then stopped in its first setup repair::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
    (267, 165) usage=65535 limit=3400

The usage wrapped below zero when setup repair removed a buffer whose net
the incremental router had not routed. The earlier fix (the electrical
repair's nets routed before timing repair) did not cover buffers of the
first route. Setup repair inside incremental routing now keeps every buffer
(``-skip_buffer_removal``), at global route and in the ECO.

Port registers
--------------

At global route the hold misses were at the input registers, and a list of
the registers on ``clk`` port paths (ICG cells left out, 721 registers, the
set that sign-off's port window covers) showed the run controller's
``accept_open`` 55.7 ps before their mean at SS, outside the window of 5% of
the period (45.45 ps)::

  SS: 721 port registers, mean 637.7, min 582.0, max 650.3
    -55.7 u_run_ctrl.accept_open$_SDFFE_PN0P_
    -39.1 u_input.vector_valid$_SDFF_PN0_
    -39.0 u_input.beat_valid$_SDFF_PN0_

These registers have no clock gate, so they hang one level above their gated
neighbours and are clocked a gate's delay earlier. The tree stage now gives
every port register more than 20 ps ahead of the mean its own buffer
(BUFx4f) in front of its clock pin, one per round until none is::

  port registers: 721, mean 596.3 ps at SS, 40 more than 20 ps early
  port registers: 721, mean 597.7 ps at SS, 1 more than 20 ps early
  port registers: 721, mean 597.7 ps at SS, 1 more than 20 ps early
  port registers: 721, mean 597.8 ps at SS, 0 more than 20 ps early

At global route the same list then reads::

  SS: 721 port registers, mean 636.4, min 608.0, max 648.2
  FF: 721 port registers, mean 385.2, min 365.3, max 392.0

=====================================  ==================  ==================
 figure at global route                 without             with
=====================================  ==================  ==================
 port registers, earliest from mean     -55.7 ps            -28.4 ps
 port registers, latest from mean       +12.6 ps            +11.8 ps
 setup WNS at SS (flow SDC)             -24.2 ps            -10.7 ps
 hold WNS at FF                         -5.7 ps             -0.2 ps
 hold WNS at SS                         -14.6 ps            +12.6 ps
 hold buffers (tree stage, route)       83, 783             85, 838
 overflow                               0                   0
=====================================  ==================  ==================

The setup misses left are the enables of the input region's clock-gate
copies, from ``act_valid`` and ``wt_valid`` (364 ps input delay) through the
acceptance logic, where the gate copies are clocked about 100 ps before the
port registers' mean. The ECO repairs them on extracted wires.

Detailed route stopped by memory again
--------------------------------------

The detailed route (four threads, 10:47 to 12:42, with the CI run of the
same commits beside it for its first 40 minutes) converged as before::

  pass 0        12,265 markers   31 min   18.9 GB
  pass 1         2,995           29 min   19.0 GB
  pass 2         2,808           15 min
  pass 3           301           10 min
  pass 4           133            4 min
  pass 5            78            3 min
  passes 6 to 8     63            5 min   19.0 GB

Pass 9 is the router's first pass on stubborn tiles. In it the router grew
from 19.2 GB to 37.2 GB in nine minutes and to 49.0 GB a minute later, when
the kernel stopped it (a helper's compiler of 2.8 GB, marked to go first,
had been stopped before it)::

  Out of memory: Killed process 28252 (openroad.bin) total-vm:49764592kB,
    anon-rss:49004340kB

Run 1 reached 42.7 GB in the same kind of pass and survived on a machine
with nothing beside it. The thread count is not the driver: the passes on
guide tiles held 19 GB on four threads here as on six in the last record.

Every one of the 63 markers after pass 8 is on M3 between a signal wire and
VDD_AO or VSS (32 shorts, 31 spacing), and most lie in the strip's lowest
rows (y 88.0 to 93.4 um), where the drops to the tiles' north pins cross the
rows. Each lies on a rail stack: where an M7 strap of VDD_AO or VSS crosses
a row rail, the stack from M2 to M7 has 1 x 7 cut arrays whose M3 pads are
0.51 um long, so no vertical M3 wire crosses a rail under such a strap, and
two of every three straps (5.4 um pitch) carry such stacks.

The route stage now stops after pass 8, before the stubborn tiles, and the
ECO's routing likewise, so that a routed database exists to sign off. That
route (six threads, 12:44 to 13:52) repeated the numbers above pass for
pass and ended at 63 markers.

Two-column rail stacks
----------------------

The stacks' cut arrays from M2 to M7 were then limited to two columns
(``add_pdn_connect -max_columns 2``, arrays VIA23 to VIA45 of 1 x 2 in place
of 1 x 7), which shortens their M3 pads from 0.51 um to 0.106 um. On a
copy of the flow the top was built again from the grid stage:

==============================  ====================  ====================
 figure                          1 x 7 stacks          1 x 2 stacks
==============================  ====================  ====================
 grid estimate, VDD_AO           0.76%                 0.87%
 grid estimate, VSS              1.02%                 1.02%
 global route setup WNS (SS)     -10.7 ps              -12.6 ps
 global route hold WNS (FF)      -0.2 ps               -1.5 ps
 overflow                        0                     0
 markers after pass 0            12,265                9,518
 markers after pass 1            2,995                 1,541
 markers after pass 2            2,808                 1,079
 markers after pass 3            301                   28
 markers after pass 4            133                   2
 markers after pass 5            78                    2
==============================  ====================  ====================

The grid estimates are OpenROAD's analyze_power_grid on the placed top with
the sign-off's layer resistances and the instance power of
cluster-signoff-1 (no clock-tree power), against the top's share of 1.6%.
The two markers left are an M3 short in the strip at (160.78, 92.86) um and
an M4 short at (466.74, 90.98) um. The copy's route was stopped by the
kernel in pass 6 at 19.9 GB (it was marked to go first, and the ECO route of
the routed top beside it held 21 GB), and a second start in pass 0 when the
ECO route below ran out of memory, so it has no routed database yet.

ECO
---

The ECO stage on the routed top (63 markers) added 488 cells, resized 8 and
routed 1,042 nets again, the 53 nets of the route stage's markers among
them. Its router (twelve threads) went::

  pass 0   2,847 markers
  pass 1     481
  pass 2     361
  pass 3      77
  pass 4      44
  pass 5      43
  pass 6      43
  pass 7   first pass on stubborn tiles: 21.8 GB at 10%, 39.0 GB at 40%,
           46.8 GB at 50%, then stopped by the kernel at 49.0 GB

So the stubborn-tile passes start when the markers stop falling, not at a
fixed pass, and the route stage's limit did not keep the ECO's router out of
them. A second attempt with ``-droute_end_iter 7`` repeated the same passes
and again entered pass 7 on stubborn tiles (46.6 GB at 50%, stopped by the
kernel at 49.0 GB): the option names the last pass that runs, not the
number of passes. The ECO route now ends with pass 6, and the route stage's
limit of 8 likewise let it run passes 0 to 8.

The copy of the flow with two-cut stacks, started again from its global
route with pass 5 as its last (``-droute_end_iter 5``), ran beside the third
ECO attempt.

Route with two-cut stacks
-------------------------

The flow of e0f2d96 (two-cut stacks, pass 5 the last) routed the top in 60
minutes on six threads, ending alone after the ECO attempt beside it was
stopped. The passes repeated the copy's first attempt (9,518, 1,541, 1,079,
28, 2 and 2 markers) and the router held 18.8 to 19.8 GB::

  setup wns SS   11.5 ps
  hold wns FF    -6.4 ps
  hold wns SS    -23.5 ps
  drc markers    2
  unrouted       0
  wire length    341042 um
  tile pins SS   406.7 to 414.0 ps, skew 7.3 ps, neighbours 3.0 ps
  top regs SS    601.3 to 685.1 ps, mean 610.9 ps, skew 83.8 ps, 6254 registers

These are the flow's figures from extraction with the flow SDC. The hold
misses are for the ECO's repair, which holds 8 ps. The database
(build/cluster/6_route.odb) is the start of the ECO, final database and
whole sign-off run, which were not run in this record.

.. image:: images/cluster_route_4.png
   :width: 100%

The seven-cut route's ECO stage (488 cells added, 8 resized, 1,042 nets
routed again) reached 43 markers in its route before the stubborn-tile pass
stopped it, and a third attempt was stopped by hand to leave the machine to
the route above, which supersedes it.

==================================  ==================  ==================
 figure after detailed route          seven-cut stacks    two-cut stacks
==================================  ==================  ==================
 markers                              63                  2
 setup WNS at SS (flow SDC)           +4.6 ps             +11.5 ps
 hold WNS at FF                       -2.5 ps             -6.4 ps
 tile clock pins at SS, spread        10.9 ps             7.3 ps
 top registers at SS, skew            90.3 ps             83.8 ps
 wire length                          345,714 um          341,042 um
 router memory, ordinary passes       19.0 GB             19.8 GB
==================================  ==================  ==================

Not run: the ECO, final database, GDS and sign-off of the rebuilt top, so no
sign-off figure of it exists; every row of signoff/pending from
cluster-signoff-1 stays.
