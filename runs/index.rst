Runs
====

One row per run that reached a stage worth recording. Setup is at SS with 5%
OCV, hold at FF. Before the clock tree, clocks are ideal and hold is
informational.

==================  =========  ===========  =========  ===========  ==========  ===========  ======  ====================  ==============================
 run                 level      stage        commit     WNS (ps)     TNS (ps)    hold (ps)    ovfl    DRC                   cells, area
==================  =========  ===========  =========  ===========  ==========  ===========  ======  ====================  ==============================
 tile-place-d4       tile       placement    none       -6.9         -74.7       -20.1        n/a     n/a                   16,206, 62.8%
 tile-place-d6       tile       placement    db94541    -3.6         -51.4       -20.0        n/a     n/a                   22,407, 57.7%
 cluster-place-d6    cluster    placement    0131f66    +6.6         0           -5.3         n/a     n/a                   17,120 own, 637.6 x 119.6 um
 tile-cts-1          tile       CTS          4952fef    +1.3         0           +7.1         n/a     n/a                   25,326, 63.7%
 tile-route-1        tile       final        4952fef    +3.1         0           +5.1         0       0 router, 0 DRC       25,358, 63.8%
 cluster-cts-1       cluster    CTS          74f6c0d    +5.1         0           -3.0         n/a     n/a                   26,785 own
 cluster-groute-1    cluster    g. route     74f6c0d    -58.6        -199.3      -21.1        0       n/a                   27,715 own
 tile-place-2        tile       placement    d458ab5    -6.3         -61.9       -19.9        n/a     n/a                   23,126, 58.6%
 tile-final-2        tile       final        d458ab5    +2.5         0           +9.6         0       0 router, 0 DRC       26,505, 65.4%
 cluster-place-2     cluster    placement    792e8d6    +6.6         0           -0.2         n/a     n/a                   17,321 own, 6,205 scan flops
 cluster-cts-2       cluster    CTS          792e8d6    +8.2         0           +3.2         n/a     n/a                   24,045 own
 cluster-route-A     cluster    d. route     81f3ac3    +6.5 (GR)    0           -8.4 (GR)    0       203 router markers    24,397 own
 cluster-route-C     cluster    g. route     3239b99    +2.9         0           -9.0         0       stopped, DRT-0206     24,369 own
 cluster-route-E     cluster    d. route     94d9dcf    +1.3 (GR)    0           -9.3 (GR)    0       4 at pass 40          24,357 own
 cluster-route-F     cluster    d. route     6686aff    -31.5        -990.2      -17.3        0       4 router markers      24,357 own
 cluster-eco-1       cluster    ECO route    127c2af    -47.6        -2,293.5    +2.1         0       1 router marker       24,538 own
 cluster-place-3     cluster    placement    da2e831    +31.0        0           +0.1         n/a     n/a                   25,033 own
 cluster-cts-3       cluster    CTS          d3be2ab    +8.4         0           +3.7         n/a     n/a                   23,650 own
 cluster-groute-3a   cluster    g. route     d3be2ab    -12.3        -150.7      +4.7         0       3,897 at pass 2       24,442 own
 cluster-route-3b    cluster    d. route     9ccae23    -31.9 (GR)   -573.1      +0.5 (GR)    0       67 at pass 5, OOM     24,442 own
 cluster-place-4     cluster    placement    83dd8cc    +13.7        0           +0.2         n/a     n/a                   25,029 own
 cluster-cts-4       cluster    CTS          80a379e    +5.7         0           +4.3         n/a     n/a                   23,793 own
 cluster-groute-4    cluster    g. route     80a379e    -10.7        -120.4      -0.2         0       n/a                   25,527 own
 cluster-route-4     cluster    d. route     866f6db    +4.6         0           -2.5         0       63 after pass 8       25,527 own
 cluster-route-4b    cluster    d. route     e0f2d96    +11.5        0           -6.4         0       2 after pass 5        25,493 own
 cluster-eco-4       cluster    ECO route    8ddc15f    -2.4         -12.5       +7.6         0       0 after pass 6        25,837 own
 cluster-signoff-2   cluster    sign-off     8ddc15f    +0.8         0           +7.6         0       60 M6.AUX.3           25,837 own, FAIL
 cluster-signoff-3   cluster    sign-off     e826337    +0.8         0           +7.6         0       0                     25,837 own, PASS
 cluster-signoff-4   cluster    sign-off     82487f7    stopped      n/a         n/a          n/a     n/a                   tiles at 0 W
 cluster-signoff-5   cluster    sign-off     82487f7    +0.8         0           +7.6         0       0                     25,837 own, PASS
 make-signoff-1      tile       sign-off     39ba8fa    +2.5         0           +9.6         0       0                     26,505, PASS
 make-signoff-1      cluster    sign-off     39ba8fa    +4.2         0           +6.5         0       1 router marker       25,918 own, FAIL
 cluster-flat-a1     cluster    ECO route    none       -3.0         -19.0       +7.6         0       0 after pass 6        25,957 own
 cluster-flat-a2     cluster    ECO route    none       -20.8        -63.1       +6.3         0       0 after pass 6        26,029 own
 cluster-eco-5       cluster    ECO route 2  3ae5522    +9.3         0           +7.9         0       0 after pass 6        26,000 own
 cluster-signoff-6   cluster    sign-off     3ae5522    +11.8        0           +6.1         0       0                     26,000 own, PASS
 cluster-eco-6       cluster    ECO route 2  35eb1fb    +8.4         0           +7.4         0       0 after pass 6        25,993 own
 cluster-signoff-7   cluster    sign-off     35eb1fb    +11.9        0           +7.1         0       0                     25,993 own, PASS
 cluster-eco-7       cluster    ECO route 2  1b1ebce    +9.7         not read    +7.9         0       0                     not read
 make-signoff-2      tile       sign-off     fc7e3f6    +2.5         0           +9.6         0       0                     26,505, PASS
 make-signoff-2      cluster    g. route     fc7e3f6    -13.6        -54.5       -0.1         0       n/a                   25,493 own
 make-signoff-3      tile       sign-off     90a3fc3    +2.5         0           +9.6         0       0                     26,505, PASS
 make-signoff-3      cluster    sign-off     90a3fc3    +9.1         0           +8.0         0       1 router marker       26,249 own, FAIL
 cluster-marker-1    cluster    sign-off     9e1b3ab    +8.1         0           +8.0         0       0                     26,249 own, PASS
 make-signoff-4      tile       sign-off     4b36887    +2.5         0           +9.6         0       0                     26,505, PASS
 make-signoff-4      cluster    sign-off     4b36887    +7.2         0           +7.9         0       0                     26,228 own, PASS
 signoff-28cc1ff     tile       sign-off     28cc1ff    +2.5         0           +9.6         0       0                     26,505, PASS
 signoff-28cc1ff     cluster    sign-off     28cc1ff    +8.1         0           +8.0         0       0                     26,249 own, PASS
 make-signoff-5      tile       sign-off     eacc62e    +2.5         0           +9.6         0       0                     26,505, PASS
 make-signoff-5      cluster    sign-off     eacc62e    +10.5        0           +8.0         0       0                     26,226 own, PASS
 make-signoff-6      tile       sign-off     c5c93b8    +2.5         0           +9.6         0       0                     26,505, FAIL gatesim
 make-signoff-6      cluster    sign-off     c5c93b8    +17.9        0           +5.3         0       0                     25,946 own, FAIL clocks
 make-signoff-7      tile       sign-off     3e8130c    +2.5         0           +9.6         0       0                     26,505, PASS
 make-signoff-7      cluster    sign-off     3e8130c    +16.9        0           +5.6         0       0                     25,948 own, PASS
 make-signoff-8      tile       sign-off     3e8130c    +2.5         0           +9.6         0       0                     26,505, PASS
 make-signoff-8      cluster    sign-off     3e8130c    +22.5        0           +7.5         0       0                     25,978 own, PASS
