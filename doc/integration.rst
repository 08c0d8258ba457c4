Integration notes
=================

``ct_cluster`` is delivered to chip integration as a hard block that holds
its eight ``ct_tile`` blocks, and is placed sixteen times on the chip. The
tiles run on the switched rail VDD_C and the top on the always-on rail
VDD_AO. The behaviour at the ports is defined in the interface
specification, and the floorplan, power grid and clocking in the
specification.

Both blocks in this hand-off passed their whole sign-off runs. The views
are those of release 1.2 (commit 3e8130c), written by ``make handoff`` from
the final databases of its clean run, make-signoff-8, in which every own
check passed too. Figures are
cited by the short names of these run records:

.. list-table::
   :header-rows: 1
   :widths: 18 52 12 18

   * - short name
     - run record
     - commit
     - verdict
   * - tile pass 2
     - Tile: second pass, with the new phase shifter and repair margins
     - d458ab5
     - SIGNOFF PASS
   * - top sign-off 2
     - Cluster: the rebuilt top through its ECO to sign-off
     - e826337
     - SIGNOFF PASS
   * - top sign-off 1
     - Cluster: first whole sign-off run of the top (the first build)
     - 127c2af
     - SIGNOFF FAIL, 10 checks
   * - clock trace
     - Cluster: clock arrival at the tile pins, and flat against Liberty
       timing
     - 127c2af
     - boundary check fails
   * - own checks
     - Own checks seen to fail, section Final netlists of the signed-off
       databases
     - e826337
     - flat timing fails
   * - release 1.0
     - Make signoff at commit 4b36887 (the clean run whose databases are
       handed off)
     - 4b36887
     - SIGNOFF PASS at both levels, flat timing fails in capture (earlier
       hand-off)
   * - release 1.1
     - Make signoff at commit eacc62e (the clean run of the earlier
       hand-off, views written by ``make handoff`` at b542950)
     - eacc62e
     - SIGNOFF PASS at both levels, own checks pass
   * - make-signoff-8
     - Make signoff at commit 3e8130c, release 1.2 (the clean run whose
       databases are handed off, views written by ``make handoff`` in the
       same clone)
     - 3e8130c
     - SIGNOFF PASS at both levels, own checks pass
   * - signoff 28cc1ff
     - Cluster: the top's ECO against flat timing, attempt 7 (``make
       signoff`` of 28cc1ff on the databases of make-signoff-3 after the
       marker stage, sign-off and own checks only)
     - 28cc1ff
     - SIGNOFF PASS at both levels, own checks pass

Placement
---------

The block is 637.632 um by 119.61 um, with its origin at the south-west
corner, and is delivered in R0. The eight tiles stand in one west-to-east
row on the south edge, and a strip along the north edge carries the top's
distribution. Operands enter on the west edge, results leave on the east
edge, and every other signal is on the north edge.

The top routes signals on M2 to M7, and its cells and row rails use M1 and
M2. M8 and M9 carry only the meshes of the three rails, whose M9 straps are
the supply pins. The abstract marks every layer from M1 to M9 as obstructed
over the whole outline, so the chip routes no signal across the block and
reaches each pin from beyond its edge.

The chip's bump array of 50 um pitch runs across the block. The block is
placed so that an array site lies 18.816 um east and 9.805 um north of its
origin. The array is then centred on the outline, and 13 columns by 3 rows
of sites fall inside it, each with its 16 um pad wholly inside. Site
``(c, r)`` lies at x = 18.816 + 50c um and y = 9.805 + 50r um, and takes
its rail from this table:

=========  ==========  ==============================  =================
 row r      y (um)      rail at even c, odd c            lies over
=========  ==========  ==============================  =================
 2          109.805     VDD_AO, VSS                      strip, end regions
 1          59.805      VSS, VDD_C                       tiles
 0          9.805       VDD_C, VSS                       tiles
=========  ==========  ==============================  =================

That gives 13 sites of VDD_C, 7 of VDD_AO and 19 of VSS. Each bump lands
on the two M9 straps of its rail that lie under its pad.

