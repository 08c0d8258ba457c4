Tile: first ECO attempt on the routed database
==============================================

The tile's whole sign-off run (tile-signoff-1.rst) failed ``electrical`` on
one net: a Booth select line from the centre column to lanes 0 and 1, already
driven by an SLVT BUFx10, reached 324.19 ps of slew at FF against 320 ps.
flow/tile/eco.tcl was written to fix such nets on build/tile/7_final.odb
without naming them. It finds load pins within 5% of their slew limit at FF
from the extracted parasitics, and moves the far loads of each such net
behind a copy of the driver on either side. It picked exactly that net
(9 loads west, 15 east). Placement with the old cells locked moved nothing by
more than 0.6 um, and three nets were rerouted.

The stage did not finish. Detailed routing stopped three times with
``DRT-1231`` (a pin without an access point) on pins the ECO never touched:

=====================================  ======  =======  ======================  ===========================================
 run                                    cells   nets     router markers          end
=====================================  ======  =======  ======================  ===========================================
 slew split and hold repair (10 ps)     131     257      769, 451, ...           DRT-1231 at act_q[12]/SE, pass 2
 slew split only                        2       3        482, 429, ...           DRT-1231 at the same pin
 slew split, net of that pin cleared    2       4        922, 860                DRT-1231 on two SI pins, stopped
=====================================  ======  =======  ======================  ===========================================

The failing pin has an access point in a fresh session after ``pin_access``,
and the same pin fails with or without the hold buffers, so the edits are not
the cause. Clearing the named net's wires and routing again in the same
session doubled the M1 and M2 spacing markers and failed on other pins, so
that retry was taken out of the script. No 8_eco database, GDS or views were
written, and no figure after the ECO was measured.

The next attempt splits the stage: one session writes the edited and placed
database, and a fresh routing session clears the wires of the nets that
DRT-1231 names before it routes. The make targets that would make the tile's
GDS, views and sign-off follow the ECO database are held back until the
stage completes, so ``make tile-signoff`` still works on 7_final.

Outcome
-------

The ECO stage was dropped. The rebuilt tile (tile-signoff-2.rst) repairs slew
and capacitance with a 10% margin at the clock-tree and route stages, and its
routed database passes the electrical check without an ECO, so the script
flow/tile/eco.tcl was removed (commit after 2bd6f8e). It stands in the
history for reference.
