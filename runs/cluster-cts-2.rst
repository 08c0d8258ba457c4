Cluster: the top's clock tree, gate copies and the strip tree
=============================================================

The first clock tree of the top (cluster-cts-1.rst) spread the top's
registers over 155 ps at SS and took about 8,300 hold buffers. This record
covers the probes that found the cause and the tree that replaced it. Each
probe ran the clock-tree stage on one placement of the top (with the top's
scan chains) up to the tree and the SDC read with propagated clocks, and
stopped before repair, three threads each. The first six used the placed
tile's views, whose clock-to-output arcs have no tile insertion delay, so
their hold misses into the output queue are not real; the last used the
routed tile's views.

.. image:: images/cluster_cts_2.png
   :width: 100%

The picture is the top after its clock tree in run E of
cluster-route-1.rst (commit 94d9dcf, with the first strip row above each
tile kept empty).

Cause
-----

The tree builder's log shows it: ``Clock net "clkroot_core_net" for macros
has 51 sinks`` and ``"clkroot_core_net_regs" for registers has 39 sinks``.
The 51 clock gates of the top are sinks of a tree of their own, each gate
then drives a subtree of up to 385 registers along the strip, and the
builder does not balance these subtrees against one another. The input
gate's subtree took 142 ps from the gate to its registers and the output
queue's 58 ps, and the gates themselves were reached 87 ps apart. One hold
path from ``act_data[50]`` read::

  338.1 ^ u_input.u_vector_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
  378.8 ^ clkbuf_0_u_input.u_vector_gate.gclk/Y (BUFx12f_ASAP7_75t_L)
  480.3 ^ clkbuf_leaf_41_u_input.u_vector_gate.gclk/Y (BUFx8_ASAP7_75t_L)
  -101.1   slack (VIOLATED)

so the input registers were clocked 99 ps after the mean arrival that the
port budgets count from.

Probes
------

Hold endpoints of the skew spine at FF (stage-to-stage paths, functional D
and scan SI), before repair:

=============================================  ===========  ===========  ==========================
 tree                                           spine D      spine SI     gate arrival SS, p10-p90
=============================================  ===========  ===========  ==========================
 builder as before                              2,302        2,663        713 to 800 ps (means)
 builder with -balance_levels                   identical    identical
 builder, -obstruction_aware, clusters 30/15    no better    no better
 gate copies of 24, builder above them          1,202        1,530        728 to 782 ps
 gate copies, strip tree halved by count        126          470          716 to 785 ps
 gate copies, strip tree halved in length       256          430          705 to 802 ps
 as above, count-halved below each segment      30           532          731 to 780 ps
=============================================  ===========  ===========  ==========================

``-balance_levels`` changed nothing. Copying the gates removed the deep
subtrees (registers of one copy arrive within 1 to 2 ps), but the builder
still reached the copies 100 ps apart, and its buffers over the tiles were
moved into the strip after the tree was built. The strip tree built by the
script fixed the spine. Halving by count put a parent midway between its
children but left long wires on the sparse east half; halving by length gave
every level equal wires but overloaded the leaves of the dense end regions,
whose gates came 30 to 45 ps late; halving each segment by count to a fixed
depth below that cured the ends. The remaining spread follows the copies'
loads (1 to 4 registers: 738 ps, 19 to 24 registers: 771 ps), so the copies
were cut to 16 registers and 30 um.

With the routed tile's views, groups of 16, the top's registers arrived
558.5 to 678.2 ps at SS (mean 577.7 ps) against tile pins within 6.5 ps of
one another, and the hold misses before repair fell from -173 ns to -38.9 ns
in total. What is left is the input registers (427 endpoints, -58 ps on
average), which still arrive later than the mean, and the output queue
behind tile 7 (1,581 endpoints, -16.5 ps on average).

The clock-tree stage of the flow on this tree (commit 81f3ac3) then added
4,480 hold buffers, against about 8,300 before, and ended at -12.0 ps setup
and +2.9 ps hold.