Block origins must therefore differ by multiples of 50 um, at least 650 um
in x and 150 um in y, which leaves 12.4 um and 30.4 um between outlines.
Because the array is centred on the outline, a copy mirrored about either
axis (MY or MX) lands on the same sites. Under MY every site keeps its
rail, since the pattern is symmetric about the middle column, and the
operand and result edges swap. Under MX the VDD_AO row lies at the south
and the north pins face south.

Ports
-----

Port budgets count from the mean clock arrival at the top's registers, not
from the ``clk`` pin. Sign-off holds every register at a port within
45.45 ps (5% of the ``clk`` period) of that mean. The budgets assume a
``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each output, with a
minimum delay of 0 each way. ``DEPTH`` is 6 in this release, so
``act_data`` is 384 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 15 37 12 10 26

   * - group
     - ports
     - edge, layer
     - clock
     - budget
   * - operands
     - ``act_valid``, ``act_ready``, ``act_data[383:0]``, ``act_wset``,
       ``wt_valid``, ``wt_ready``, ``wt_data[63:0]``, ``wt_addr[6:0]``
     - west, M4
     - clk
     - input 364 ps, output 410 ps
   * - results
     - ``res_valid``, ``res_ready``, ``res_data[255:0]``
     - east, M4
     - clk
     - input 364 ps, output 410 ps
   * - tester channels
     - ``chan_in[7:0]``, ``chan_out[7:0]``
     - north, M5
     - tclk
     - 2 ns each way in shift
   * - test controls
     - ``test_mode``, ``test_daisy``, ``test_se``
     - north, M5
     - 
     - static, except ``test_se`` (3.6 ns in capture, 4 ns in shift)
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - north, M5
     - pclk
     - 5 ns each way
   * - power
     - ``pwr_req`` (out), ``pwr_good`` (in)
     - north, M5
     - pclk, async
     - ``pwr_req`` within one ``pclk`` period, ``pwr_good`` synchronized
   * - clocks, resets
     - ``clk``, ``tclk``, ``pclk``, ``rst_n``, ``trst_n``, ``presetn``
     - north, M5
     - 
     - resets asynchronous, bounded by 909 ps
   * - supplies
     - ``VDD_C``, ``VDD_AO``, ``VSS``
     - M9 straps
     - 
     - 

A port without a budget in a mode (operands in shift, channels outside
shift) is bounded by one period of the clock that runs its registers in
that mode. Outside shift the tester
channels and ``test_daisy`` must be held and ``tclk`` stopped, because the
sign-off treats the channel fabric's registers as static while ``clk`` runs
the core.

Supplies
--------

VDD_C feeds only the tiles and is switched by the package regulator in
answer to ``pwr_req``. VDD_AO feeds the top and stays on. VSS is shared and
joined in metal. Both supplies are at the same voltage at every corner
(0.63 V at SS), and the block holds no level shifter. The currents below
follow from the sustained workload's power at TT (0.70 V) in top sign-off 2
(e826337), 88.5 mW in the tiles and 26.8 mW in the top.

========  ==========  ============  =======  ==========  ================
 rail      workload    1.25 times    bumps    per bump    per bump, 1.25
========  ==========  ============  =======  ==========  ================
 VDD_C     126 mA      158 mA        13       9.7 mA      12.2 mA
 VDD_AO    38 mA       47 mA         7        5.4 mA      6.7 mA
 VSS       164 mA      205 mA        19       8.6 mA      10.8 mA
========  ==========  ============  =======  ==========  ================

The block's static-drop budget starts at the bumps, so the drop from the
regulator to the bumps is the chip's own. It is 2.4% at the workload's power
(3% at 1.25 times), shared as 0.8% inside the tile and 1.6% in the top. The
tile measures 3.01 mV, 0.43% (tile pass 2, d458ab5). With the plan of 39
sites above, the top measures 7.47 mV (1.07%) on VDD_C, 10.93 mV (1.56%) on
VDD_AO and 8.82 mV (1.26%) on VSS (top sign-off 2, e826337), and both
levels together reach 1.79%, 1.95% and 2.11% at 1.25 times the workload's
power (own checks, e826337). The earlier plan of 24 sites had measured
2.16%, 2.87% and 4.28% in the top (top sign-off 1).

