Own checks seen to fail
=======================

Each check that the project writes was run once on a deliberately bad input,
made in the build folder and never committed, and failed as below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - bad input
     - what it printed
   * - checks/floorplan_tile.tcl
     - copy of the placed tile with ``psum_out[37]`` moved up one M4 track
       (48 nm)
     - ``FAIL psum bit 37: in at y 13.260, out at y 13.308``, exit 1
   * - checks/floorplan_cluster.tcl
     - copy of the placed cluster with tile 3 set to MX and unfixed, and a
       BUFx2 inserted between tile 2's ``psum_out[0]`` and tile 3's
       ``psum_in[0]``
     - 11 findings, exit 1
   * - xstate-rtl
     - copy of the RTL with ``accept_open`` left out of the run controller's
       reset
     - ``XSTATE FAIL at 121.796 ns: act_ready is x`` (and ``wt_ready``),
       2648 unknown, exit 1
   * - clamp-sim
     - netlist copy with the enable of
       ``g_tile[3].u_clamp_test.g_bit[2].u_and`` tied high
     - ``CLAMP SIM FAIL at 118.615 ns: clamp output
       g_tile[3].u_clamp_test.g_bit[2].u_and is x``, 5125 errors, exit 1
   * - clamp-sim
     - netlist copy with the enable of ``u_clamp_psum.g_bit[100].u_and`` tied
       high
     - ``clamp output u_clamp_psum.g_bit[100].u_and is x``, 6029 errors,
       exit 1
   * - clamp-sim
     - copy of the top's final netlist with the enable of
       ``u_clamp_psum.g_bit[48].u_and`` tied high, the cluster mutant that
       the bench cannot catch (number 13 of sign-off's draw)
     - ``CLAMP SIM FAIL at 118.615 ns: clamp output
       u_clamp_psum.g_bit[48].u_and is x``, 6029 errors, exit 1

   * - scan-shift
     - copy of the placed tile netlist with the ``SI`` pin of
       ``wt_data_q[21]`` tied to 0
     - tile: ``chan_out is 26, expected 04 ... chains out of step: 61``, 1234
       errors; daisy: ``FAIL`` = 11111111 in both phases; exit 1
   * - scan-shift, daisy
     - the synthesized top of commit 4be176d, whose daisy window restarted
       only at a ``tclk`` edge with ``test_se`` low, with the placed tile,
       under the check's session of 16 documented patterns
     - ``pattern 0, window of tile 0 is 0 before shift edge 1, expected 1``,
       ``good patterns, 238 steps in every tile, FAIL register 10000000
       (expected 00000000)``, ``FAIL, 4504 errors: 4123 windows, 307
       relayed bits, 72 loaded tiles``, exit 1
   * - flat-timing
     - the tile's SS SPEF missing; a cell renamed to ``SDFHx1_ASAP7_75t_Q``;
       lane 3's nets removed from the tile's SPEF
     - ``cannot read build/tile/7_final_SS.spef``; ``8 leaf instances are not
       linked to a Liberty cell``; ``parasitics missing on 19480 loaded
       nets``; exit 1 each
   * - slvt-share
     - copy of the placed tile with 7,604 XNOR2, XOR2 and INVx1 cells swapped
       to SLVT
     - tile 36.79%, cluster 33.58%, exit 1

   * - floorplan_cluster.tcl, chains
     - copy of the placed top with two flops of chain 1 bypassed
     - ``FAIL chains hold 773 to 776 flops, more than one apart``, ``FAIL 2
       of 6205 scan flops are on no chain``, exit 1
   * - scan-shift-top
     - the placed top of commit 81f3ac3, whose partial-sum clamp enable
       loaded shifted data; then a chain report with one length changed
       from 775 to 776
     - ``FAIL, 794 errors: 0 bits wrong at chan_out, 794 edges that moved a
       held net``; ``FAIL, 1208 errors: 414 bits wrong at chan_out``; exit 1

   * - checks/ir_drop.py
     - copy of the tile's VDD_C voltage file with one pin at 0.680 V
     - ``VDD_C: tile 20.00 mV ... 3.57% at 1.25 times (FAIL, limit 3.0%)``,
       ``IR DROP FAIL``, exit 1

A missing netlist, an Icarus older than 13 and a time-out also fail the
four-state checks with exit 1.

The testbench checks every write of ``TEST`` in test mode against the rule of
the interface specification (Test). It was built twice with ``apb_transfer``
edited, and the edit was then removed. With ``tclk`` restarted as soon as such
a write completed, the star and daisy runs failed with ``BENCH FAIL at
618.000 ns (clk edge 680): tclk rose 3.000 ns after a write of TEST in test
mode, less than one period``. With ``test_se`` dropped 1 ns before the
completing ``pclk`` edge, the trst run failed with ``BENCH FAIL at 974.990 ns
(clk edge 1073): TEST was written in test mode with test_se low``, ahead of
the test clock controller's own assertion on the launch gap.

The testbench also checks that ``tclk`` stays stopped in test mode while
``test_se`` is low, which the capture mode's bound on paths from ``tclk``
registers into the tiles rests on. A copy of the bench with ``tclk``
restarted right after ``test_se`` falls in ``drop_scan_enable`` failed the
star run with ``BENCH FAIL at 1316.514 ns (clk edge 1448): tclk rose in test
mode with test_se low`` (``signoff run --only bench`` of that copy, star run
only).

On the placed top of commit 792e8d6, with the clamp enable held during
shift and the tile's final netlist, ``make scan-shift-top`` passes: eight
chains of 775 and 776 flops, 1,578 shift edges, every chain's bits at
``chan_out`` with the right delay and inversion, and 344 held nets (the
clamp enables and tile resets) and ``pwr_req`` steady at every edge.

On the placed top of commit 792e8d6 with the tile's final netlist (commit
d458ab5), the clamp simulation passes (336 clamp outputs at 6,639 clk edges,
with all 336 clamps seen unknown at their input on 6,033 edges, 128 results
over two power-ups with 19,080 tile registers set unknown at each), the
four-state reset check passes (1,599 clk edges and 7 reads, no unknown), and
the SLVT share is 13.82% in the tile, 0.05% in the top's own cells and
12.78% over the cluster (limit 32%). The top's final netlist does not exist
yet, so these stand on its placed netlist.

