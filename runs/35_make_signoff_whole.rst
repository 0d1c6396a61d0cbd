35 make signoff from a clean clone, first part
===============================================

``make signoff THREADS=8`` was started at 16:38 in a fresh clone of
25f24a2 with an empty ``build/``, the first whole run of the target. It
builds the engine, the top, the ECO engine and the top's ECO GDS, then runs
``signoff`` on the four configurations and the own checks. Every stage that
finishes keeps its database and key, so the run goes on from there when ``make signoff``
is started again in the same clone. Before the top's ECO stage began, the
clone was pulled to bf34f7f, so that the stage took the scan link step of
run 34. All four builds finished, the engine's sign-off gave SIGNOFF PASS,
and the session ended the run in the top's sign-off.

Stages
------

===========================  ===========  =========================================
Stage                        Wall time    Result
===========================  ===========  =========================================
engine synthesis             16 s         14,288 cells (flow's count)
top synthesis                31 s         run first, since the floorplans read it
engine floorplan to grt      3 min        logs equal to those of run 26's build
engine detailed route        49 min       log equal to run 26's build
engine post-route repair     1 h 54 min   log equal to run 26's build
engine final, GDS, views     1 min        files equal to run 26's
top floorplan to placement   5 min        logs equal to run 29's
top tree and global route    10 min       logs equal to run 29's
top detailed route           66 min       log equal to run 29's
top ECO stage (bf34f7f)      28 min       lines equal to run 34's trials
top final and GDS            2 min        files equal to run 34's trial B
ECO engine to GDS            16 min       files equal to run 32's
top's ECO GDS                1 min
sign-off of mvc_engine       10 min       SIGNOFF PASS, 27 passed
sign-off of mvc_top          (running)    ended by the stop
===========================  ===========  =========================================

The engine's final netlist, extracted SPEF, timing report and its three
Liberty views and LEF are the same, apart from path names, as the files of
run 26 that signed off. The top's final netlist, DEF and SPEF equal those
of run 34's trial B, whose sign-off gave SIGNOFF OPEN with only the rate
goal open; the sign-off itself has not yet run on this build. Its ECO stage
gave::

    ECO after round 2: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.060 ns, hold WNS 0.054 ns
    ECO scan links: 91 buffers and 3 diodes removed
    ECO after the scan links: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.054 ns, hold WNS 0.054 ns

The ECO engine's netlist, SPEF and views equal those of run 32, which
gave SIGNOFF PASS; its first route was clean and its repair step read::

    ECO route: 0 violations and 0 antenna pins left
    ECO routed: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.121 ns, hold WNS -0.002 ns

Each stage of both levels ran once. ``final.tcl``
in particular ran once for the engine, although ``final-top`` asks for
``final-engine`` a second time, which shows the explicit group of f80a33b
in a real build.

Not run
-------

The sign-offs of the top and of both ECO variants (the top's was ended by
the stop) and the own checks. The lock check was not applicable in the
clone's folder, which has no lock beside it::

    SIGNOFF PASS mvc_engine: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

The lock was compared from the project's own checkout in the same session
(``signoff run --only lock``: 2 of 2 items passed). The engine's figures
equal run 26's (setup +0.081 ns, hold +0.016 ns, 21.614 mW, record 16 of
16). The run is resumed with ``make signoff`` in the same clone
after a pull.
