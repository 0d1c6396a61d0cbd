17 The top's global route with a 30 um north channel
====================================================

Flow commit 7a0d01c (north channel 30 um, met5 straps 3.2 um, lockup
latches at engine 0, scan data at three cycles in the flow's constraints),
RTL of e97f780, with the routed engine of run 16. All top figures rest on
the SRAMs' typical-only views and are estimates.

Placement and clock tree
------------------------

Placement of the 8,385 top flops and their logic met timing in the flow's
mode after repair. The clock tree hung the engines and SRAMs on the register
tree as before:

::

    CTS mean register arrival 5.017 ns, engine insertion delay 1.629 ns
    CTS u_engine0/clk_core arrives at 3.652 ns, registers behind it at 5.282 ns

Repair after the tree ended at setup +0.016 ns (worst endpoint
``u_writeout/out_start[0]``) and met the 0.05 ns hold margin. Before the
scan data got three cycles, the hop from the top's last flop to the lockup
latch at engine 0 missed by 2.24 ns at the flow's 12.5 ns.

Note that the engine's slow view gives an insertion delay of 1.629 ns, while
the engine's own sign-off run reads a mean arrival of 1.869 ns at ss. The
top's tree is balanced to the view. Flat timing on routed netlists will show
which figure the top's registers meet.

Global route
------------

Global route ran three rounds of 50 congestion iterations and was in its
fourth after 100 minutes, with about one iteration a minute at the end, so
it was stopped as not converging. The router reports no overflow figure
between rounds. A separate route of the same database with congestion
allowed and 50 iterations, started to find where it sticks, had not ended
either when the session's runs stopped.

No detailed route, GDS, sign-off or flat timing of the top was made.

=============================  ====================  ====================
Figure                         Run 16                Run 17
=============================  ====================  ====================
north channel                  20 um                 30 um (34.5 placed)
band above the engines         278.96 um             265.16 um
setup after the tree (flow)    -0.307 ns             +0.016 ns
hold after the tree (flow)     +0.046 ns             met at 0.05 margin
global route                   stuck, 380 edges      not converged after
                               (0.1, 50 rounds)      3 rounds at 0.2
=============================  ====================  ====================

Not checked: where the remaining overflow lies. The next step is that map,
read before any other change, with a layer adjustment of 0.1 tried on the
top alone, since at 0.1 run 16's route came within 380 edges.