Flat timing has not run on final netlists. As an early look, it ran on the
tile's final netlist and SPEF with the top at its clock-tree stage (commit
792e8d6, placement-estimated parasitics, propagated clocks), one sta session
a mode and corner:

=============  ===================  =======================
 mode           setup WNS SS (ps)    hold WNS SS / FF (ps)
=============  ===================  =======================
 func           +4.3                 -18.4 / -9.6
 capture        -101.2               +16.5 / -3.3
 shift_star     +5.3                 -15.3 / -7.9
 shift_daisy    +4.9                 -15.3 / -7.9
 tiles_off      +4.3                 -18.4 / not read
=============  ===================  =======================

Every hold miss of the func report lies at the top's input registers, which
the route stage's repair treats later; no path inside a tile or between two
tiles misses. The capture misses were ``wt_ready`` and ``act_ready``: the
capture-mode bounds of one period on ports without a budget counted the
launching register's clock latency (about 550 ps) against the bound, and now
carry ``-ignore_clock_latency`` (constraints/cluster_capture.sdc; the early
sign-off run on the placed top passes sdc, constrained and exceptions with
it).


Final netlists
--------------

On the final netlists of commit 127c2af (the top after its ECO stage) and
the tile's final netlist of commit 2bd6f8e:

- ``make xstate-netlist``: pass, 1,599 clk edges and 7 reads, no unknown.
- ``make clamp-sim``: pass, 336 clamp outputs checked at 6,639 clk edges,
  every clamp seen unknown at its input on 6,033 edges, 128 results over two
  power-ups with 19,080 tile registers set unknown at each.
- ``make scan-shift``: pass. Tile alone, 64 chains of 33 to 34 flops, 1,190
  compares, a flipped bit in chain 25 seen at the right step. Daisy, 8
  tiles, 448 relay checks, a flip in tile 5 chain 25 setting exactly FAIL
  bit 5. Top, 8 chains of 775 to 776 flops, 802 or 803 bits checked at
  ``chan_out`` for each, 344 held nets and ``pwr_req`` steady at all 1,578
  shift edges.
