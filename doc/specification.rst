Radome-CT compute-tile cluster
==============================

The cluster multiplies a stream of INT8 activation vectors by a stationary
INT8 weight matrix. Eight hardened tiles (``ct_tile``) sit in one west-to-east
row under an always-on top level (``ct_cluster``). Each tile holds eight lanes,
and each lane forms a dot product of depth ``DEPTH`` between the tile's slice
of the activation vector and one of two weight sets held in flip-flops, adds
it to the partial sum arriving from the west and passes the sum east. The sums
leaving tile 7 are the results, eight 32-bit values per cycle. The tiles run
on the switched supply VDD_C, and the top on VDD_AO. The process is ASAP7,
signed off at 1.1 GHz at SS (0.63 V, 100 C).

The ports, registers and their behaviour are specified in the interface
specification, and the tile's pins and pipeline in the tile specification. This document gives the plan: levels,
pipeline, clocking, floorplan, power and test, with the sizes and margins that
follow from them.

Levels
------

========  ============  ==================  ================  ============
 level     module        placed              planned cells     supply
========  ============  ==================  ================  ============
 tile      ct_tile       8 times, all R0     23,000            VDD_C, VSS
 cluster   ct_cluster    top                 12,000 own        VDD_AO, VSS
========  ============  ==================  ================  ============

``DEPTH`` is 6 in this release (``ct_pkg``). It may be set from 3 to 6, and was
chosen after the first synthesis so that the total comes nearest 196,000
placed cells. The activation port is ``64 * DEPTH`` bits wide. At ``DEPTH`` 6
the cluster performs 384 multiply-accumulates per cycle.

Pipeline
--------

A vector accepted at edge ``k`` is held in the input register, and slice
``t`` then travels ``2t + 1`` further stages along the skew spine, so it is on
tile ``t``'s pins after edge ``k + 1 + 2t``. Inside the tile the activation,
Booth and carry-save registers follow at ``+1``, ``+2`` and ``+3``, and the
partial sum leaves after ``+4``. Tile ``t + 1`` sees the same vector two edges
later, which is exactly the two edges that its partial sum needs from west
pins to east pins. Tile 7's sum is on its east pins after edge ``k + 19`` and
is written into the result queue at ``k + 20``.

Weight beats ride the spine with the slices. A beat for tile ``t`` is written
into its weight flip-flops at the edge at which the Booth digits of the
vector accepted with it are registered, so that vector is the first to use
it.

The stall is synchronous. The east end computes ``advance`` from the
registered queue occupancy, registers it, and sends a registered copy to each
tile's ``advance`` pin and to each pipeline region of the top. The loop from
the occupancy register to the queue write is four edges, so with ``advance``
high while the occupancy is at most one, at most three further results arrive
after the occupancy was seen at one. The queue has six entries, which leaves
two spare.

Clocks, resets and modes
------------------------

=======  ============  ===============================================
 clock    period        drives
=======  ============  ===============================================
 clk      909 ps        datapath, functional and capture
 tclk     4 ns          scan shift, channel fabric, compare ring
 pclk     10 ns         APB registers, power controller
=======  ============  ===============================================

clk and tclk are exclusive. The test clock controller in the top selects the
core clock that every tile and the top's datapath receive: clk outside test
mode, tclk in test mode while ``test_se`` is high, and two clk pulses after
``test_se`` falls. The launch pulse comes at the fourth clk edge after a
two-stage synchronizer has seen ``test_se`` low, so the scan enable has at
least five clk periods (4.5 ns) to settle. The constraints bound the scan
enable by 3.6 ns in capture mode, and an assertion in the controller checks
the gap in every bench run that captures. tclk is stopped low before
``test_se`` falls and stays stopped until it rises again, which the
testbench asserts, so data launched on tclk into the tiles' channel and
window pins gets the same 3.6 ns bound in capture mode in place of one clk
period. pclk is asynchronous to both.
Uncertainty is 27 ps for setup and 8 ps for hold on every clock.

Each clock domain has its own reset, asserted asynchronously and released
through a synchronizer. Every other register has a synchronous reset or none,
because no ASAP7 scan flip-flop has an asynchronous reset. Synchronizers are
not scanned and use flip-flops with an asynchronous reset. So do the eight
tile reset copies of the run controller, which clear with the ``clk`` reset
outside test mode, so that each tile is in reset from power-on rather than
from the first clock edge. The ready outputs are gated by the
asynchronously asserted output of a reset synchronizer of their domain, and
these reset-to-port paths carry a set_max_delay.

