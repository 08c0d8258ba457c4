Cluster: the rebuilt top through its ECO to sign-off
====================================================

The rebuilt top of cluster-route-4.rst (two-cut rail stacks, commit
e0f2d96, 2 router markers) went through its ECO stage, its final database
and four whole sign-off runs (rows cluster-signoff-2 to 5 of the run table).
Runs 3 and 5 give ``SIGNOFF PASS cluster``, and run 5, on commit 82487f7, is
the one that the README cites.

ECO stage
---------

``make cluster-eco`` repaired setup and hold on the route stage's extraction
with the flow SDC and routed the touched nets again::

  eco: cells added by master: BUFx2_ASAP7_75t_L 32 BUFx3_ASAP7_75t_L 4 BUFx2_ASAP7_75t_SL 1
       BUFx12f_ASAP7_75t_R 1 BUFx16f_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 305
  eco: {cells added} 344 {cells resized} 15 {cells moved} 0 {pads removed} 0 {nets rerouted} 709

The router stopped twice with DRT-1231 on pins that the ECO did not touch
(``u_skew_spine.g_slice[3].g_step[5].slice_q[19]/SE``, beside a new hold
buffer, and ``g_slice[7].g_step[14].slice_q[21]/D``, with no new cell
within 0.3 um), each in its second optimisation pass, about 23 minutes in.
The make rule cleared each pin's net and started again, and the third
attempt ended after pass 6 with no marker, at 18 to 20 GB of router memory::

  setup wns SS   -2.4 ps
  hold wns FF    7.6 ps
  hold wns SS    13.4 ps
  drc markers    0
  unrouted       0
  tile pins SS   407.1 to 414.6 ps, skew 7.5 ps, neighbours 3.1 ps
  top regs SS    601.9 to 682.2 ps, mean 610.6 ps, skew 80.2 ps, 6254 registers

The setup figure is the flow SDC's gating check from ``act_valid`` to the
input unit's clock-gate copies, through a hold buffer that the ECO put at the
port. Sign-off times the same path at +0.8 ps in func, and its hold at FF
equals the flow's +7.6 ps, so the flow's last figures now predict sign-off's
within 3.2 ps, the flow reading low.

Run 2
-----

``make cluster-signoff`` on that database (final stage of commit 8ddc15f)
gave ``SIGNOFF FAIL cluster (not signed off): 19 passed``. Every row of
signoff/pending from cluster-signoff-1 was closed by the rebuild, and the
tool asked for each to be removed: gatesim (24 of 24), slack in every mode,
``port_buffers``, ``lef/ct_tile``, IR drop (top 1.56%), the M2 marker, clock
slew at TT and port skew, the V6 spacing and the record. Four misses were
new:

::

  fail unlisted/func: 2 crossings with no [[crossing]] entry: u_input.vector_data[383] (clk) to
       u_channel_fabric.chan_out[6] (tclk), u_output_queue.g_entry[4].data_q[122] (clk) to u_channel_fabric.chan_out[1] (tclk)
  fail slew/func/SS: 1 pins over; worst _10820_/Y 0.3232 ns (at most 0.32)
  fail rule/M6.AUX.3: 60 of 'M6 may not bend' at (531.58, 80.17) in ct_cluster ... and 57 more
  fail ct_tile: build/signoff/tile/report.json says PASS, but changed since: rtl/top/ct_clock_ctrl.sv, ...

Causes and fixes:

- Crossings. The entry for the top chains' last registers named one
  register, ``u_output_queue.g_entry[0].data_q[254]``, which ended a chain
  in the first top. The scan stage orders each chain by placement, so the
  rebuilt top's chains end elsewhere. The entry now names the four units in
  which chains end.
- Slew. ``_10820_`` (INVx1, LVT) drives tile 1's ``act_in[32]`` pin over a wire
  that the ECO's router took again, at 323.2 ps. The final stage now gives
  every driver within 10% of the 320 ps limit the SLVT cell of the same
  function and size, which has the same layout and pins, so no wire changes
  (67 cells, hold at FF unchanged at +7.6 ps). The same step brings the tile
  input pins under the limit for the report; sign-off does not judge them
  (see below).
- M6 bends. The route stage clears supply pads and vias below M6 within
  0.3 um of a tile edge. At the VSS and VDD_AO stacks in channel 6, 0.28 um
  east of tile 6, the stack's M6 pad and its M2 to M5 vias fell inside that
  band and its M5-M6 via did not, so the M5-M6 and M6-M7 vias were left as
  a cross on M6 (163 such shapes over the die, 4 corner markers each; the
  deck ran on 154 of 768 windows and found 60). Those stacks no longer
  reached the rows, so the final stage now removes their M5-M6 and M6-M7
  vias too (163 stacks). A GDS streamed from the fixed stage holds no
  non-rectangular shape on M3 to M7.
- Levels. The tile's passing run predated the top's RTL changes (b902093,
  6e6f331), which the tile's design file lists. ``make tile-signoff`` on the
  current commit gave ``SIGNOFF PASS tile: 27 passed``.

Later whole runs
----------------

