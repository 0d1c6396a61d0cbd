40 Top laid out again from its clock tree
=========================================

Run 39's top missed three limits that run 35's had met: 14 clock pins over
the 0.5 ns slew limit at ss on two tree nets that ran round engines 2 and
3, 57 register clock pins over 150 ps of clock slew at tt, and in flat
timing the engines' ``tb_`` read-data budget and engine 0's ``scan_in[3]``
budget. The top was laid out again from its clock tree with the mended
``cts_top.tcl`` (fa03f60) and ``eco_top.tcl`` (27e5fad), with
``THREADS=8``; placement, the engine and the ECO engine were unchanged,
and their stages did not run again. Every top figure rests on the SRAMs'
typical-only views and is an estimate.

Causes
------

Traced on run 39's files before any change:

- The two nets over the ss limit: ``clock_split_365``, ``366`` and ``377``
  stood at y = 478 to 481 um, just below engines 2 and 3 (the engine row
  spans y = 489.6 to 758.9 um), while their nets' drivers stood at
  y = 772 um above them. The engines block met1 to met4, so the routes ran
  round the engines; the placement estimate read 0.23 ns at those pins, the
  global-route estimate 0.48 to 0.50 ns and sign-off 0.56 to 0.65 ns.
  Eighteen clock nets crossed the row, among them eight feeds to the tile
  buffers' clock pins.
- The 57 pins at tt: four leaf nets of ``u_writeout``'s skid registers, 390
  to 445 um across with 17 to 23 pins each, read 157 to 167 ps. No leaf
  net under 300 um across read over 145 ps. The global-route estimate of
  these pins came within 0.01 ns of sign-off's.
- The two budgets: the tile buffers' read registers below the engine row
  were clocked up to 2.5 ns after the registers' mean, behind up to 16
  split buffers. ``u_tbuf1/p1_rdata[19]`` was clocked at 9.683 ns against
  the engines' mean of 7.234, so its data left 4.887 ns after the engine's
  registers' mean against the budget of 3.5. Chain 3 of the top ends at
  ``u_tbuf3/p1_rdata[10]``, clocked at 8.420 ns, whose scan path reached
  ``scan_lockup_3`` late enough to borrow 2.52 ns of the latch, so the
  latch's output reached ``u_engine0/scan_in[3]`` 8.644 ns after the
  engine's mean against 8.125. The SRAM read path into the read register
  had 6.892 ns of setup slack in flat timing, so it did not need the late
  clock.

The tree
--------

``cts_top.tcl`` now takes the registers below the engine row off the net
before the builder runs, so that no net of the builder's tree crosses the
row. They are fed like the macros, in groups of at most 16, at the
registers' mean arrival. A feed whose tap and pins lie on opposite sides
of the row runs along y to 10 um off the row, along x to the corridor that
makes the run shortest (between the engines at x = 952.0, 1893.6 and
2835.2 um, or beside the outer ones at 20.2 and 3767.1 um), through it and
along x to the pins, with a buffer at each corner. Leaf nets of registers
over 250 um across are split in two after the split pass, after the
register moves and after the feeds; register moves keep each tap's loads
within 250 um; port registers that find no tap near the mean are fed; at
most four clock gates hang on one tap; a feed to more than four pins ends
in a clkbuf_16; and feeds move in six rounds.

The stage was judged on global-route parasitics, with the global-route
estimate checked against run 39, whose estimate read within 0.01 ns of
sign-off at tt and up to a tenth below the routed figure on straight nets
at ss. Three trials were stopped after global route:

========================================  ==========================================
Trial                                     Global-route estimate, and what followed
========================================  ==========================================
leaves split after the split pass only    register moves widened leaves to 850 um;
                                          six read 150 to 200 ps at tt. Split again
                                          after the moves and the feeds
clones fed from any net                   65 leaves split after the moves; clones
                                          put up to 33 loads on three tree nets,
                                          0.58 to 0.75 ns at ss. Clones only on nets
                                          under 16 loads, moves within 250 um