=============  ========  ===================================================  ==============
 mode           level     held by case analysis                                core clock
=============  ========  ===================================================  ==============
 func           both      test_mode 0, test_se 0, tiles powered               clk
 capture        both      test_mode 1, core clock is clk, test_se free        clk
 shift_star     both      test_mode 1, core clock is tclk, test_daisy 0       tclk
 shift_daisy    both      test_mode 1, core clock is tclk, test_daisy 1       tclk
 tiles_off      cluster   clamps closed, tile reset held                      clk
=============  ========  ===================================================  ==============

At the cluster every mode defines all three clocks, and case analysis on the
clock multiplexer picks the core clock. The channel fabric and the compare
ring run on tclk, so defining tclk in func and tiles_off keeps their registers
clocked and their paths into the core-clock domain bounded (by one clk period,
with no hold check), where the plan had left them untimed. In the shift modes
the cluster holds the clock multiplexer's select instead of ``test_se``. With
``test_se`` held at 1 the timer treated every top clock gate as closed, because
it ignores the gate's test enable, and the top's own chains went untimed;
``test_se`` is bounded by one tclk period there instead. The tile holds
``test_se`` at 1 in its shift modes, where the same clock-gate arc is handled
by a run-time copy of the flip-flop library.
At the tile level the shift modes create the clock named tclk on the tile's
clk pin. The tile's timing views are written from constraints that leave
``test_se`` free, so the top sees its arcs.

Floorplan
---------

The tile is 1.4 times taller than wide at 58% utilization. The plan's first
estimate of 0.1 um2 per cell gave 53 um by 75 um for 23,000 cells. The placed
tile at ``DEPTH`` 6 holds 22,400 cells of 0.15 um2 on average, so its outline
is 62.9 um by 88.0 um (aspect 1.399, 57.7% of the core). The multipliers sit in the tile's
centre column, the partial-sum registers on its west and east edges, and the
test logic near its north edge. The tile routes on M1 to M6, and its grid
ends in VDD_C and VSS pins on M6.

Tile pins:

=======  ====================================================================
 side     pins
=======  ====================================================================
 west     psum_in, act_in, act_valid, act_wset, wt_data, wt_we, wt_set,
          wt_index, chan_in, chan_win_in, ring_in
 east     psum_out, chan_out, chan_win_out, ring_out
 north    clk, rst_n, advance, test_mode, test_se, test_daisy,
          test_mask_load, test_ring_load
=======  ====================================================================

``psum_in[i]`` and ``psum_out[i]`` are at the same height, so the wire across
each channel is straight. Lane ``l`` occupies the horizontal band that holds
bits ``32l + 31`` to ``32l``.

The cluster is, from west to east, an input region, tile 0, channel 0, tile 1,
channel 1 and so on to tile 7 and channel 7, then the output region. Channels
are 11.8 um wide, within the limit of 12 um. Channel ``k`` lies east of tile
``k`` and holds the clamps of tile ``k``, the last skew stages for tile
``k + 1`` and the fabric multiplexers. A strip along the north edge of the
tile row carries the skew spine, the weight beats, ``advance``, clocks, resets
and test controls. Over a tile the top has only M7, which is vertical, so all
west-to-east traffic of the top runs in the strip.

The strip is sized for at most 70% use of its horizontal tracks on M4 (48 nm
pitch) and M6 (64 nm pitch). Above tile 0 run 459 wires at ``DEPTH`` 6 (384
activation bits, 64 weight bits and their controls). The vias that carry the
row rails up to the M7 straps take about two M4 and two M6 tracks in every row
of 0.27 um, so a strip of height ``h`` offers ``h / 0.048 + h / 0.064 - 4 h /
0.27`` tracks, about 21.6 per um. A strip of 25 um would be 84.5% used, so the
strip is 30.5 um (113 rows, 659 usable tracks, 69.7%). The cluster is 637.6 um
by 119.6 um, with input and output regions of 19.9 um. Operand pins are on the
west edge, result pins on the east edge, and the remaining pins on the north
edge.

The top's clock tree is balanced to every tile's clock pin and to the top's
own registers. The skew left between tiles makes the partial-sum and daisy
paths between tiles hold-critical at FF, so the tile's input hold budget
covers the top's inter-tile skew and the hold buffers sit in the tile.

