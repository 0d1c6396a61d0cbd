31 ECO build: first route capped at iteration 30, leftover violations in rounds
===============================================================================

This run took the blend ECO again through ``make eco-layout`` at 8 threads,
on the frozen engine of run 26 and the lane patch of run 23, as run 28 did.
The stage's scripts changed between the trials below (f59af89,
65311d8); each trial names the files it ran. The top's ECO stage of run 30
ran beside it at 4 threads for most of the time.

First route
-----------

The blend stage (``eco_blend.tcl``) now stops its detailed route after
iteration 30 and writes ``6_route_first.odb`` and that route's last report
(65311d8). Its counts repeated run 28's exactly, iteration by iteration::

    3768 2878 2663 2177 2003 1718 1262 1193 1143 900 521 386 308 301 301 205
    205 437 258 126 77 50 49 49 49 49 35 27 27 12 12

The 12 violations left are met1 and met2 shorts and spacings at six places
in lane 0's cluster of new gates (x = 248 to 293 um, y = 121 to 141 um):
between pins of new gates that stand side by side, and two against the
engine's clock trunk ``clknet_0_clk_core``.

Rounds tried on the leftover violations
---------------------------------------

=====================================================  ============================================
Round (files)                                          Result
=====================================================  ============================================
rip up the named signal nets, route 16 iterations      12 -> 15 after 16 iterations; a second round
(f59af89, in the blend stage's own session)            on the same 10 nets stood at 32 after 6
pad the cells within 1 um of each violation by one     no cell moved (the placer leaves a legal
site, legalize them alone, rip up their nets and the   cell in place); 12 -> 23 after 6 iterations
named nets (65311d8, stage ``eco_route.tcl``)
as above, each cell first pushed half its width onto   5 of 13 cells moved; 12 -> 207, then 207 for
its neighbour (not committed)                          five iterations
=====================================================  ============================================

Every trial was stopped by hand, so no ``6_route.odb`` was written and the
ECO stage, final stage, GDS, views and the ECO sign-offs were not run. The
push step was taken out again; ``eco_route.tcl`` keeps the padding and the
rip-up, says in its comments that they do not yet converge, and fails when
violations remain, so that ``make eco-layout`` now ends with an error in
place of running on.

Reading
-------

Every leftover violation lies among the new gates of lane 0, which the
blend stage places at the centre of their old cone and which the detailed
placer packs into the free sites round it. The router's later iterations
keep working the same six places, and moving single cells there makes
more violations than it removes. The cause to work on is the density of
the new gates in that one cluster, before the first route; run 28 tried
one site of padding on every new gate, which spread the lanes (largest move
32.1 um) but raised the incremental route's overflow from 372 to 613 edges,
and that placement was never routed.