Power control
-------------

The power controller runs on ``pclk`` and follows ``CONTROL.POWER_ON``. The
handshake with the regulator has four phases. ``pwr_good`` follows
``pwr_req`` up and down, with any delay, and enters a two-stage
synchronizer. VDD_C may be off only while ``pwr_req`` is low. A fall of
``pwr_good`` while the state is ON is a supply fault, to which the
controller does not react, and the results are then undefined.

Power-up, from OFF with ``POWER_ON`` written to 1:

#. If the synchronized ``pwr_good`` is still high, the controller waits in
   OFF until it falls. ``POWER_ON`` written 0 during this wait cancels the
   power-up.
#. ``pwr_req`` rises (UP_WAIT). The regulator switches VDD_C on and raises
   ``pwr_good``.
#. On the synchronized ``pwr_good`` (UP_RUN), the ``clk`` domain holds the
   tile reset for 16 ``clk`` cycles with the clock running, releases it,
   opens the clamps and opens acceptance.
#. ``STATUS.STATE`` reads ON (3). The weights are unknown after every
   power-up, and every weight in use must be written before its first
   vector.

Power-down, from ON with ``POWER_ON`` written to 0:

#. Acceptance closes at once (DOWN_DRAIN). Every vector already accepted is
   delivered, so ``res_ready`` must take the remaining results. The clamps
   then close and the tile reset is asserted.
#. ``pwr_req`` falls (DOWN_WAIT). The regulator switches VDD_C off and
   lowers ``pwr_good``.
#. On the synchronized fall of ``pwr_good`` the state is OFF (0).

``clk`` must run through UP_RUN and DOWN_DRAIN, and ``pclk`` at all times. A
write of ``POWER_ON`` during a sequence takes effect once the sequence has
completed. ``act_ready`` and ``wt_ready`` are low in OFF, UP_WAIT and
DOWN_WAIT. Acceptance opens in UP_RUN, shortly before ``STATE`` reads ON,
and closes within three ``clk`` cycles after ``STATE`` reads DOWN_DRAIN.
APB answers in every state. In test mode the controller takes no step, so a
power-down written then begins when test mode ends.

Clocks
------

=======  ==========  ====================================================
 clock    period      drives
=======  ==========  ====================================================
 clk      909 ps      datapath, functional and capture
 tclk     4 ns        scan shift, channel fabric, compare ring
 pclk     10 ns       APB registers, power controller
=======  ==========  ====================================================

``clk`` and ``tclk`` never drive the core together, and ``pclk`` is
asynchronous to both. Uncertainty is 27 ps for setup and 8 ps for hold on
every clock.

The chip's registers that meet the operand and result ports should see
their clock at the top's mean arrival, so that the budgets hold as written.
The block's Liberty view carries the insertion delay in its arcs. The
figures below are from the final database of release 1.2 with its
extraction. The final stage's summary gives the ranges, and the sign-off
run gives the mean over the top's registers:

=====================================  ================  ================
 clk insertion delay (ps)               SS                FF
=====================================  ================  ================
 pin to the top's registers, mean       589.5             357.8
 pin to the top's registers, range      575.3 to 674.9    347.5 to 404.7
 pin to the tile clock pins             389.5 to 404.1    237.7 to 250.2
 spread over the eight tile pins        14.6              12.5
 tile pin to the tile's registers       227.2             133.8
 top's registers against the tiles'     -8.5              -5.6
=====================================  ================  ================