The core clock reaches the tiles through a binary spine of equal wires, one
leaf above each tile's clock pin. The top's own registers sit one clock gate
below a second tree that runs along the strip. Each clock gate of the RTL is
copied in the layout, one copy for at most 16 registers within 30 um, with
the same enables, so no register is more than one gate and no buffer below
the common tree. The strip tree halves the strip's length at every level to
the same depth, then halves the sinks of each segment by count, so every
path from the root to a gate copy has the same number of buffers. Both trees
place a repeater every 60 um on every branch of a level alike, since repair
would otherwise buffer one side of a long branch only. Buffers at
the root delay the side that arrives first until the top's registers and the
tiles' internal registers have the same mean arrival.

A register without a clock gate hangs one level above its gated neighbours
and is clocked a gate's delay earlier. Where such a register lies on a port
path, it would fall outside the window of 5% of the period around the port
registers' mean arrival that the operand budgets assume (the run controller's
``accept_open`` came 55.7 ps early). Every port register more than 20 ps
ahead of that mean at SS therefore gets buffers of its own in front of its
clock pin, one at a time, until none is.

Power
-----

VDD_C feeds only the tiles. VDD_AO feeds every row of the top. VSS is shared
and joined in metal. The top's rows carry VDD_AO followpins with their own
straps, M7 straps cross every region and join each tile's M6 pins, and M8 and
M9 carry meshes of all three rails up to the chip's bump array of 50 um pitch.

The bump array continues across the cluster's edges and is centred on the
outline. The cluster is placed so that an array site lies 18.816 um east and
9.805 um north of its origin, and then 13 columns by 3 rows of sites fall
inside the outline, each with its 16 um pad wholly inside. Clusters placed
side by side therefore stand at multiples of 50 um, at least 650 um apart in
x and 150 um in y (12.4 um and 30.4 um between outlines). A copy mirrored
about either axis still lands on the array, with its bump nets mirrored. The north row (y = 109.8 um) lies over the strip and
the end regions, where the top's logic and its VDD_AO current are, and
alternates VDD_AO and VSS from the west. The two rows over the tiles
(y = 9.8 um and 59.8 um) are a checkerboard of VDD_C and VSS, VDD_C at the
south-west site. VSS returns the current of both other rails and takes about
half of the sites.

The rail currents follow from the workload's power at TT (0.7 V) in the
whole sign-off run of commit 127c2af, 88.5 mW in the tiles and 26.3 mW in the
top:

========  ==========  ===========  =====  ==============  ================
 rail      workload    1.25 times   bumps  per bump        per bump, 1.25
========  ==========  ===========  =====  ==============  ================
 VDD_C     126 mA      158 mA       13     9.7 mA          12.2 mA
 VDD_AO    38 mA       47 mA        7      5.4 mA          6.7 mA
 VSS       164 mA      205 mA       19     8.6 mA          10.8 mA
========  ==========  ===========  =====  ==============  ================

VDD_AO has more bumps than its current alone would give, because its load is
spread over the 640 um of the strip, under the north row only, while VDD_C
and VSS reach the tiles from two rows.

The straps are sized from the current per bump and the top's share of the
drop, 1.6% of 0.7 V or 11.2 mV at the workload's power. The sheet resistance
is 0.40 ohm per square on M7 to M9, and a V8 or V9 cut is 6.3 ohm. Each rail
has one M9 strap of 1.6 um every 8.0 um and one M8 strap of 1.6 um every
8.1 um, an effective sheet of about 2.0 ohm per square in each direction,
and one M7 strap of 0.544 um every 5.4 um (4.0 ohm per square), which
carries current from the M8 crossings at most 4 um to the tile pins or the
via stacks of the top's rows (under 1 mV). A bump feeds the two straps of
its rail under its pad, and the M8 and M9 mesh spreads its current to the
area that it serves, about 50 um by 50 um for VDD_C and VSS and 100 um by
30 um of strip for VDD_AO. A radial spreading estimate, (2.0 / 2 pi)
ln(35 / 8) or 0.47 ohm a bump, reads low. For the earlier plan of 24 sites
(none at the west and east ends, three for VDD_AO) it gave 5.4 mV for VDD_C
and 7.7 mV for VSS, where the sign-off measured 15.1 mV and 30.0 mV, because
the current of a bump does not spread evenly over its area. The top's rows
draw little (about 3.3 uA per 10 um of row), so the stacks and rails add
well under 1 mV. The strap widths of the earlier plan are kept, and the bump
count was raised instead. The grid analysis of the placed top with the
earlier run's instance power reads 1.07% on VDD_C, 1.01% on VSS and 0.70% on
VDD_AO for the new plan, before the clock tree adds its power
(runs/cluster-route-3.rst). The sign-off of the routed top measures 1.07% on
VDD_C, 1.26% on VSS and 1.56% on VDD_AO (runs/cluster-signoff-2.rst).

