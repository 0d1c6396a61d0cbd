16 Engine at the new outline, and the top's first global route of it
====================================================================

Flow commit f2a9f0d, RTL of e97f780. The engine was rebuilt to the outline
of run 15 (901.60 x 269.28 um) through GDS, and a whole ``signoff run`` was
made on it. The top was placed and its clock tree built against the routed
engine's views, then globally routed. Top figures rest on the SRAMs'
typical-only views and are estimates.

Engine
------

The engine's own flow met timing with room at the new aspect:

::

    REPORT mvc_engine 6_final slow: setup WNS 0.557 ns, TNS 0.00 ns, hold WNS 0.444 ns
    REPORT mvc_engine 6_final fast: setup WNS 1.196 ns, TNS 0.00 ns, hold WNS 0.063 ns

Sign-off passed 26 checks and failed two:

::

    FAIL  electrical   9 of 13 items passed, 61 s
            fail slew/func/ss_100C_1v60: 6 pins over; worst u_rmw/_6307_/Y 2.534 ns (at most 1.492)
            fail capacitance/func/ss_100C_1v60: 3 pins over; worst u_rmw/_6307_/Y 70.86 fF (at most 40.29)
    FAIL  record       14 of 16 items passed, 0 s
            fail power_mw: 21.081, recorded as 20.556 (within 0.411)
            fail wire_length_um: 6.2335e+05, recorded as 5.4165e+05 (within 1.08e+04)
    SIGNOFF FAIL mvc_engine (not signed off): 26 passed; failed: electrical, record

=============================  ===========================  ===========================
Figure                         Run 12 (703.80 x 342.72 um)  Run 16 (901.60 x 269.28 um)
=============================  ===========================  ===========================
setup slack, ss                +0.521 ns                    +0.571 ns
hold slack, ff                 +0.056 ns                    +0.065 ns
clock latency, ss              1.48 ns                      1.87 ns
clock skew                                                  0.221 ns
utilization (sign-off's)       70.5%                        71.4%
power                          20.6 mW                      21.1 mW
IR drop                                                     0.007%
DRC, LVS, antennas             clean                        clean
=============================  ===========================  ===========================

The slew and capacitance misses sit on one net in ``u_rmw``, whose routed
capacitance came out far above its global-route estimate. The flow repairs
slew and capacitance only on global-route parasitics. A repair on extracted
parasitics after detailed routing is the fix. It was not run here, because
any change to the routed engine changes the views that the top was being
routed against. The record figures moved with the outline and are recorded
again with the next passing run. Both stand in ``signoff/pending``.

Top
---

After the clock tree, setup was -0.307 ns at ss (TNS -1.00 ns, four
endpoints in ``u_regs``) and hold +0.046 ns at ff, against -1.056 ns in
run 13. Global route ran one round of 50 congestion iterations in about
25 minutes and went on into a second, so it was stopped. Three short routes
of the same database with congestion allowed and 50 iterations showed where
it stuck:

=====================  ===================================
Layer adjustment       Overflow after 50 iterations
=====================  ===================================
0.2 (the flow's)       stopped at iteration 37
0.1                    380 edges (met2 33, met3 225, met4 122)
0.05                   350 edges
=====================  ===================================

Every overflowing gcell lay in the north channel above the primitive store
(x 2,600 to 3,300 um), where the store's port 1 data runs west to the list
builder, which the placer puts west of the glyph store. Run 15 had cut that
channel from 30 to 20 um.

Changes for the next top run (commit 3b312ba): the north channel is 30 um
again, the met5 straps are 3.2 um wide (the second review found 2.2% of
drop from the straps' ends alone at 1.6 um, over the top's 2.0%), the lockup
latches are placed at engine 0's ``scan_in`` pins past the repeaters in
front of them, and sign-off feeds the top at the die-edge ends of its met5
straps instead of along their length.

Not run: the top's detailed route, GDS and sign-off, the engine's
post-route repair.