Every register on a ``clk`` port path lies within 38.2 ps of the mean at SS
(window 45.45 ps, 5% of the period). The sign-off run gives the mean
insertion of ``tclk`` as 557.6 ps at SS and 337.5 ps at FF in func, and of
``pclk`` as 62.2 ps and 36.8 ps.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own clock domain. At power-on, ``rst_n``,
``trst_n`` and ``presetn`` are asserted together as a cold reset and held
until each of ``clk``, ``tclk`` and ``pclk`` has had two rising edges. Every
output is undefined until then, and the power controller returns to OFF
with ``pwr_req`` low and ``POWER_ON`` at 0. A cold reset is any time at which
``rst_n`` and ``presetn`` are both low, in whichever order they assert and
release, and only a cold reset clears ``CONTROL``. After the cold reset the
resets need no order, and each may be asserted alone:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset alone
     - effect
   * - ``rst_n``
     - The pipeline, result queue and stall logic are cleared, the clamps
       close and the tiles are reset. Vectors in flight and weight beats
       still on their way to a tile are lost, and written weights are kept. The power state and ``pwr_req`` are not touched.
       If the state is ON, ``act_ready`` rises 18 to 32 ``clk`` cycles
       after the release. In test mode the tiles keep running and their
       test state is kept until test mode ends, and undefined afterwards.
   * - ``presetn``
     - The APB interface and ``TEST`` are reset, and ``apb_pready`` is low
       while it is asserted. Traffic, the power state and ``CONTROL`` are
       not touched. It must not be asserted in test mode.
   * - ``trst_n``
     - The fabric's star channel and window registers, the compare ring
       collector, ``chan_out`` and ``FAIL`` are reset, through a ``tclk``
       synchronizer as a synchronous reset at the edges that Test access
       gives. Functional traffic is not touched.

A reset asserted in the middle of a transfer cancels it, since ready is
already low at that edge.

Test access
-----------

Test mode is entered with ``test_mode`` high, after the tiles have been
powered up through APB (state ON), with no traffic and while
``STATUS.RUNNING`` reads 1, so not during the tile reset that follows
``rst_n``. Between two test sessions ``clk`` runs for at least eight cycles
outside test mode, which the ``rst_n`` after each session gives. The power state is
then held. The tiles stay powered and out of reset, ``pwr_req`` stays high,
``STATE`` stays ON, and the clamps on the tiles' test outputs are open.
``POWER_ON`` must not be written within two ``pclk`` cycles after
``test_mode`` rises.

A shift leaves every scanned register of each tile whose window is open
unknown, its weights included, and with ``TOP_CHAINS`` every scanned
register of the top. After test mode, assert ``rst_n`` and write every
weight in use before the first vector.

The core clock is ``tclk`` while ``test_se`` is high. When ``test_se``
falls, ``tclk`` must be low and stopped and ``clk`` must run. A two-stage
synchronizer on ``clk`` sees the fall, and the test clock controller
releases exactly two ``clk`` pulses (launch and capture) at the fourth and
fifth ``clk`` edges after the synchronizer's output falls. ``test_se``
therefore has at least five ``clk`` periods (4.5 ns) to settle, and the
constraints bound it by 3.6 ns. The channel and window paths from the
fabric's ``tclk`` registers into the tiles get the same bound in capture
mode, because ``tclk`` stays stopped from before the fall until ``test_se``
rises again. It is raised again only after the capture pulse. ``rst_n`` in
test mode does not touch the capture pulses.

Each tile holds a decompressor feeding 64 internal chains through a phase
shifter, a per-chain mask, an XOR compactor to four bits and a comparator
that sets a sticky fail. A tile steps only while ``test_se`` and its own
shift window are high. The fabric serves the tiles in pattern groups:

Star (``test_daisy`` = 0)
   ``chan_in`` is registered once and broadcast to the tiles selected by
   ``TEST.GROUP`` (reset 0xFF, every tile), whose window is the registered
   ``test_se``. Tiles outside ``GROUP`` see 0 on their channels and a closed
   window. ``chan_out`` shows tile ``TEST.OBSERVE``. At the first shift edge
   of a pattern the tiles step with the channels registered at the last
   shift edge before it.

