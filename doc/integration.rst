Integration notes
=================

The cluster is delivered as a hard macro, ``ct_cluster``, placed sixteen times
on the chip. This note gives what the chip's owner needs to place, supply,
clock, reset and test it. The interface specification defines the behaviour
at the ports.

Outline and pins
----------------

The macro is 637.6 um by 119.6 um. Its signal pins use M4 and M5, and it
routes signals on M1 to M7. M8 and M9 carry only its power meshes, so the
chip may route over the macro on layers above M9 only.

======  ==================================================================
 edge    pins
======  ==================================================================
 west    ``act_*``, ``wt_*``
 east    ``res_*``
 north   clocks, resets, ``chan_in``, ``chan_out``, ``test_*``, APB,
         ``pwr_req``, ``pwr_good``
======  ==================================================================

Port budgets, as the constraints state them: operand inputs arrive up to
364 ps after the clock, results are required 410 ps before the next edge,
tester channels have half a ``tclk`` period each way, and APB half a ``pclk``
period. Budgets count from the mean clock arrival at the port registers.

Supplies
--------

Three supplies reach the macro through a bump array of 50 um pitch on M9:
VDD_AO (always on), VDD_C (the tiles, switched by the package regulator) and
VSS. The bump positions of each rail are listed by the floorplan step
(build/cluster/bumps.csv). Both supplies are 0.63 V at SS. VDD_C may be off
only while ``pwr_req`` is low, and the regulator answers on ``pwr_good``
(four-phase: ``pwr_good`` follows ``pwr_req`` up and down, with any delay).

Clocks and resets
-----------------

``clk`` (909 ps), ``tclk`` (4 ns) and ``pclk`` (10 ns) are independent
inputs. ``clk`` and ``tclk`` are never used together. Each reset is
asynchronous and active low. A cold start needs ``rst_n`` and ``presetn``
asserted together, which returns the power controller to OFF. ``rst_n`` alone
resets the datapath and restarts the tiles without touching the power
state, and ``presetn`` alone resets the APB interface.

Bring-up
--------

After the cold reset, write ``CONTROL.POWER_ON`` = 1 and wait for
``STATUS.STATE`` = ON (3). Then load every weight that will be used: the
weights are unknown after each power-up. Vectors are then accepted at full
rate while ``res_ready`` is high. Before removing VDD_C, write
``POWER_ON`` = 0 and keep taking results until ``STATE`` is OFF (0).

Test
----

Enter test mode only with the tiles running (``STATE`` = ON) and no traffic,
with ``TEST`` written beforehand. While ``test_se`` is low in test mode,
``tclk`` must be stopped low and ``clk`` must run; the cluster then gives two
``clk`` pulses, at least five ``clk`` periods after ``test_se`` fell. In daisy
mode set ``TEST.SHIFT_LEN`` to the longest chain and add seven cycles of
padding after each pattern's data. The ``FAIL`` register gathers each tile's
sticky fail through the compare ring.

Hand-off views
--------------

The views are built by make from the committed files. Until the whole
sign-off run passes, the views are those of the latest run recorded in
runs/index.rst.

==========================  ===================================================
 view                        source
==========================  ===================================================
 tile GDS, LEF, Liberty       build/tile/7_final.gds, build/tile/views_final/
 cluster GDS                  build/cluster/7_final.gds
 netlists                     build/tile/7_final.v, build/cluster/7_final.v
 parasitics                   build/tile/7_final_*.spef, build/cluster/7_final_*.spef
 constraints                  constraints/cluster_*.sdc, constraints/tile_*.sdc
 power intent                 upf/ct_cluster.upf, upf/ct_tile.upf
==========================  ===================================================
