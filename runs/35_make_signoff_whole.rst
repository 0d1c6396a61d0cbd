35 make signoff from a clean clone, first part
===============================================

``make signoff THREADS=8`` was started at 16:38 in a fresh clone of
25f24a2 with an empty ``build/``, the first whole run of the target. It
builds the engine, the top, the ECO engine and the top's ECO GDS, then runs
``signoff`` on the four configurations and the own checks. The session
ended the run before the top was routed; every stage that finished keeps
its database and key, so the run goes on from there when ``make signoff``
is started again in the same clone. Before the top's ECO stage began, the
clone was pulled to bf34f7f, so that the stage takes the scan link step of
run 34.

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
top detailed route           (running)    iterations equal to run 29's so far
===========================  ===========  =========================================

The engine's final netlist, extracted SPEF, timing report and its three
Liberty views and LEF are the same, apart from path names, as the files of
run 26 that signed off. Each stage of both levels ran once. ``final.tcl``
in particular ran once for the engine, although ``final-top`` asks for
``final-engine`` a second time, which shows the explicit group of f80a33b
in a real build.

Not run
-------

The top's ECO and final stages, the ECO engine, the top's ECO GDS, the four
sign-off runs and the own checks. The run is resumed with ``make signoff``
in the same clone after a pull.