Daisy (``test_daisy`` = 1)
   ``chan_in`` goes to tile 0 without a register and is relayed from tile to
   tile through one register in each, with a window that rides the relay.
   The window of tile 0 is open at the first ``TEST.SHIFT_LEN`` shift edges
   of each pattern, and the capture pulses restart it. ``SHIFT_LEN`` is set
   to the longest chain before the first shift edge of a pattern, and each
   pattern carries seven cycles of padding after its data with ``test_se``
   high throughout. Every tile loads the same pattern and checks the same
   expected bits, and ``chan_out`` relays the stream, so the results are
   read from ``FAIL``.

Top chains (``TEST.TOP_CHAINS`` = 1)
   The top's datapath registers shift in eight chains from ``chan_in[c]``
   to ``chan_out[c]``, and the tiles' windows are closed. The chains hold
   775 or 776 flip-flops (own checks, e826337). The scan flip-flops have
   only an inverting output, so a chain of odd length inverts its data.

Mask load (``TEST.MASK_LOAD`` = 1)
   Each step shifts ``chan_in[3:0]`` into the 64-bit mask, and nothing else
   steps. A set bit masks its chain.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - channels
     - star
     - daisy
     - top chains
   * - ``chan_in[3:0]``
     - decompressor inputs, or mask bits under ``MASK_LOAD``
     - as in star, relayed
     - scan inputs of chains 0 to 3
   * - ``chan_in[7:4]``
     - expected compacted bits ``C[3:0]``
     - as in star, relayed
     - scan inputs of chains 4 to 7
   * - ``chan_out[3:0]``
     - ``C`` of the observed tile
     - ``chan_in[3:0]`` after tile 7
     - scan outputs of chains 0 to 3
   * - ``chan_out[7:4]``
     - ``C`` xor expected of the observed tile (1 marks a miscompare)
     - ``chan_in[7:4]`` after tile 7
     - scan outputs of chains 4 to 7

The expected bits of a shift cycle are compared with the compacted outputs
of the chains before that cycle's shift edge, so the response to one
pattern is checked while the next is loaded. A value on ``chan_in`` taken
at ``tclk`` edge ``n`` is compared in the tiles at edge ``n + 1``, and in
star its result is on ``chan_out`` after edge ``n + 2``. In daisy, tile
``t`` compares at edge ``n + t``, and ``chan_out`` shows the stream after
edge ``n + 8``. In the tile of this hand-off the chains hold 33 or 34
flip-flops, so ``SHIFT_LEN`` is 34, and 31 of the 64 chains invert their
data (tile pass 2, d458ab5).

In test mode the compare ring runs on the core clock, one load cycle and
then eight shift cycles, and sets ``FAIL[t]`` for every tile whose sticky
fail is set. ``FAIL`` is read over APB and cleared by ``trst_n``. A tile's
own sticky fail is cleared only by the tile reset. The fabric takes
``trst_n`` at ``tclk`` edges, which run only in shift: the first shift edge
after ``trst_n`` asserts still uses the fabric's earlier values, and the
star channels of the first two shift edges after it rises are ignored, the
first shift after a cold reset included. ``FAIL`` clears at the next core
clock edge and reads 0 two ``pclk`` edges later.

``TEST`` may be written at any time outside test mode. In test mode it is
written only while ``test_se`` is high and ``tclk`` is stopped, and
``tclk`` stays stopped for at least one ``tclk`` period (4 ns) after the
``pclk`` edge that completes the write. ``TOP_CHAINS`` qualifies the scan
enable along the whole row, and the constraints bound its paths by that
period. A write in test mode with ``test_se`` low, or with ``tclk`` running
or starting within 4 ns, leaves the fabric undefined.

Hand-off views
--------------

