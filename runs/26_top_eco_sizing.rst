26 Engine output buffers on main, and the top's own ECO stage
==============================================================

This run took the engine with its output buffers held at their pins (run
25's trial, 30e162b) onto main, built the top on it with ``make`` in
``build/`` at 8 threads, and gave the top an ECO stage of its own
(``eco_top.tcl``, 85be166). The RTL is that of 8c349d2. Every top figure
rests on the SRAMs' typical-only views and is an estimate.

Engine
------

``make`` found the engine's stages up to its ECO stage current, since the
trial of run 25 had been built in the same folder from the same files, and
ran the final stage again, which wrote the same database. The engine's
sign-off passed, and its record was renewed with ``--record``::

    SIGNOFF PASS mvc_engine: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    figures: ... wire_length_um=6.6253e+05 power_mw=21.614 period_ns=12.5 setup_slack_ns=0.081039 hold_slack_ns=0.0161 ...

After the top's build had run the engine's final stage again (a new GDS
date), the engine was signed off a second time, with the record compared::

    SIGNOFF PASS mvc_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Top through detailed route
--------------------------

=====================================  ======================  ======================
Stage                                  run 24 (aadd684)        run 26
=====================================  ======================  ======================
placement, setup WNS                   not kept                +0.262 ns
registers moved off upper tree nets    none                    3
global route overflow                  0                       0
pins over the slew limit, global route 68                      21
global route setup / hold WNS          +0.01 / +0.05 ns        +0.01 / +0.09 ns
detailed route                         2 left at iteration 24  clean at iteration 19
antenna nets after the route's rounds  not kept                3
=====================================  ======================  ======================

On the routed parasitics the route-only ECO stage of run 24 read::

    ECO before: 24 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.112 ns, hold WNS -0.127 ns

The setup miss of review row 27 is gone. Hold now fails at the top's east
pins: engine 3's pass-through outputs leave the engine sooner since its
output buffers stand at the pins, and 98 ``bus_out_data`` ports missed by
up to 0.093 ns at ff, although global route had read +0.09 ns::

    bus_out_data[10] (output)               1.823    1.730   -0.093 (VIOLATED)

After that stage's own route and antenna round the same extraction read
63 pins over the slew limit.

The top's ECO stage
-------------------

The new stage repairs on extracted parasitics without ``repair_design``.
Three trials, each from a routed database in a scratch folder:

1. On run 24's routed top, 41 drivers one or two sizes up and 39 buffers
   beside engine and SRAM pins. The first count of nets to route again was
   2,162, because an engine or SRAM with one pin moved to a new net lost
   the wires of all its nets. Counted pin by pin it was 179. The route then
   stood at 7,420 violations after its first iteration and 2,314 after the
   seventh, all within x = 2,400 to 2,550 um and y = 950 to 1,050 um, the
   fetch unit's rows under the bin lists' pin edge. Stopped.
2. On run 26's routed top, drivers resized only where the larger cell fits
   in the free sites beside it (8), no new buffers, and hold repaired with
   0.1 ns (177 buffers). The route went from 910 to 49 violations and
   stayed there, all within x = 2,400 to 2,440 um. Stopped.
3. As 2, with the 2,610 cells and 2,347 nets in the 100 um of rows under
   the bin lists held as they are, and hold repaired with 0.05 ns.

Trial 3 is the committed stage. It ran at 8 threads from the same
database, views and scripts that ``make`` uses, and its database was put
into ``build/`` under the stage key that ``make`` computes::

    ECO 2610 cells and 2347 nets under the bin lists held
    ECO 4 drivers resized in place, 7 nets left (u_prim_store/net19951 u_bin_lists/net14513 u_bin_lists/net19458 clknet_5_28__leaf_clk_core_regs u_bin_lists/net14624 u_binner/u_fetch/_01234_ u_prim_store/net23533)
    [INFO RSZ-0032] Inserted 123 hold buffers.
    ECO 247 instances changed, 256 nets to reroute, 0 wires removed
    ECO after: 70 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.112 ns, hold WNS 0.096 ns

Its route was clean after 5 iterations and each antenna round ended clean,
with no antenna net left. The 70 pins are on 10 nets: three hold buffers
(``dlygate4sd3_1``) 60 to 75 um from the ``out_`` slice registers of
engine 1 at up to 0.916 ns, address and data nets of the primitive store
and the bin lists in the held rows (one with 40 loads at 0.701 ns), two
clock leaf nets driven by ``clkbuf_16``, and two logic nets. The flow's
report of the final database::

    REPORT mvc_top 6_final: setup WNS 0.112 ns, TNS 0.00 ns, hold WNS 0.073 ns, utilization 52.2%

Sign-off
--------

The engine was signed off first, then the whole top (-j 8)::

    FAIL  antenna      1 of 2 items passed, 177 s
            fail pending/*: nothing fails under the pending row mvc_top:antenna: remove the row
    OPEN  electrical   15 of 19 items passed, 188 s
            fail slew/func/ss_100C_1v60: 82 pins over; worst u_out_slice1/beat_data[33]$_DFF_P_/D 0.9161 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 4 pins over; worst u_out_slice1/beat_data[33]$_DFF_P_/D 0.5354 ns (at most 0.5)
    FAIL  slack        36 of 37 items passed, 190 s
            fail pending/*: nothing fails under the pending row mvc_top:slack: remove the row
    FAIL  clocks       10 of 11 items passed, 375 s
            fail pending/*: nothing fails under the pending row mvc_top:clocks: remove the row
    PASS  lvs          12 of 12 items passed, 822 s
    PASS  drc          3 of 3 items passed, 1342 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=32093 ... wire_length_um=3.8689e+06 power_mw=228.25 period_ns=12.5 setup_slack_ns=0 hold_slack_ns=0.073125 ...
    SIGNOFF FAIL mvc_top (not signed off): 25 passed; failed: antenna, slack, clocks; open: electrical, goals, record; not applicable: frozen, rebuilt, faults

Antenna, slack and clocks now pass, and their pending rows were removed.
The setup slack of 0 is the lockup latch ``scan_lockup_3``, which borrows
1.691 ns in the functional mode. The power counts each engine at the
21.61 mW of its own run, which run 24's 137.51 mW did not.

=====================================  ======================  ======================
Sign-off item                          run 24 (aadd684)        run 26
=====================================  ======================  ======================
setup at ss                            -0.119 ns, 8 endpoints  met
hold at ff                             -0.025 ns, 2 endpoints  +0.073 ns
pins over the slew limit at ss         284                     82 (10 nets)
pins over the slew limit at tt         4                       4
capacitance                            1 SRAM output           none
antenna nets                           1                       0
register clock pins over 150 ps at tt  3                       0
=====================================  ======================  ======================

The own checks on the same files: bus latency, floorplan, four-state, pin
order and scan shift pass. The clock-tree check fails at ss on engine 0,
whose mean clock arrival is 0.309 ns before the top's registers against
0.3 ns (engines 1 to 3 within 0.214 ns, and every engine within 0.099 ns
at ff). Flat timing meets setup and hold at both corners and misses four
budgets: ``bus_in_`` (144 pins, engine 0 at 7.672 ns outside the engine
against 7.5), ``bus_out_`` (the 98 ports that took hold buffers, 8.102 ns
against 7.5), engine 0's ``scan_in`` as before, and the tile-buffer read
data (45 pins, up to 4.409 ns against 3.5). A second whole top sign-off run, with the three pending rows removed,
gave::

    SIGNOFF OPEN mvc_top (not signed off): 28 passed; open: electrical, goals, record; not applicable: frozen, rebuilt, faults

ECO build
---------

``eco_blend.tcl`` stopped on the new frozen engine: antenna diodes on lane
0's sum nets counted as loads outside the lane, so its cone lost the gates
behind them::

    Error: eco_blend.tcl, 334 lane 0: u_rmw/g_lane\[0\].u_blend/destination_delayed\[0\]$_DFF_P_ drives logic outside the lane

Diodes are no longer counted as loads (c01b76e). The patch then applied
(170 gates and 8 registers out, 206 gates and 8 registers in, per lane),
but its route of 1,404 nets fell only from 17,219 violations to 5,420 in
15 iterations at 4 threads, mostly met1 shorts at x = 180 to 280 um and
y = 220 to 260 um, 10 to 50 um under the engine's north edge. Run 23's
route on the old frozen engine went from 7,327 to none in 17. It was
stopped. The cause was not found.

Not run
-------

The ECO build to its end, the ECO engine's sign-off on the new frozen
engine, the top's ECO variant, and the own checks (flat timing, clock
tree, scan shift) on this top.