Every via array from M6 up has a cut pitch of at least 78 nm, since the
kit's default arrays put V6 cuts 34 nm apart against the rule's 45 nm. The
stacks from the row rails to the M7 straps have two cuts on each level. An
array across the strap's full width has an M3 pad 0.51 um long at every
rail, which closes every vertical M3 track under the strap, and the router
left 63 markers against those pads. The two-cut pad is 0.106 um long, and
the grid estimate of the placed top moves from 0.76% to 0.87% on VDD_AO and
stays at 1.02% on VSS (runs/cluster-route-4.rst). Pads and vias below M6
are cleared within 0.3 um of a tile edge before detailed routing, so that
the tile's edge pins keep their tracks. A stack whose lower part is cleared
no longer reaches the rows, and the final stage removes what is left of it
down from M7 (163 stacks beside tile 6).

The static drop target is 3% per rail at 1.25 times the sustained workload's
power. Static drop scales with current, so at the workload's own power the
target is 2.4%. The drops of the two levels add, so it is shared as 0.8%
inside the tile (from its pins) and 1.6% in the top (from the bumps to the
tile pins and top cells). Sign-off measures each level at the workload's
power against these shares.

Isolation
---------

Clamps are two-input AND gates of the kit in a wrapper, kept through
synthesis, on VDD_AO. Every tile output that enters top logic passes one:
``chan_out``, ``chan_win_out`` and ``ring_out`` of every tile and
``psum_out`` of tile 7. The partial-sum clamps open only for a valid result
while the tiles run, and the test-signal clamps only in test mode, so an
unknown tile register never passes a clamp, even right after power-up.
Partial sums between tiles stay on VDD_C and need none. A net driven by a tile
output connects only to a clamp or to the next tile's input, never to a top
buffer: the top flow marks these nets don't-touch and places each clamp at
its tile's pin.

Test
----

Each tile tests alone. Four channels feed a decompressor and phase shifter
into 64 internal chains, balanced to within one flip-flop. The chain outputs
pass a per-chain mask and an XOR compactor to four bits, which a comparator
checks against the expected bits on the other four channels, setting a sticky
fail. The boundary registers at the tile's ports serve as wrapper cells: the
input registers hold at capture in test mode, and the output registers
capture. The RTL joins the decompressor outputs to the compactor inputs
through 64 link buffers, and the flow's scan stage inserts the chains there.

The channel fabric broadcasts the tester channels to a group of tiles (star)
or relays them tile to tile (daisy). In daisy mode tile ``t`` sees the stream
``t`` cycles late, so each tile steps only inside its own copy of a shift
window that rides the relay, and daisy patterns carry seven cycles of padding.
The compare ring gathers each tile's sticky fail into the ``FAIL`` register.

The top's own datapath registers (input, skew spine, stall and result queue)
are stitched into eight chains between ``chan_in`` and ``chan_out``, used in
pattern groups with ``TEST.TOP_CHAINS`` set. The following registers are not
scanned, and hold through test:

=================================  ==========================================
 registers                          reason
=================================  ==========================================
 power controller, ``pwr_req``      a shifted value would switch VDD_C
 run controller, clamp enables,     a shifted value would isolate or reset
 tile reset copies                  the tiles mid-pattern
 reset synchronizers, other         asynchronous reset, and crossings that a
 synchronizers                      chain must not end on
 test clock controller              it makes the shift clock
 ``TEST`` and every ``pclk``        they route the channels, and ``pclk`` has
 register                           no shift clock
 channel fabric, window             they carry the shift data and window
 generator, compare ring
 tile test logic                    decompressor, mask, compactor, relay,
                                    ring and sticky fail run the test
=================================  ==========================================

The flow's scan stage replaces the 6,205 flip-flops of the input, skew
spine, stall and output queue units by scan flip-flops whose scan enable is
``test_se`` qualified by ``TEST.TOP_CHAINS``, the test enable of those
units' clock gates. They are stitched by location into eight chains of 775
or 776, each from ``chan_in[c]`` to the scan link that feeds
``chan_out[c]``. The scan flip-flops have only an inverting output, so a
chain inverts its data when its length is odd. The copy of the last valid
bit that enables the partial-sum clamps is a clamp enable and is not
scanned, and it holds while ``test_se`` is high, because its clock gate is
open while the top's chains shift.