``make handoff`` gathers the views of both levels from their final
databases into build/handoff/tile and build/handoff/cluster. The views of
this hand-off were written from make-signoff-8's final databases, at
commit 3e8130c. Corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Each
Liberty view is written in a session that holds its own corner only,
because with several corners loaded every model takes the slow corner's
clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 12 25 25 38

   * - view
     - tile
     - cluster
     - corner, mode and source
   * - GDS
     - ``ct_tile.gds``
     - ``ct_cluster.gds``
     - the cluster's holds the tile's
   * - netlist
     - ``ct_tile.v``
     - ``ct_cluster.v``
     - the cluster's instantiates ``ct_tile`` eight times
   * - LEF
     - ``ct_tile.lef``
     - ``ct_cluster.lef``
     - abstract, occupied layers obstructed over the outline
   * - Liberty
     - ``ct_tile_SS.lib``, ``_TT``, ``_FF``
     - ``ct_cluster_SS.lib``, ``_TT``, ``_FF``
     - tile from ``tile_views.sdc``, which leaves ``test_mode`` and
       ``test_se`` free and sets no derate or driving cell. Cluster from
       ``cluster_views.sdc`` and ``cluster_func.sdc`` (func only), with
       the tile's view of the same corner. Both with propagated clocks and
       the extraction.
   * - SPEF
     - ``ct_tile_SS.spef``, ``_TT``, ``_FF``
     - ``ct_cluster_SS.spef``, ``_TT``, ``_FF``
     - one extraction under three names, since the kit has one set of
       extraction rules
   * - SDC
     - ``tile_func``, ``tile_capture``, ``tile_shift_star``,
       ``tile_shift_daisy``, and ``tile_flow``, ``tile_views``
     - ``cluster_clocks`` with each of ``cluster_func``,
       ``cluster_capture``, ``cluster_shift_star``, ``cluster_shift_daisy``,
       ``cluster_tiles_off``, and ``cluster_flow``
     - one file per mode. The flow files time a superset of the modes.
   * - UPF
     - ``ct_tile.upf``
     - ``ct_cluster.upf``
     - PD_C for the tiles, PD_AO for the top, isolation by ``ct_clamp``

``cluster_views.sdc`` is written by ``make handoff`` from
``cluster_clocks.sdc`` without its driving cell, because
``write_timing_model`` adds the driving cell's delay to every arc, the
clock port's included. On make-signoff-5's final databases the view
written with the driving cell had every clock-to-output arc 23.8 ps longer
at SS (10.0 ps at FF), hold values 5 to 18 ps larger and setup values 2 to
16 ps smaller than the view written without it, so a chip would have read
hold from the cluster's outputs about 24 ps better than it is.

The mode files set their budgets through ``at_mean_arrival``, which the
sign-off installation provides. It references each budget to the register
whose clock arrival is nearest the mean, by ``-reference_pin``, and a chip
flow without it must set that reference itself. The cluster's view covers
the functional mode only, so the test modes are timed from the netlist with
the mode files.

Tile view against flat timing
-----------------------------

The top of make-signoff-8 was timed with every tile flat (netlist and
SPEF) and through ``ct_tile_SS.lib`` and ``ct_tile_FF.lib``, in func and
capture, setup at SS and hold at FF, and the slack compared at every tile
port (checks/flat_timing/boundary.tcl, which is not part of ``make
signoff`` and was run after it in the same clone). A difference over 5 ps
fails, and the check fails on 89 of the worst endpoints. Only the 256
partial sums out of tile 7 agree at setup, within 3.0 ps. The worst pins of
each class, in ps:

==============================================  ===============  ========  =========  ============  =========
 path, at the pin                                check            flat      Liberty    difference    edge
==============================================  ===============  ========  =========  ============  =========
 fabric (tclk) to tile 0 ``chan_in[7]``          func, SS         +44.0     +267.0     -223.0        22
 spine to tile 1 ``wt_data[7]``                  func, SS         +99.1     +189.0     -89.9         393
 spine to tile 6 ``wt_we``                       func, SS         +89.5     +135.5     -46.0         140
 tile 1 to tile 2 ``psum_in[179]``               func, SS         +376.4    +407.2     -30.8         28
 tile 7 ``rst_n``                                func, SS         +278.6    +295.6     -17.1         17
 tile 7 ``psum_out[158]`` to output queue        func, SS         +548.7    +551.6     -3.0          9
 operand port ``act_valid``                      func, SS         +39.8     +23.2      +16.6
 tile 3 to tile 4 ``psum_in[127]``               func, FF hold    +58.4     +74.6      -16.2         9
 tile 7 ``psum_out[206]`` to output queue        func, FF hold    +15.5     +23.7      -8.2          5
 APB to tile 7 ``test_mask_load``                capture, SS      +132.5    +338.1     -205.7        14
 spine to tile 7 ``wt_we``                       capture, SS      +213.1    +186.4     +26.7         131
 tile 7 ``chan_out[7]`` to the fabric            capture, SS      +275.0    +49.6      +225.4        15