no limit on clock gates per tap           15 clock gates of one router FIFO took one
                                          net 220 to 310 um away: 0.444 ns at ss.
                                          At most four gates a tap
the run below                             worst clock pin 0.420 ns at ss, worst
                                          register clock pin 0.129 ns at tt
========================================  ==========================================

The tree of the run::

    CTS engine row from 489.6 to 758.9 um, corridors at x = 20.2, 952.0, 1893.6, 2835.2, 3767.1 um
    CTS 176 registers below the engine row leave the tree
    CTS 385 clock buffers on long tree nets
    CTS 15 leaf nets over 250 um split in two after the split pass, 15 by a clone and 0 by a buffer behind the leaf's driver
    CTS 221 late registers and 48 port registers moved to taps near the mean of 6.675 ns; 292 late registers left; 182 port registers with no tap left for feeds
    CTS 1 leaf nets over 250 um split in two after the register moves, 1 by a clone and 0 by a buffer behind the leaf's driver
    CTS 28 feeds for 176 registers below the engine row
    CTS 13 feeds for 182 port registers
    CTS feed round 6 moved 11 of 60 feeds
    CTS 5 leaf nets over 250 um split in two after the feeds, 5 by a clone and 0 by a buffer behind the leaf's driver

The 60 feeds hold 230 clock buffers and end between 0.209 ns before and
0.329 ns after their targets at ss (placement parasitics); their moves had
not settled after six rounds (11 of 60 moved in the last). The SRAM clock
pins arrive at 6.530 to 6.747 ns against the mean of 6.658, and the
engines' pins at 4.892 to 5.053 ns against 4.968.

Top
---

===========================  =================================================
Stage                        Result
===========================  =================================================
clock tree and repair        4 min
global route                 no overflow (met1 30.0%, met2 25.8%, met3 21.7%,
                             met4 6.4%), 4,694,104 um; setup -0.03 ns,
                             hold +0.08 ns after its repairs; no clock net
                             crosses the engine row outside a corridor
detailed route               clean after iteration 19; 933 antenna nets, 1,043
                             diodes; the first antenna round ended with 10
                             violations at the north SRAMs' lower corners,
                             the second (18 nets, 25 diodes) with 10 and 5
                             antenna nets
ECO stage                    see below
===========================  =================================================

The ECO stage's first run (the stage of 52a1cc3) ended clean, with no pin
over the slew or capacitance limit, but missed setup on the routed
parasitics, where its repair had read +0.017 ns on estimates::

    ECO before: 37 pins over the slew limit, 0 over the capacitance limit, setup WNS -0.241 ns, hold WNS 0.045 ns
    ECO after: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS -0.020 ns, hold WNS 0.064 ns
    ECO scan links: 90 buffers and 2 diodes removed
    ECO after the scan links: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS -0.020 ns, hold WNS 0.064 ns

The path ran from ``u_binner/u_fetch/eligible[1]``, clocked at 7.189 ns,
through ten wire buffers to ``u_binner/u_fetch/fetch_data[20]``, a port
register now fed at the mean and clocked at 6.224 ns. Flat timing of those
files met every budget and missed only that path. The stage now ends with
up to two setup rounds on the routed parasitics (27e5fad), and ran again
from the routed database; its lines up to the scan links were those of the
first run::

    ECO after setup round 1: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS -0.022 ns, hold WNS 0.064 ns
    ECO after setup round 2: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.055 ns, hold WNS 0.063 ns

The first round resized four cells for +0.032 ns on estimates, and the
route moved the worst path to ``u_glyph_arb/gs_ready[2]``; the second
resized three. The final stage reads setup +0.055 ns at ss and hold
+0.063 ns at ff, utilization 52.5%. The top's ECO GDS was then built again
(``make eco-top-gds``).

Sign-off
--------

