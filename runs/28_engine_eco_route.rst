28 Route of the blend ECO on the engine with held output buffers
=================================================================

The blend ECO was taken again through ``eco_blend.tcl`` on the frozen engine
of run 26, whose output buffers are held in the rows at their pins. The lane
patch is the same as in run 23 (206 gates and 16 sum registers a lane), and
the stage was run by hand from the frozen ``6_final.odb`` at 4 threads. In
run 26 its route fell only from 17,219 violations to 5,420 in 15 iterations.

Cause
-----

The stage listed 1,404 nets and removed 228 wires:

::

    ECO cells 21174 before, 21279 after (537 removed, 642 added, 0 moved), cell area 162130 um2 before, 162457 um2 after
    ECO 1404 nets to reroute, 228 wires removed

The other 1,176 nets had no wire to remove. 534 were the outputs of the
removed cone and went with their cells, and 642 were new nets, which had
neither wire nor guide until the incremental global route. The listed nets
were therefore complete, and no net was left with part of its wire.

After ``global_route -end_incremental``, however, 1,884 nets had guides but
no wire, 1,014 more than the 870 changed nets that exist. The incremental
route had found overflow in the gcells of the new gates, ripped up every net
through them and destroyed the wires of those it rerouted. Ending an
incremental route without any edit removed no wire. Many of the ripped-up
nets are long, with pins in the rows under the north pins: the enable of the
pixel queue heads (``net1649``, 103 pins), the scan-enable trees
(``net3010`` to ``net3012``) and ``pix_`` nets with up to 11 diodes each.
Those rows are full since the output buffers are held there (0.88 of the
area at x = 180 to 280 um and y = 220 to 269 um, against 0.79 on the old
frozen engine, with 625 cells on port nets against 371). The old frozen
engine had lost about 580 such wires too, and its route still ended clean.

Of the 12,336 markers after iteration 1, about 10,100 involved a net that the
global route had unwired, and 5,236 lay at x = 200 to 300 um and y = 220 to
260 um. ``net1649`` alone took part in 601.

Fix
---

The incremental route now ends with ``-allow_congestion``, so that it reroutes
only the changed nets (765 of them, with 372 overflowed edges left among
them) and every other net keeps its wire and guide. The log now splits the
changed nets and counts the unchanged nets left without a wire:

::

    ECO 1404 nets changed: 534 went with their cells, 642 are new, 228 lost their wires
    ECO 0 unchanged nets without a wire after the global route

=============================  ==================  ==================
Figure                         Before (run 26)     After
=============================  ==================  ==================
nets without a wire, routed    1,884               870
iteration 0 violations         17,219              3,768
iteration 0 time               6 min 37 s          1 min 37 s
iteration 5 violations         7,100               1,718
iteration 14 violations        5,420               301
last iteration reached         14 (5,420)          33 (11)
=============================  ==================  ==================

The remaining violations lie in the clusters of new gates (lane 2 at x =
100 to 150 um, y = 60 to 80 um; lane 1 at x = 250 to 300 um, y = 0 to
40 um; lane 0 at x = 250 to 350 um, y = 120 to 160 um), almost all between
new nets.

Tried and left out
------------------

One site of padding on each side of the new gates spread them (largest
move 32.1 um against 16.9), but the incremental route's overflow rose from
372 to 613 edges and the changed nets' wire length from 68,351 to 85,891 um,
so it was not routed.

Not run
-------

The route came down to 11 violations by iteration 33, after about 80
minutes, and was stopped there for time:

::

    3768 2878 2663 2177 2003 1718 1262 1193 1143 900 521 386 308 301 301 205
    205 437 258 126 77 50 49 49 49 49 35 27 27 12 12 12 11 11

A second route with the same script and thread count, started to finish
the stage, gave the same counts up to iteration 28 (27 violations) and was
stopped there after 71 minutes, to free the cores for the top's ECO stage.
No ``6_route.odb`` was written. The antenna rounds, the ECO stage
(``eco.tcl``), the final stage, the GDS, the views and the ECO sign-off were
not run on this frozen engine. The stage's slack at global route was setup
+0.38 ns and hold +0.03 ns (flow's estimate).

A third route, under ``make eco-layout`` at 8 threads on the files of
87b83bb, repeated the same counts and went on to 1 violation at iteration
52::

    ... 11 11 11 10 10 10 10 10 10 10 10 4 4 4 2 2 2 2 1 1 1

Its 53rd iteration ran for over 60 minutes without ending and was stopped,
again without a ``6_route.odb``. The last violation is a met1 spacing
between the engine's clock trunk ``clknet_0_clk_core`` and the new net
``u_rmw/g_lane[0].u_blend/eco__0426_`` at (292.6, 121.3) um, where a new
gate of lane 0 stands against the trunk's wire.
