23 Layout of the blend ECO
==========================

The rounded blend went into the frozen engine as a layout ECO
(``make eco-layout``), started from the frozen ``6_final.odb`` that
``make final-engine`` rebuilt at 871558e. The patched copy of the sources was
synthesised by the flow's own synthesis. Only the three lane modules differ
from the frozen netlist, and the engine grows from 14,288 to 14,492 cells
without buffers (54,213 to 54,751 um2 of logic, flops unchanged at 2,530).

``eco_lane.py`` took 206 gates and 16 sum registers from each lane module.
``eco_blend.tcl`` removed the old sum gates, two placement buffers among
them, and the eight destination delay registers of each lane, put the eight
low sum registers into the removed registers' places, clock leaves and chain
slots, and connected the new gates to the frozen registers by name:

::

    ECO lane 0: 172 gates and 8 registers removed, 206 gates and 8 registers added
    ECO lane 1: 170 gates and 8 registers removed, 206 gates and 8 registers added
    ECO lane 2: 170 gates and 8 registers removed, 206 gates and 8 registers added
    ECO 5 local nets given guides
    ECO cells 20796 before, 20902 after (536 removed, 642 added, 0 moved), cell area 163743 um2 before, 164082 um2 after
    ECO 1396 nets to reroute, 218 wires removed

The detailed placer moved the new gates by 0.2 um on average and 20.1 um at
most. The router started from 7,327 violations, mostly met1 shorts where new
wires crossed old ones, and was clean after 17 iterations. One antenna round
added 10 diodes. The post-route repair on extracted parasitics resized two of
the new normalize gates, whose lane 2 result wires to the write data register
were over the slew limit (``eco_3033_/Y`` at 1.561 ns against 1.479):

::

    ECO before: 4 pins over the slew limit, 2 over the capacitance limit, setup WNS 0.105 ns, hold WNS 0.078 ns
    ECO after: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.105 ns, hold WNS 0.078 ns

Failed attempts
---------------

The first script started the incremental global route before the netlist
edits, as the flow's repair stage does. Ending it then stopped the router
with signal 11 in ``grt::GlobalRouter::updateDirtyRoutes``, after nets had
been destroyed under it. With the start moved after the edits, the route ran,
but the detailed route ended after 45 minutes with ``unrouted nets remain``.
Five new two-pin nets (the D nets of sum registers 8 to 10) had both pins in
one routing tile, and the incremental route gave them no guide. Those nets now
get the li1 and met1 guides of their tiles, as a full global route gives a
local net. A new session also took no guides back from the database
(``EST-0005``), so the level's route stage could not be reused, and the
detailed route runs in the same session as the patch.

Sign-off
--------

The variant ``eco`` of the engine's configuration ran in the patched copy
with ``-j 4``. The lock check, which the copy cannot run, passed from the
project's root. The first whole run:

::

    FAIL  frozen       5 of 8 items passed, 78 s
            fail placement: 2 changes: u_rmw.g_lane[0].u_blend.place1927 (removed), u_rmw.g_lane[0].u_blend.place1955 (removed)
            fail logic: 2 changes: u_rmw.stage_source[0][55] (its cell or an input differs), u_rmw.stage_tag[0][35] (its cell or an input differs)
            fail listed: 2 frozen.except names that match no change: u_rmw.g_lane*.u_blend.eco*, u_rmw.g_lane*.u_blend.biased*
    PASS  equiv        5 of 5 items passed, 187 s
    PASS  slack        30 of 30 items passed, 189 s
    PASS  drc          3 of 3 items passed, 320 s
    PASS  lvs          9 of 9 items passed, 156 s
    PASS  gatesim      16 of 16 items passed, 929 s
    PASS  mutants      2 of 2 items passed, 1310 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mvc_engine-eco: run once with --record, and commit it
    SIGNOFF FAIL mvc_engine-eco (not signed off): 26 passed; failed: frozen, record; not applicable: lock, macros, rebuilt, levels, goals, faults

The ports, pins, pin order and outline equal the frozen database's. The
except list then named the two placement buffers and the two scan successors
of removed registers, and lost the two names that matched nothing. The copy
of the sources now takes ``runs/`` as well, so that the record has a row to
compare with.

A second whole run with ``--record`` gave SIGNOFF PASS and wrote the ECO
variant's figures to ``runs/signoff.csv``:

::

    PASS  frozen       8 of 8 items passed, 76 s
    PASS  equiv        5 of 5 items passed, 168 s
    PASS  slack        30 of 30 items passed, 269 s
    PASS  drc          3 of 3 items passed, 311 s
    PASS  lvs          9 of 9 items passed, 513 s
    PASS  bench        11 of 11 items passed, 557 s
    PASS  rtl          5 of 5 items passed, 667 s
    PASS  gatesim      16 of 16 items passed, 917 s
    PASS  mutants      2 of 2 items passed, 1324 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mvc_engine-eco: 27 passed; not applicable: lock, macros, rebuilt, levels, goals, faults, record

A third run, by ``make eco-signoff`` with that row committed, passed the
lock check from the project's root and the record in the copy:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mvc_engine-eco: 28 passed; not applicable: lock, macros, rebuilt, levels, goals, faults

The frozen check counted 642 cells added, 536 removed and none resized or
moved, and 2,880 nets routed again. The equivalence check proved all 2,530
registers and 261 outputs of the layout against the synthesised patched RTL.

========================  ===================  ===================
Figure                    Frozen engine        ECO engine
========================  ===================  ===================
cells (fill, taps aside)  17,692               17,808
logic cells               14,934               15,040
flip-flops and latches    2,534                2,534
diodes                    224                  234
cell area                 163,743 um2          164,112 um2
setup slack, ss           +0.116 ns (flow)     +0.105 ns (flow), +0.166 ns (sign-off)
hold slack, ff            +0.085 ns (flow)     +0.078 ns (flow), +0.060 ns (sign-off)
normalize stage, ss       +9.984 ns (lane 2)   +2.713 ns (lane 2)
wire length               636,571 um           648,146 um
power, workload           21.74 mW             21.85 mW
DRC, LVS, antennas        clean                clean (sign-off)
scan chains               633, 633, 633, 631   633, 633, 633, 631
========================  ===================  ===================

The frozen wire length, power and DRC are the sign-off figures recorded at
e3514cc in ``runs/signoff.csv``. The frozen database rebuilt here has the
same cell area and was not signed off again. The flow's figures come from each build's own final
report. The normalize stage is timed from each build's own slow SPEF, from
the sum registers of each lane (lanes 0 and 1: +10.299 and +10.319 ns
frozen, +3.976 and +4.106 ns after the ECO). Lane 2 now keeps 2.7 ns, less
than the 4 ns that the plan reserved, because its area-mapped result gates
(``a21oi_1``, ``nor3_1``) drive a 32 fF wire to ``tb_p0_wdata[4]``. Every chain of the ECO netlist
flushes (``make check-eco_scan_shift``).

Checks seen to fail
-------------------

- ``eco_blend.tcl`` stopped with ``lane 0: 9 registers go but 8 come`` on a
  lane patch with one product register taken out of its kept list.
- ``scan_shift.py`` failed chain 1 (``u_rmw/stage_source[0][111]$_DFF_P_
  drives 0 scan paths after 60 flops``) on a netlist of the ECO in which the
  scan input of lane 0's ``sum[0]`` was tied low.

Not run
-------

The top's ECO variant was not run. No routed top exists in this build, so
``make eco-top-gds`` and the ``mvc_top-eco`` configuration are untested
beyond its design check in the patched copy. The frozen engine and the ECO
engine were not compared by flat timing at the top.