Both tops first ran with ``--record`` (the ECO variant in the patched copy),
and their figures went into ``runs/signoff.csv`` (7a89597): cell area
614,982 um2, hold +0.063 ns, 229.92 mW (ECO variant 230.27 mW), wire
3,886,960 um. Those runs passed every item of electrical and clocks but
the two pending rows of run 39, which they asked to remove, and slack 36
of 36; their levels check read the engines' reports of 2974025, older than
the last engine RTL change (comment lines, d7978df). The pending rows of
the met items were then removed (7a89597).

``make signoff THREADS=8 SIGNOFF_JOBS=7`` then ran whole from 19:07 to
20:14 in a clean clone of 7a89597 in ``/work/clean``, whose ``build/`` was
linked to the build folder of the layout runs. No keyed stage ran again;
make's timestamps made the SRAM views, the engines' final reports, the
ECO lane patch and the top's and ECO top's GDS and database again from the
same inputs. The four sign-offs ran two by two (32e071c)::

    PASS  final-engine
    PASS  final-top
    PASS  eco-layout
    PASS  eco-top-gds
    PASS  mvc_engine: SIGNOFF PASS mvc_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    FAIL  mvc_top: SIGNOFF OPEN mvc_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
    PASS  mvc_engine-eco: SIGNOFF PASS mvc_engine-eco: 28 passed; not applicable: lock, macros, rebuilt, levels, goals, faults
    FAIL  mvc_top-eco: SIGNOFF FAIL mvc_top-eco (not signed off): 28 passed; failed: clocks, electrical; open: goals; not applicable: lock, rebuilt, faults

The top's only open item is the rate goal. Its setup figure of 0.000 ns
is the scan lockup latch ``scan_lockup_3``, which borrows time; hold is
+0.063 ns at ff, IR drop 0.46%, mutants 29 of 30 and 17 of 20. The ECO
variant failed on the two pending rows alone::

    FAIL  electrical   19 of 20 items passed, 281 s
            fail pending/slew/*: nothing fails under the pending row mvc_top:electrical:slew/*: remove the row
    FAIL  clocks       10 of 11 items passed, 794 s
            fail pending/slew/*: nothing fails under the pending row mvc_top:clocks:slew/*: remove the row

The variant runs in the patched copy ``build/eco/src``, which the ECO build
makes only when the ECO engine's synthesis inputs change; the copy had
been made before 7a89597 removed those rows. ``make signoff`` now makes
the copy again after the builds (ff85dec); that was not run whole again.

Own checks
----------

In the same ``make signoff`` run 10 of the 12 own checks passed. The
clock-tree check gives engines within 0.105 ns of the top's registers at
ss and 0.037 ns at ff, SRAM clock pins within 0.251 and 0.082 ns, and the
top's own registers from 5.815 to 7.630 ns at ss (a spread of 1.815 ns,
2.89 in run 39). Scan shift flushes the four engine chains of 633 flops and
the four top chains of 4,700 to 4,703 flops.

Both flat timing checks printed ``printed no PASS line``: their logs end
with ``flat_timing: PASS, logs in ...``, and make's wrapper takes a verdict
only from a line that starts with PASS. No make run had met that before,
since flat timing had missed a budget in each. The summary then read both
as ``did not run``, because a separate ``make check-flat_timing`` and
``make check-eco_flat_timing``, started in the same build folder before the
summary, removed their result files as each check run does first; those
two runs were stopped.
flat_timing.py now prints its verdict first (ff85dec). Its tables in that
run::

    func slow          0.000       0.258       0.901       1.360       0.784       0.562       0.084           0  PASS
    func fast              -       0.063           -           -       0.208       0.110           -           0  PASS
    shift slow         4.295       0.258      16.756       8.235       0.784       0.562       0.084           0  PASS
    shift fast             -       0.063           -           -       0.208       0.110           -           0  PASS

Every partition budget holds in both builds: ``tb_p0_rdata`` and
``tb_p1_rdata`` 2.876 ns outside the engine against 3.5 (4.887 in run 39),
``scan_in`` 7.516 against 8.125 (8.644), and the tightest, ``bus_in_``,
7.416 against 7.5. Run again at ff85dec by ``make check-flat_timing`` and ``make
check-eco_flat_timing`` on the same files, both read ``PASS``.