- ``make slvt-share``: pass, 13.82% in the tile, 0.12% in the top's own
  24,538 cells, 12.40% over the cluster's 236,578 (limit 32%).
- ``make ir-drop``: fail. At 1.25 times the workload power, over both
  levels: VDD_C 3.15%, VDD_AO 3.59%, VSS 5.89% (limit 3%), from the top's
  sign-off drops of 15.1, 20.1 and 30.0 mV (runs/cluster-signoff-1.rst).
  Maps of the top's VDD_AO and VSS are in images/ir_cluster_VDD_AO_1.png and
  images/ir_cluster_VSS_1.png. The sign-off run reports VDD_C voltages at the
  top only at the eight tile instances, so the script's map of the top's
  VDD_C holds eight points and is not committed; the tile's own VDD_C map
  stands in images/ir_tile_VDD_C.png.
- ``make flat-timing``: fail, one sta session a mode and corner:

=============  ===================  =======================
 mode           setup WNS SS (ps)    hold WNS SS / FF (ps)
=============  ===================  =======================
 func           -42.2                -16.8 / -13.4
 capture        -61.9                +16.0 / +1.0
 shift_star     -47.6                -14.2 / -10.7
 shift_daisy    -47.6                -14.2 / -10.7
 tiles_off      -42.2                -16.8 / -13.4
=============  ===================  =======================

The capture and shift setup misses at the top are the TEST.TOP_CHAINS paths
that sign-off also reports; flat timing adds paths into the tiles that the
tile's Liberty view does not show: ``g_tile[1].u_tile/wt_data_q[20]``
(-42.2 ps in func, from the spine's last drop) and the test registers behind
``chan_out`` in tiles 1 and 7 (-8.1 and -61.9 ps). The tile clock pins are
36.4 ps apart at SS after extraction, so tiles that the tree reaches early
lose setup on paths from the top. Hold misses at FF lie at the top's input
registers (``u_input.beat_data`` and ``vector_data``, from ports with a
minimum input delay of 0) and at spine scan inputs in shift.

Final netlists of the signed-off databases
------------------------------------------

On the final netlists of commit e826337 (the top after its ECO and final
stage, runs/cluster-signoff-2.rst) and the tile's final netlist:

- ``make xstate-netlist``: pass, 1,599 clk edges and 7 reads, no unknown.
- ``make clamp-sim``: pass, 336 clamp outputs at 6,639 clk edges, every
  clamp seen unknown at its input on 6,033 edges, 128 results over two
  power-ups with 19,080 tile registers set unknown at each.
- ``make scan-shift``: pass, tile alone, daisy through 8 tiles (a flip in
  tile 5 chain 25 sets exactly FAIL bit 5), and the top's 8 chains of 775 to
  776 flops.
- ``make slvt-share``: pass, 13.82% in the tile, 0.39% in the top's own
  25,837 cells, 12.36% over the cluster's 237,877 (limit 32%).
- ``make ir-drop``: pass, VDD_C 1.79%, VDD_AO 1.95%, VSS 2.11% at 1.25
  times the workload power over both levels (limit 3%), from the sign-off
  drops of the top (run cluster-signoff-5: 7.47, 10.94 and 8.82 mV) and of
  the tile. The top's VDD_C map comes from the project's own grid analysis
  and matches the sign-off's tile voltages to 0.000 mV; the other maps come
  from the sign-off runs (images/ir_cluster_*_2.png, images/ir_tile_*_2.png).
- ``make flat-timing``: fail on setup at SS (func and capture -53.8 ps,
  shift_star -4.7 ps); every hold check passes. The paths and their causes
  are in runs/cluster-signoff-2.rst.

The flat run now takes the port reference, the register that
``at_mean_arrival`` names, over the registers outside the tiles, as the
top's sign-off does with the tiles as blocks. With the reference over every
register of the flat netlist, the same netlists read hold -14.6 ps at SS
and -9.3 ps at FF at the top's input registers, and the check failed there;
with the top's reference it reads +10.2 and +7.6 ps, the sign-off's own
figures.
