32 ECO build routed and signed off on the new frozen engine
===========================================================

The blend ECO was taken through ``make eco-layout`` at 8 threads on the
frozen engine of run 26 and the lane patch of run 23, four times, each with
the scripts of the commit named below. The last build was signed off as the
engine's variant ``eco``, and the top's ECO variant was run for the first
time.

Cause of the stalled route
--------------------------

The detailed placer had packed each lane's 206 new gates into the free
sites nearest their centre. Measured in windows of 10 by 10.88 um round
each cell, on trials at placement (3 threads):

===========================================  ===============  ============
Placement                                    Mean density     Signal pins
===========================================  ===============  ============
old gates, frozen engine                     0.631 to 0.682   33.5 to 37.6
new gates, detailed placer alone (run 31)    0.755 to 0.790   43.2 to 44.7
new gates, one site of padding each          0.626 to 0.664   33.9 to 35.7
new gates, global placement at 0.70          0.609 to 0.625   29.8 to 33.2
===========================================  ===============  ============

Padding moved gates up to 32.1 um and the estimated setup slack after the
global route fell to -1.43 ns. The global placement of the new gates alone,
every other cell locked, kept it at +0.38 ns (f843126).

Builds
------

=====  ===========  ================================================================
Build  Scripts      Result
=====  ===========  ================================================================
A      f843126      first route clean at iteration 9 (17 min); eco.tcl left
                    ``eco_2933_`` over its slew and capacitance limits
B      1e09b56      new gates repaired on the global route, first route clean;
                    ``repair_antennas`` stopped with signal 11
C      b112feb      own diodes (5); eco.tcl changed 12 cells and its route stood at
                    989 violations after 9 iterations, stopped
D      (trial)      new registers repaired too; eco.tcl found no pin over but put 5
                    hold buffers in, and its route stood at 376 after 9 iterations,
                    stopped
E      921aa4d      as D, with eco_route.tcl writing ``6_eco.odb`` and eco.tcl not
                    run; clean, signed off
=====  ===========  ================================================================

Build A's sign-off failed on electrical (``eco_2933_``, an xnor2_2 after
eco.tcl, driving 81.33 fF over 140 um to the sum register that stays,
1.567 ns at ss against 1.493), on frozen (the exception list still named the
previous frozen engine's two scan successors) and on the record (wire
length). The new frozen engine has four registers that follow removed ones
in the chains, and the list now names them (1e09b56).

``repair_antennas`` crashed in ``setDiodeLoc`` on a null instance, with or
without a global route in the session and with three spare diode
instances added; the stage now puts its own diodes at the reported pins
(b112feb). In build C the new sum registers, which take the chain slots of
removed registers, drove ``sum[7]`` back over 120 um, with 7 pins over the
slew limit on the routed parasitics. In build D eco.tcl's repair of the
whole level put hold buffers on frozen registers (``u_pixel_in``'s spare
bits, -0.002 ns on its own extraction), which the frozen table does not
allow. In both, its incremental route, without congestion allowed, took up
hundreds of nets round lane 0. Build E repairs every new cell on the global
route, runs no repair of the level and checks the routed result instead::

    ECO before sizing: 21 pins over the slew limit, 8 over the capacitance limit
    [INFO RSZ-0039] Resized 17 instances.
    [INFO RSZ-0038] Inserted 7 buffers in 8 nets.
    ECO after sizing: 0 pins over the slew limit, 0 over the capacitance limit
    first route: 2532 1534 1373 784 390 155 141 105 85 65 48 45 45 0
    ECO antenna round 1: 4 pins, 4 diodes on 4 nets
    ECO routed: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.121 ns, hold WNS -0.002 ns

Run 31's padding rounds never reached the placer: ``get_cells`` was given
the list of escaped names and found none of them (13 STA-0349 warnings),
so "the placer leaves a legal cell in place" in that record is wrong.
eco_route.tcl now passes the names one at a time.

Sign-off
--------

A whole run with ``--record`` in the patched copy (build E's files)::

    PASS  frozen       8 of 8 items passed, 77 s
    PASS  electrical   13 of 13 items passed, 66 s
    PASS  slack        30 of 30 items passed, 66 s
    PASS  drc          3 of 3 items passed, 263 s
    PASS  lvs          9 of 9 items passed, 202 s
    PASS  gatesim      16 of 16 items passed, 627 s
    PASS  mutants      2 of 2 items passed, 874 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mvc_engine-eco: 27 passed; not applicable: lock, macros, rebuilt, levels, goals, faults, record

With those figures committed (4f9b99b), ``make eco-signoff`` ran the lock
check from the project's root and the whole variant again::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1069 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mvc_engine-eco: 28 passed; not applicable: lock, macros, rebuilt, levels, goals, faults

=======================  ===================  ===================
Figure (sign-off)        Frozen engine        ECO engine
=======================  ===================  ===================
cell area                162,130 um2          162,626 um2
setup slack, ss          +0.081 ns            +0.077 ns
hold slack, ff           +0.016 ns            +0.014 ns
wire length              662,531 um           673,015 um
power, workload          21.61 mW             21.69 mW
=======================  ===================  ===================

The frozen check counted 649 cells added, 534 removed, none resized or
moved, and 1,836 nets routed again. The routed ECO engine is drawn in
``mvc_engine_eco_route.png``. The four chains of the ECO netlist
flush (``scripts/scan_shift.py`` with ``--engine-netlist``, 633, 633, 633
and 631 flops, each with its lockup latch).

Top's ECO variant
-----------------

Its first run stopped at the frozen check (``frozen.start is the final
layout itself``), because the variant took the frozen top's own database,
and at lvs (``inside/mvc_engine: nothing shows that this macro is clean``),
because the run in the patched copy finds no sign-off run under that copy's
``build/``. ``make eco-top-gds`` now also reads the top's DEF again with the
ECO engine's abstract into ``build/eco/mvc_top/6_final.odb``, which the
variant takes as its layout, so that the check compares it with the frozen
top, and the variant's macro names the ECO engine's report (4f9b99b). A
whole run with ``--record`` at 8 threads::

    PASS  frozen       7 of 7 items passed, 246 s
    PASS  slack        36 of 36 items passed, 220 s
    PASS  lvs          12 of 12 items passed, 1067 s
            note: black boxes, not checked inside: mvc_engine (passed in .../build/signoff/mvc_engine-eco/report.json)
    PASS  drc          3 of 3 items passed, 1801 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mvc_top-eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, faults, record

The frozen check found no cell added, removed or moved and no net routed
again. The only open item is the rate goal, pending as in the top's own
run. Setup is 0.000 ns on the borrowing scan lockup latch as in run 30,
hold +0.0057 ns at ff (+0.0059 in run 30), port skew 0.469 ns and power
230.00 mW, all estimates on the SRAMs' typical-only views. This run's
record was written, not compared; the next whole run compares it.

The top's own sign-off ran again whole at 6 threads after its database had
moved from ``mvc_top.toml`` to ``mvc_top_base.toml``, on run 30's files::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN mvc_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Not run
-------

``make signoff``. The first sign-off of each variant ran the command
directly with ``--record``. Flat timing, the four-state check and the
clock-tree check were not run on the ECO netlist. The hold of -0.002 ns
that the flow's own extraction reads on ``u_pixel_in``'s spare bits at ff
is met at sign-off (+0.014 ns with 5% OCV) and was left.
