39 Both levels laid out again with the RTL changes
==================================================

The engine's pixel intake mend (069dc6a) changes the engine's RTL, and the
fetch scheduler's fix (700ff94) the top's, so both levels, the ECO engine and
the top's ECO GDS were built again from an empty ``build/`` with
``THREADS=8``: ``make final-engine`` from 07:43, ``make final-top`` and
``make eco-layout`` from 08:37. Every top figure rests on the SRAMs'
typical-only views and is an estimate.

Floorplan
---------

The engine's synthesis gives 118,606 um2 (118,854 before) and the top's own
cells 313,030 um2 (311,053). Neither moves a snapped edge: the die stays
3,787.64 x 1,515.00 um and the engine 901.60 x 269.28 um. The engine's
floorplan, written again once the top's synthesis had changed, is the same
database as before, so no engine stage after it ran twice.

Engine
------

===========================  =========================================
Stage                        Result
===========================  =========================================
floorplan to global route    4 min, no overflow
detailed route               35 min, clean; 14 diodes in one antenna round
post-route repair            4 drivers resized for slew, 18 nets routed
                             again; setup +0.267 ns, hold +0.063 ns
sign-off (``--record``)      SIGNOFF PASS, 27 passed
sign-off                     SIGNOFF PASS, 28 passed
===========================  =========================================

The repair stage read, on extracted parasitics::

    ECO before: 13 pins over the slew limit, 4 over the capacitance limit, setup WNS 0.109 ns, hold WNS 0.063 ns
    ECO 4 instances changed, 18 nets to reroute, 18 wires removed
    ECO after: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.267 ns, hold WNS 0.063 ns

ECO engine
----------