==================  =========  ===========  =========  ===========  ==========  ===========  ======  ====================  ==============================

Records: sizing.rst (the choice of ``DEPTH``), tile-place-d6.rst,
cluster-place-d6.rst, tile-signoff-1.rst (the tile's first pass to GDS and
its first whole sign-off run), cluster-cts-1.rst (the top's clock tree and
global route), tile-eco-1.rst (the first ECO attempt, which did not route), checks.rst (the project's own checks on bad
inputs), tile-signoff-2.rst (the tile rebuilt on the frozen RTL, SIGNOFF PASS),
cluster-cts-2.rst (the top's clock tree rebuilt with gate copies and a strip
tree), cluster-route-1.rst (three routing attempts of the top and their
fixes), cluster-route-2.rst (the top's detailed route, its ECO stage and its
final database), cluster-signoff-1.rst (the top's first whole sign-off
run), cluster-clock-trace.rst (the tile clock pins' spread traced to
coupling in the strip, and flat against Liberty-view slack at the tile
boundary), cluster-route-3.rst (the top rebuilt after its first sign-off
run: bump plan, grid, tile views, clock trees, ready synchronizer),
cluster-route-4.rst (the rebuilt top from synthesis on the reset-copy RTL:
port registers' clock buffers, the router's memory in its stubborn-tile
pass, two-column rail stacks), cluster-signoff-2.rst (the rebuilt top's
ECO, its final stage's slew and rail-stack fixes, and its whole sign-off
runs to SIGNOFF PASS).

