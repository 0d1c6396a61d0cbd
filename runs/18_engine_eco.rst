18 Post-route repair of the engine
==================================

Flow commit 0c8115a, engine RTL of e97f780. Run 16's sign-off failed on
electrical because one net in ``u_rmw`` came out of detailed routing far
longer than its global-route estimate, and the flow had repaired slew and
capacitance on global-route parasitics only. We added a stage between
routing and the final stage (``flow/scripts/eco.tcl``, ``make eco-engine``).
It extracts the routed database at each corner with the kit's rules, runs
``repair_design`` on those parasitics, checks setup and hold, and calls
``repair_timing`` only if the repair broke either. Unchanged cells are
locked while the changed ones are legalized, the nets whose pins changed
lose their wires, and the router finishes them incrementally, with the
antenna rounds of the routing stage.

Run 16's routed database
------------------------

The stage was first run by hand on a copy of run 16's ``6_route.odb``, in a
form that differed only where nothing changes. It resized three drivers
(``_6307_`` and ``_6495_`` from a31oi_1 to a31oi_2, ``u_pixel_in/_420_``
from o21ai_0 to o21ai_1) and routed 13 nets again:

::

    ECO before: 6 pins over the slew limit, 3 over the capacitance limit, setup WNS 0.574 ns, hold WNS 0.067 ns
    u_rmw/_6307_/Y                          1.4919    2.5340   -1.0421 (VIOLATED)
    [INFO RSZ-0039] Resized 3 instances.
    ECO 3 instances changed, 13 nets to reroute, 13 wires removed
    ECO after: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.574 ns, hold WNS 0.067 ns
    u_rmw/_6307_/Y                          1.4909    1.4105    0.0805 (MET)

The detailed route ended with no violation and no antenna.

The first attempts stopped in the router:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(623.99, 158.7) end=(624.45, 268.94), layer met2 on net stat_done

The extraction rewrites every wire as ordered paths. When the router
reworks a region, it reads an ordered path that bends, here a jog next to a
pin extension, as one diagonal wire. It read the same database without
error when nothing had been extracted. Removing the wires of the reported
nets only moved the error to their neighbours, and an internal net
(``u_control/net2082``) failed the same way. The stage now keeps a copy of
the router's own wires while it extracts, and attaches them again
afterwards.

Build at the current flow
-------------------------

The global route has since gained a 20% slew and capacitance margin in its
repair (dec7eb3). A ``make final-engine`` on copies of the engine's build,
which reran global route, detailed route, this stage and the final stage,
gave a routed engine that was already clean, so the stage changed nothing.
It then leaves the routed wires as they are and skips the detailed route:

::

    ECO before: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.581 ns, hold WNS 0.066 ns
    ECO 0 instances changed, 0 nets to reroute, 0 wires removed

Sign-off at 4bdb539 on that build passed every check but two. The
electrical check failed only because its pending row had nothing left under
it, and the record stayed open on its pending row:

::

    PASS  slack        30 of 30 items passed, 65 s
    FAIL  electrical   13 of 14 items passed, 65 s
            fail pending/*: nothing fails under the pending row mvc_engine:electrical: remove the row
    PASS  drc          3 of 3 items passed, 213 s
    PASS  lvs          9 of 9 items passed, 140 s
    OPEN  record       14 of 16 items passed, 0 s
    SIGNOFF FAIL mvc_engine (not signed off): 26 passed; failed: electrical; open: record

With the engine's electrical and record rows taken out of the pending list,
a second whole run with ``--record`` passed and wrote the engine's figures
to ``runs/signoff.csv``:

::

    PASS  electrical   13 of 13 items passed, 54 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mvc_engine: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

=============================  ==================  ==================  ==================
Figure                         Run 16 sign-off     Run 16 after ECO    Run 18 sign-off
                                                   (stage's own)
=============================  ==================  ==================  ==================
slew misses, ss                6                   0                   0
capacitance misses, ss         3                   0                   0
worst slew, ss                 2.534 ns (1.492)    1.411 ns (1.491)    1.461 ns (1.491)
worst capacitance, ss          70.86 fF (40.29)    23.3 fF (26.6)      71.16 fF (72.34)
setup slack, ss                +0.571 ns           +0.574 ns           +0.583 ns
hold slack, ff                 +0.065 ns           +0.067 ns           +0.066 ns
clock latency, skew, ss        1.87, 0.221 ns                          1.89, 0.230 ns
power                          21.081 mW                               21.094 mW
wire length                    623,350 um                              623,188 um
DRC, LVS, antennas             clean               router clean        clean
=============================  ==================  ==================  ==================

Limits are in parentheses. The worst pin of run 18 is ``u_rmw/_6495_/Y``,
30 ps and 1.2 fF inside its limits. The stage's slew and capacitance figures
for this build equal sign-off's, and its setup slack is 2 ps lower.

The engine's slow view was written again from this build. Against run 16's
view, the median arc moved by at most 7 ps and the clock insertion delay
by 3 ps, but single setup constraints moved by up to 0.42 ns
(``pix_data[39]``) and clock-to-output arcs by up to 0.31 ns
(``bus_out_side[14]``), because the engine was routed again from the new
global route. The top must be timed against the new views.

Not checked: ``repair_timing`` and the antenna rounds inside the stage,
since no run needed them. The stage has not run at the top. Run 16's
database after the stage was judged by the stage's own extraction only, not
by sign-off.