The blend ECO on the new engine took 171, 170 and 184 gates and 8
registers out of the three lanes and put 206 gates and 8 registers into
each (lane 2 also lost buffers on its sum nets at the engine's top scope).
Its first route and one antenna round (2 diodes) left it clean::

    ECO routed: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.266 ns, hold WNS 0.063 ns

Its sign-off first failed only the frozen check, whose exceptions still
named the old layout's scan successors. The 15 placement and wire buffers
that the ECO removes and the two registers that now follow a new sum
register in the chains replaced them (e24f1ba), and the frozen check
passed 8 of 8. The whole run then gave SIGNOFF PASS, 28 passed.

Top
---

==========================  ================================================
Stage                       Result
==========================  ================================================
placement                   7 min
clock tree                  setup +0.125 ns after its repair
global route                no overflow (met1 30.0%, met2 25.8%, met3
                            21.4%, met4 6.0%), 4,664,717 um; setup -0.032
                            ns, hold +0.031 ns after its repairs
detailed route              69 min; clean after iteration 14, one violation
                            left after the two antenna rounds
ECO stage                   see below
==========================  ================================================

The ECO stage's first run read 42 pins over the slew limit and setup
-0.092 ns on the routed parasitics. Two of the nets over were leaf nets of
the register tree, and no larger driver helped them, so the sizing put a
``buf_8`` repeater into ``clknet_5_20__leaf_clk_core_regs``. That delayed
every register behind it::

    ECO before: 42 pins over the slew limit, 0 over the capacitance limit, setup WNS -0.092 ns, hold WNS 0.052 ns
    ECO repeater eco_repeater_0 on clknet_5_20__leaf_clk_core_regs at (3253.4, 773.8) um
    ECO after: 19 pins over the slew limit, 0 over the capacitance limit, setup WNS -1.075 ns, hold WNS -0.578 ns

The stage was stopped, and its sizing now leaves nets of signal type
``CLOCK`` to the tree (52a1cc3). Run again::

    ECO sizing: 14 drivers resized or repeaters added, 0 of them left to legalization, 2 nets left (clknet_5_28__leaf_clk_core_regs clknet_5_20__leaf_clk_core_regs)
    ECO after: 15 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.082 ns, hold WNS 0.053 ns
    ECO scan links: 90 buffers and 6 diodes removed
    ECO after the scan links: 14 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.082 ns, hold WNS 0.053 ns

The 14 pins are the loads of the two tree nets. Each net's driver stands
above an engine (engine 3 at (3261, 774) um, engine 2 at (2324, 774) um),
and the tree's split pass put one or two of its clock buffers half way to
the far loads, just below that engine (``clock_split_365`` and ``366`` at
y = 483 um, ``clock_split_377`` at y = 480 um). The engines block met1 to
met4, so each net runs round its engine. Run 35's top ended its ECO stage
with no pin over the slew limit.

A trial that moved each far split buffer to a tree net on its own side,
the one within 150 um whose arrival was nearest its own, was stopped after
its choices: the nearest arrivals were 0.46 and 1.04 ns later than the
buffers' own, and one buffer found no net at all::

    ECO clock branch clock_split_377 from clknet_5_28__leaf_clk_core_regs to clknet_leaf_429_clk_core_regs, arrival 8.224 ns against 7.188, 131 um away
    ECO clock branch clock_split_366 from clknet_5_20__leaf_clk_core_regs to clock_split_365_net, arrival 7.584 ns against 7.125, 64 um away
    ECO clock branch clock_split_365 left on clknet_5_20__leaf_clk_core_regs: no tree net within 150 um

The build was put back to the stage's second run. The mend belongs in the
tree's split pass, where a far group across an engine would be fed from
its own side; that needs the top laid out again from its clock tree and was
not run.

Sign-off
--------

Each configuration ran first with ``--record``, whose figures went into
``runs/signoff.csv`` (2974025 for the engines, 2600b07 for the tops), and
then again comparing with them, into ``build/signoff/<name>/`` as
``make signoff`` does. The record runs left the record check out; the
comparing runs passed it (18 of 18 items at each top). The lock check,
which the patched copy cannot run, passed 2 of 2 from the checkout for
both ECO variants.

=================  ================================================================
Configuration      Verdict
=================  ================================================================
mvc_engine         SIGNOFF PASS, 28 passed
mvc_engine-eco     SIGNOFF PASS, 28 passed
mvc_top            SIGNOFF OPEN, 28 passed; open: clocks, electrical, goals
mvc_top-eco        SIGNOFF OPEN, 28 passed; open: clocks, electrical, goals
=================  ================================================================

The top's open items::

    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 14 pins over; worst clock_split_377/A 0.6511 ns (at most 0.5), clock_split_366/A 0.5587 ns (at most 0.5)
    OPEN  clocks       8 of 10 items passed
            fail slew/func/tt_025C_1v80: 166.64 ps (at most 150), u_writeout/skid_data[78]$_DFFE_PP_/CLK; 57 of 8688 pins over
    OPEN  goals        2 of 4 items passed

The clock pin at 166.64 ps is fed through ``clkbuf_leaf_385``,
``clock_split_152`` and ``clkbuf_5_29``, not through the split buffers
below the engines; the cause of the 57 pins was not traced. The reset's
crossing entry in shift mode now takes the synchroniser scheme (9d8ad0d),
and the crossings check passed 4 of 4.

=====================  ==============  ==============  ==============  ==============
Figure                 run 35 engine   run 39 engine   run 35 top      run 39 top
=====================  ==============  ==============  ==============  ==============
setup slack, ss        +0.081 ns       +0.264 ns       0.000 ns        0.000 ns
hold slack, ff         +0.016 ns       +0.063 ns       +0.005 ns       +0.0525 ns
power, workload        21.61 mW        21.09 mW        229.63 mW       227.56 mW
wire length            662,531 um      631,924 um      3,867,316 um    3,861,642 um
cells, synthesis       14,903          14,965          32,093          32,373
=====================  ==============  ==============  ==============  ==============

The top's setup figure of 0.000 ns is the scan lockup latch that borrows
time; its worst register path reads +0.082 ns in the flow's ECO stage. The
ECO engine gives setup +0.262 ns, hold +0.063 ns and 21.18 mW, and the
top's ECO variant hold +0.0557 ns and 227.90 mW.

Own checks
----------

``make checks`` on these files: 10 of 12 pass. Flat timing meets setup
and hold in both modes at both corners (hold +0.043 ns at ff) and misses
two budgets::

    FAIL  budget: scan_in (in), 1 pins over, worst u_engine0/scan_in[3] with 8.644 ns outside the engine against 8.125 ns  [func slow]
    FAIL  budget: tb_p0_rdata, tb_p1_rdata (in), 68 pins over, worst u_engine1/tb_p1_rdata[19] with 4.887 ns outside the engine against 3.500 ns  [func slow]

With the ECO engine: ``scan_in[3]`` 8.640 ns and 67 read-data pins up to
4.882 ns. The ``bus_in_`` (7.450 ns against 7.5) and ``out_ready`` (4.399
against 5.0) budgets that run 35 missed are met. The clock-tree check gives
engines +0.064 to +0.291 ns from the top's registers at ss and within
0.093 ns at ff, and SRAM clock pins within 0.433 and 0.151 ns. The scan
shift flushes four engine chains of 633 flops and four top chains of 4,700
to 4,703 flops, and the floorplan check passes 32 items (utilization
51.5% and 46.0% at the floorplans).

Not run
-------

``make signoff`` was not run whole on this layout; its build targets,
its four sign-off commands and ``make checks`` were run one by one. The
scan_in[3] miss and the 57 clock pins were not traced to a cause.