Row tile-final-2 gives the sign-off figures (setup at SS, hold at FF over all
modes). The cluster-cts-2 row is from the rebuilt top on the fixed RTL; the
route rows A to E give global-route figures with global-route parasitics,
and rows F and eco-1 the flow's figures from extraction (flow SDC, all
modes together).

Row cluster-eco-4 gives the flow's figures from extraction (flow SDC); rows
cluster-signoff-2 to 5 give sign-off's, over all modes, on the same routed
database before and after the final stage's fixes (run 3 mixed two builds of
the bench, run 4 was stopped, see cluster-signoff-2.rst).

Row cluster-route-4b is the top with two-cut rail stacks (e0f2d96), whose
grid, placement, tree and global route were built on a copy of the flow
before the change joined it; its figures are the flow's from extraction.

Row make-signoff-1 is the one ``make signoff`` from a clean checkout
(make-signoff-1.rst). Rows cluster-flat-a1 and a2 are the first two ECO
attempts against flat timing, made on the working tree and not committed,
cluster-eco-5 and 6 are the third and fourth after their second ECO round,
all with the flow's figures from extraction (cluster-flat-1.rst);
cluster-signoff-6 and 7 are the sign-off runs on those databases.
Row cluster-eco-7 is attempt 5 after its second ECO round, built in a
second checkout whose build was lost with its machine before its TNS and
cell count were copied here; attempt 6's second round was built the same
way and its final figures were never read (cluster-flat-1.rst). Rows
make-signoff-2 are the clean run at fc7e3f6 (make-signoff-2.rst).
Rows make-signoff-3 are the clean run at 90a3fc3, and row cluster-marker-1
the top's sign-off after the marker stage of 9e1b3ab, built on a copy of
that run's databases (make-signoff-3.rst). Rows make-signoff-4 are the clean run at 4b36887, the first
in which both levels pass (make-signoff-4.rst). Rows signoff-28cc1ff are ``make
signoff`` of commit 28cc1ff on the same databases, which reran only the
sign-off and the checks after the capture bound of attempt 7
(cluster-flat-1.rst). Rows make-signoff-5 are the clean run at eacc62e, the
first in which both levels and every own check pass (make-signoff-5.rst,
release 1.1). Rows make-signoff-6 are the layout rebuilt for the port-level
repairs (make-signoff-6.rst), and rows make-signoff-7 its continuation
(make-signoff-7.rst). Rows make-signoff-8 are the clean run of 3e8130c,
release 1.2, in which both levels and every own check pass; its top holds
+5.75 ps at SS in the shift modes (make-signoff-8.rst).

The run tile-place-d4 was made on the first RTL at ``DEPTH`` 4, before it was
committed; the RTL that landed already had ``DEPTH`` 6 and the selected-weight
register.