Run 3, on the final database of commit e826337, gave
``SIGNOFF PASS cluster: 29 passed``. The testbench file was replaced in the
working tree while it ran (the faster-building bench of commit d0ae807),
so its bench, gatesim and mutant checks did not all build the same bench.
Both levels were therefore run again on commit 82487f7, whose final
databases are the same. The tile gave ``SIGNOFF PASS tile: 27 passed`` in
686 s. Run 4 of the top was stopped: it ran beside the tile's, whose
folder was empty when the top's power check read it, so the tiles counted
with no power (the tool said so in a note, "the power of ct_tile is only
what Liberty and power.macro_mw state", and passed power and ir on that
estimate). Run 5, alone after the tile's, gives the figures below.

==========================  ======================  ======================
 figure                      run 2 (8ddc15f)         run 5 (82487f7)
==========================  ======================  ======================
 verdict                     FAIL, 19 passed         PASS, 29 passed
 setup WNS, all modes, SS    +0.8 ps                 +0.8 ps
 hold WNS, all modes, FF     +7.6 ps                 +7.6 ps
 slew over 320 ps at SS      1 pin (323.2 ps)        0
 DRC markers judged          60 (M6.AUX.3)           0
 router markers              0                       0
 IR drop, top, workload      1.56%                   1.56%
 clock slew at TT            under 60 ps             37.3 ps
 port skew at SS             under 45.45 ps          44.4 ps
 gate-level runs             24 of 24                24 of 24
 power                       115.2 mW                115.2 mW
 SLVT cells in the top       34                      101
==========================  ======================  ======================

Run 5 took 41 minutes with six jobs, drc the longest at 2,328 s (run 3,
with other runs beside it, took 69 minutes). The stages of this record that
ran after each stage began to write its time and memory
(``python3 flow/stage_times.py build/tile/logs build/cluster/logs``)::

  level    stage          wall (min)  peak (GB)
  tile     signoff        11.5        4.8
  cluster  7_final        2.0         3.3
  cluster  7_final_image  0.1         0.7
  cluster  7_gds          0.4         1.2
  cluster  signoff        40.5        12.8

The ECO's route took 23 minutes for each stopped attempt and 33 for the
last, at 18 to 20 GB. The top's clock reaches its
registers at 610.6 ps at SS (mean), and the eight tile clock pins lie within
7.5 ps of each other.

.. image:: images/cluster_final_2.png
   :width: 100%

Project's own checks
--------------------

On the final netlists of commit e826337 and the tile's final netlist:
four-state reset check, clamp simulation, scan shift (tile, daisy, top),
SLVT share (13.82% in the tile, 0.39% in the top, 12.36% over the cluster)
and IR drop over both levels (VDD_C 1.79%, VDD_AO 1.95%, VSS 2.11% at 1.25
times the workload power, limit 3%, from the drops of run 5 and of the
tile's run on 82487f7) pass. The maps of the top's rails at the workload's
power follow, VDD_C from the project's own grid analysis (it matches
sign-off's voltages at the eight tiles to 0.000 mV), VDD_AO and VSS from the
sign-off run. The tile's maps are images/ir_tile_VDD_C_2.png and
images/ir_tile_VSS_2.png.

.. image:: images/ir_cluster_VDD_C_2.png
   :width: 100%

.. image:: images/ir_cluster_VDD_AO_2.png
   :width: 100%

.. image:: images/ir_cluster_VSS_2.png
   :width: 100%

Flat timing fails on setup:

=============  ===================  =======================
 mode           setup WNS SS (ps)    hold WNS SS / FF (ps)
=============  ===================  =======================
 func           -53.8                +10.2 / +7.6
 capture        -53.8                +18.0 / +7.6
 shift_star     -4.7                 +18.0 / +7.6
 shift_daisy    +103.9               +18.0 / +7.6
 tiles_off      +0.8                 +10.2 / +7.6
=============  ===================  =======================

Two of the three paths run through one AO22x1 (``_16827_``) that drives tile
1's ``chan_in[2]`` over 23 fF with a 260 ps edge, behind which the tile's
input hold buffers take 111 ps: ``u_channel_fabric.chan_q[2]`` (tclk) to the
tile's ``chan_out[2]`` relay register under the one-clk crossing bound
(-53.8 ps), and the APB ``group`` register to the tile's decompressor under
the pclk bound (-4.7 ps). Both bounds ignore clock latency, which the tile's
Liberty view folds into its setup arcs, so only the flat run sees the
tile's internal delay. The third, -14.5 ps in capture between the relay
registers of tiles 6 and 7, is timed without OCV derates inside the view.
With the SLVT swap the first path improved from -89.9 ps. The hold misses
of the run before (-14.6 ps at SS, -9.3 ps at FF at the input ports) came
from the flat run's port reference, which took the mean clock arrival over
all registers, tiles included; the check now takes it over the top's own
registers, as the top's sign-off does, and reads the sign-off's own hold
figures.

Not judged or left open
-----------------------

- Tile input edges. With the slew limit set on the design, the flow's final
  report lists tile input pins over 320 ps, up to 608 ps at tile 0's
  ``chan_in[5]``. Sign-off does not check a block's input pins, and the
  tile's Liberty view takes such an edge by extrapolation. The repair that
  would buffer these nets is in the ECO stage, with the limit set on the
  design, and needs the ECO and its route again.
- The flat setup misses above (signoff/pending, flat_timing).
