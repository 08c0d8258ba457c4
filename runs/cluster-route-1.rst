Cluster: routing attempts of the top with its scan chains
=========================================================

Three routing runs of the top followed the new clock tree
(cluster-cts-2.rst). Each stopped for a different reason, and each fix went
into flow/cluster/route.tcl.

Run A: the RTL before the clamp-enable fix
------------------------------------------

Made on commit 81f3ac3, before the partial-sum clamp enable was held during
shift, eight threads. The clock tree added 4,480 hold buffers and ended at
-12.0 ps setup and +2.9 ps hold; global route and its repair reached no
overflow, +6.5 ps setup and -8.4 ps hold, so the loss after
``global_route -end_incremental`` seen in cluster-cts-1.rst (-58.6 ps) did
not recur. Detailed routing went from 11,648 markers (pass 0) to 139
(pass 16) and then stayed between 196 and 241 up to pass 64::

  Viol/Layer          M2     M3     M4
  EOL                  0      0     27
  Metal Spacing        1      1     20
  eolKeepOut           0      0    155

All 203 final markers lie at x = 531.3 um, on M4, between the partial-sum
wires that leave tile 6's east pins for tile 7 and a VSS stack from the M2
rails to an M7 strap whose edge is 0.04 um from the tile. The M7 straps
repeat every 5.4 um and the tiles every 74.7 um, so only channel 6 has a
strap that close. The stage then stopped in its wire-length report, after
the database had been written (``$wire getLength`` returns a pointer in
this OpenROAD).

Fix: the route stage removes the stacks' vias and pads below M6 within
0.3 um of a tile's west or east edge, inside the tile rows, and checks every
rail for connectivity (3,901 shapes, all rails connected); the wire length
is summed from the router's per-layer lengths.

Run B: the fixed RTL, first try
-------------------------------

On commit 792e8d6, six threads. ``global_route -end_incremental`` stopped
with GRT-0116 after the repair's 221 hold buffers, although the first route
had reached no overflow after four extra iterations. Fix: the incremental
route ends with ``-allow_congestion`` and a full global route follows.

Run C: the fixed RTL with both fixes
------------------------------------

On commit 3239b99, eight threads. Global route and repair: no overflow,
+2.9 ps setup, -9.0 ps hold at FF (global-route parasitics). Detailed
routing stopped at the end of pass 0 (9,291 markers) with::

  Error: tile_wt_data\[142\] 1 pin not visited #guides = 6
  Error: checkConnectivity break, net tile_wt_data\[142\]
  [ERROR DRT-0206] checkConnectivity error.

The two nets are weight-beat wires whose buffers sit in the strip's first
row above tile 0, at (38.5, 88.3) um. The router's own connectivity check
failed on them; run A, with a slightly different placement, routed the same
region. Nothing after global route had been kept, so the stage now writes
6_groute.odb before detailed routing, and the next run used seven threads.

Run D: the same database with the two buffers moved
---------------------------------------------------

Run C was repeated with seven threads and stopped at the same two pins, so
the fault follows the placement, not the thread count. From its
6_groute.odb, a scratch session moved the two buffers (``place4207`` and
``place4208``) up by two rows, legalized, routed globally again and started
detailed routing, eight threads: pass 0 ended with 12,014 markers and no
connectivity error. Placement now leaves the strip's first row above every
tile empty, between that row's tap cells (commit 94d9dcf), and the top is
being rebuilt from placement with it (run E).

Run E: placement with the first row above each tile kept empty
--------------------------------------------------------------

On commit 94d9dcf (six threads), rebuilt from placement: +7.4 ps setup at
placement, then the clock tree, and global route with no overflow, +1.3 ps
setup and -9.3 ps hold at FF (global-route parasitics), 24,357 cells of the
top. Detailed routing passed pass 0 without the connectivity error and fell
from 12,021 markers to 1,967, 1,578, 249, 98, 91 and 23 by pass 7; at the end of
the session it had 4 markers left at pass 40 of 64, of
mixed kinds (metal spacing on M3, shorts, end-of-line keep-out on M4), so no
routed database, extraction, GDS or sign-off run of the top exists yet.

A second detailed route started beside it from run C's checkpoint was
killed by the kernel when both needed about 22 GB at once; only one detailed
route of the top fits in the machine's memory at a time.