==============================================  ===============  ========  =========  ============  =========

The causes, traced on the first build (clock trace, 127c2af), still hold:

#. ``tile_views.sdc`` has no derates, and the top's cell derate does not
   reach a block's setup and hold values. Every input check through the
   view lacks the 5% on the tile's clock insertion and input path, about
   30 ps at SS and 10 to 16 ps at FF between tiles. The clock-to-output arcs
   are derated by the top, so tile 7's outputs agree within 3 ps at setup.
#. The view's setup and hold values are scalars taken with an ideal edge at
   the pin, while the top drives some tile inputs with slow edges (the last
   column). Sign-off does not judge a block's input edges.
#. A bound with ``-ignore_clock_latency`` into a tile (the crossings between
   ``clk``, ``tclk`` and ``pclk``) loses the tile's clock insertion in the
   flat view only, so through the view the top gains about 200 to 230 ps.
   The flat figure holds: tile 0's ``chan_in[7]`` keeps 44.0 ps of its
   909 ps bound in func, where the view reads 267.0 ps.
#. Each view has one clock-to-output table, the late one, which also serves
   early paths, so hold out of tile 7 and between tiles reads 8 to 16 ps
   better through the view at FF.
#. With the tiles flat, ``at_mean_arrival`` takes its reference register
   from the tiles too (573.0 ps at SS against 589.2 ps over the top's own),
   and every port path moves by about that difference (16.6 ps at the
   operand ports here). The flat timing check therefore takes the reference
   over the top's registers, as sign-off does, and then reads sign-off's
   port slacks. boundary.tcl takes it over every register, so its operand
   port rows show the difference.
#. In capture the view covers ``test_mode`` free, while the flat session
   holds it at 1, so ``wt_we`` reads up to 27 ps worse through the view.
   This errs on the safe side, as do the tiles' channel outputs in capture,
   up to 225 ps worse through the view, whose cause was not traced.

The view is therefore optimistic at tile inputs, by up to 90 ps at SS where
the top drives a slow edge, by about 31 ps between tiles for want of the
derate, and at hold by 8 to 16 ps at FF. Paths across the tile boundary are
judged flat by the project's check, and the crossings into the tiles must
meet their bounds there. The cluster's ports meet the top's own registers,
so these differences stay inside the block. The views of this hand-off are
still written without derates. The cluster's own view has not been compared
with flat timing, nor has the TT corner or the shift modes of the tile's
view.

A top that closes against the view must allow for causes 1 to 3 itself.
The top's ECO does so for the tiles' test and control pins. In its first
round each such pin (``chan_in``, ``chan_win_in``, ``test_*``, ``rst_n``,
``advance``) whose edge is over 60 ps at SS gets a BUFx6f of its own
beside it. Each of the 104 pins ``chan_in``, ``chan_win_in`` and
``test_*`` other than ``test_se`` then gets a crossing bound of its own for
each edge: one ``clk`` period (909 ps), less the routed tile's depth behind
the pin at SS with the late derate and a 60 ps edge at the pin (the tile
stage ``make tile-pin-depth``, report ``8_pin_depth_SS.txt``), plus the
view's setup value at the pin, which the timer takes off again. A single
bound for every pin misjudges pins by up to 72 ps against flat timing
(runs/cluster-flat-1.rst). In the second round the nets that the first
round added or changed are timed from global routing, every other net from
extraction, and the third round times the functional mode alone with a
30 ps setup margin. The constraints bound the paths from the fabric's
``tclk`` registers into the tiles in capture by the 3.6 ns of the test
sequence. The figures of flat timing are in the README.
