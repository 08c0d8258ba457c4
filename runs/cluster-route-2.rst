Cluster: detailed route of the top and its ECO stage
====================================================

The route stage was split in two (flow/cluster/groute.tcl writes
6_groute.odb, flow/cluster/route.tcl routes it), so that detailed routing
starts from the kept checkpoint. Run E's 6_groute.odb (cluster-route-1.rst)
has the same inputs as commit 6686aff, byte for byte, and was routed from
there with six threads and at most 32 passes.

Detailed route
--------------

Markers fell from 11,945 after pass 0 to 1,963, 84, 66, 12 and 9, and stood
at 4 from pass 27 to the end, as in run E. The router needed 42.7 GB at its
peak (resident), so nothing else of size can run beside it. The four
markers::

  Metal Spacing  M2  tile 5 obstruction, tile_wt_data[370]   (393.54, 71.50)
  Metal Spacing  M3  VSS, net4592                            (623.41, 49.38)
  Metal Spacing  M3  tile_act[249], VDD_AO                   (393.26, 88.00)
  Short          M3  tile_act[272], VDD_AO                   (392.74, 88.00)

The last two lie at tile 5's north-west corner, on the M3 pad of a VDD_AO
stack that stands on the channel rail at the tile's top edge, 0.06 um from
the tile. The route stage clears such stacks only where they lie wholly
below the tile's top, so this one stayed, and the activation wires that drop
to the tile's west pins pass it.

Timing was not read from extraction
-----------------------------------

The stage summary gave setup +139.5 ps and hold -103.5 ps at FF, with
clock arrivals at the tile pins about 100 ps early. ``extract_parasitics``
alone leaves a session with two corners without wire parasitics (the tile's
flow already read its SPEF back for each corner). Read back, the same
database gives:

===============================  =================  ==================
 figure                           summary            SPEF read back
===============================  =================  ==================
 setup WNS at SS                  +139.5 ps          -31.5 ps
 setup TNS at SS                  0                  -990.2 ps
 hold WNS at FF                   -103.5 ps          -17.3 ps
 hold TNS at FF                   -1,710 ps          -433.2 ps
===============================  =================  ==================

Setup misses were the bound of the clk reset synchronizer to the spine's
clock-gate copies (``u_skew_spine.g_stage[3..5].g_drop.u_vector_gate``
SE pins, -31.5 ps), the same bound to ``wt_ready`` (-26.2 ps) and
``u_run_ctrl.state[0]`` (-6.7 ps). Hold misses at FF were 175 endpoints,
nearly all scan inputs of the output queue (``data_q[*]/SI``), where
consecutive chain flops sit side by side. Every back-end script of the top
now reads its extraction back, and the route stage writes 6_route.spef.

ECO stage
---------

flow/cluster/eco.tcl repairs setup, then hold with 4 ps to spare, on the
route stage's SPEF, legalizes with every old cell locked, clears the supply
pads and their vias below M6 that straddle a tile's top edge within 0.3 um
of its west or east side (11 shapes, every rail still connected), and
clears the wires of every touched net and of the nets in the route stage's
markers. flow/cluster/eco_route.tcl then routes in a fresh session.

Setup repair resized five cells and cloned one (WNS +1.7 ps on its
estimate), and hold repair added 180 BUFx2 at 31 places (WNS +4.0 ps), 367
nets in all.

The first attempt extracted in the edit session, wrote 6_eco.odb and routed
it in the next one. That router found 3,635 nets with unvisited pins and
811,478 markers at 90% of pass 0, and crashed. Extraction drops the router's
patches from the database, so the edit session now reads the route stage's
SPEF instead and never extracts. The second attempt had 412 markers after
pass 0.

The second attempt stopped in pass 1 with DRT-1231 on a pin that no edit
had touched::

  [ERROR DRT-1231] Pin u_skew_spine.g_stage\[15\].g_drop.beat_addr_q\[6\]$_DFF_P_/SE does not have access point

The make rule now reads such a stop from the log, records the pin in
reports/6_eco_clear.txt and starts again, and the routing session clears
that pin's net before it routes. The third attempt (commit 127c2af, six
threads) cleared the one net and routed 373 nets: 421 markers after pass 0,
then 135, 116 and down to 1 from pass 27 to pass 32.

===============================  ===============  ====================
 figure                           route stage      after the ECO
===============================  ===============  ====================
 setup WNS at SS, clk             -6.7 ps          +1.0 ps
 setup WNS at SS, all groups      -31.5 ps         -47.6 ps
 setup TNS at SS                  -990.2 ps        -2,293.5 ps
 hold WNS at FF                   -17.3 ps         +2.1 ps
 router markers                   4                1
 cells of the top                 24,357           24,538
===============================  ===============  ====================

Hold is met with 2.1 ps to spare. The worst setup paths now all run from
``u_apb_regs.top_chains`` (pclk) to the SE pins of the spine's clock-gate
copies at stages 3 to 5, under the one-period bound that
constraints/cluster_clocks.sdc puts on every pclk to clk crossing. The net
that DRT-1231 named is that scan-enable distribution, and its new route is
longer than the repair's estimate. In func and tiles_off mode the path is
held off by test_mode, but capture mode times it. The remaining marker is
the M2 spacing between tile 5's obstruction and the wire to its
``wt_data`` pin (tile_wt_data[370], now at (393.54, 71.63)), which
rerouting did not clear.

For this run, 6_route.spef came from a session that read 6_route.odb and
ran the route stage's extraction on it, since the route stage had run
before it wrote the file. The stage summary of the ECO's edit session
still printed timing without parasitics; it now lists only the edits.

Final database
--------------

finish.tcl filled the rows and wrote 7_final (setup and hold as after the
ECO), and the GDS was streamed once KLayout was given a name ending in .gds
(it had stopped on 7_final.gds.new).

.. image:: images/cluster_final_1.png
   :width: 100%

Left open: the top_chains bound in capture mode, the tile 5 marker, and the
tile clock pins, which the extraction shows 36.4 ps apart at SS and 28.4 ps
at FF (20.8 and 16.9 ps between neighbours), against about 1.6 ps in the
clock-tree stage's estimate.
