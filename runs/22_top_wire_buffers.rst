22 Long-wire buffers in the band, lockup-latch clocks and engine budgets
=====================================================================

Flow commit 560a7a3 for the top, with the top synthesised again at 7926ee6
(register arrays kept as flops) and the engine rebuilt at 9b8a487 with the
new port budgets. The top was built in a scratch folder by the stage
scripts of 560a7a3, placement to global route at four threads and routing
at eight, against a copy of that engine. All top figures rest on the SRAMs'
typical-only views and are estimates.

Cause
-----

Run 21's capped route left 6,489 violations, 3,821 of them in one 200 x
100 um square (x = 1,800 to 2,000 um, y = 800 to 900 um). Its worst 20 um
squares lay just above the channel between engines 1 and 2. A 100 x 80 um
window there held 225 cells of the job queues, 50 of the write-out arbiter,
85 taps and about 150 buffers named ``wire*`` or ``max_length*``, 0.73 of
its area and 1,340 signal pins.

Those buffers come from the placement stage's ``repair_design
-max_wire_length 150``, which the engine needs for its pass-through bits on
met3. At the top it put 13,655 buffers on the long nets, a fifth of the
top's cell area (114,173 um2), and 8,501 of them stood in the band between
the engines and the north SRAMs, 1,391 in the 400 x 240 um area of the
stall.

Attempts
--------

Each placement was judged by its densest 100 um square and at global route.
The two best were also routed far enough to compare with run 21.

=====  ==========================================  ==================================================
Try    Change (from run 21's scripts)              Result
=====  ==========================================  ==================================================
X1     job-queue cells padded three sites in       densest square unchanged (the global placer does
       detailed placement                          not read the padding); stopped at global route
X2     routability mode on the global router's     the placer fell back to an overflow of 0.98, then
       congestion                                  stopped on signal 8 in its timing repair
X3     global placement overflow 0.05              densest 50 um square 0.73 (0.71 before)
X4     partial blockage of 40% over the stall      cells piled at the blockage's north edge (0.67)
X5     partial blockage of 70% over the band       densest 100 um square 0.58, 4 over 0.55
       above the inner halves of engines 1 and 2
X8     wires held to 300 um                        6,035 long-wire buffers, 3,691 in the band;
                                                   densest 100 um square 0.60; global route
                                                   converged, +0.02 ns, 421 nets for diodes
X9     wires held to 250 um                        7,509 buffers; -0.01 ns at global route
X10    X8 and X5                                   densest 100 um square 0.56, 2 over 0.55; global
                                                   route converged, +0.01 ns, 349 nets for diodes
=====  ==========================================  ==================================================

Detailed route, violations at the end of each iteration (eight threads for
run 21 and X8, four for X10)::

    run 21   66555 44160 40627 12317 6251 4687 3829 3302 2730
    X8       55837 34943 31993  5909 1370  729  335  241  198   antenna: 1,585 diodes, then 8330 2411 2154 (stopped)
    X10      49676 29404 25682  3064  495  208  144   99   96   antenna round: 5893 1101 920 416

X10 became the change (560a7a3): the top's wires are held to 300 um, and a
partial blockage of 70% stands over the band above the inner halves of
engines 1 and 2 while the global placer runs. The first antenna round of
X8 placed 1,585 diodes, which four iterations could not route again, so the
top's route limits were raised to iteration 24 for the first route and 16
for each of two antenna rounds.

Other changes in this build
---------------------------

- The lockup latches' ``GATE_N`` pins are hung on the register tree
  (7110869). Run 21 left them on the clock pin's own 3 mm net.
- The top's synthesis maps inferred memories to flip-flops (bb922e7), so
  the glyph arbiter's tag arrays keep one flop name per stage and the rtl
  check can match them.
- The engine carries the port budgets of the note Engine port budgets
  (9b8a487).

Build of 560a7a3
----------------

Placement held 6,963 long-wire buffers (3,889 in the band) and its densest
100 um square at 0.58. Global route converged with setup +0.02 ns and hold
+0.04 ns, 4,558,174 um of wire and 391 nets for diodes. The detailed route
was clean after 23 iterations, and each antenna round routed its diodes
clean again::

    55746 34662 31638 4562 793 467 332 306 251 195 166 158 158 158 95 94 94 121 2 2 1 1 0
    antenna round 1, 986 nets, 1,557 diodes:  6883 1401 1203 444 166 45 38 32 32 0
    antenna round 2, 45 nets:                 1386 330 291 99 19 11 11 0
    [INFO ANT-0002] Found 12 net violations.

The last violations of the first route sat at the bin lists' south-west
corner (x = 2,160 to 2,200 um, y = 1,000 to 1,040 um), at the north edge of
the partial blockage.

The ECO stage (``eco.tcl``) was run on the routed database. On extracted
parasitics it read 761 pins over the slew limit, 4 over capacitance, setup
-0.214 ns and hold +0.045 ns; it changed 326 instances and 756 nets, routed
them clean with its antenna rounds, and then read::

    ECO after: 634 pins over the slew limit, 15 over the capacitance limit, setup WNS -1.069 ns, hold WNS 0.049 ns

The new worst path runs through a ``clkbuf_1`` that the repair had put on
a net to the glyph arbiter (``u_glyph_arb/wire23262``, 1.65 ns of slew on
0.090 pF). Since that is worse than the routed database, the final stage
ran on the routed database copied as the ECO database, as in run 21. Why
the repair chose so weak a buffer has not been looked into.

Flow report of the final database: setup -0.214 ns at ss (one endpoint),
hold +0.045 ns at ff, utilization 51.5%.

Sign-off
--------

The engine rebuilt at e3514cc (budgets of 9b8a487, post-route repair with
a 5% margin) gives SIGNOFF PASS with 27 checks passed, setup +0.179 ns at
ss and hold +0.066 ns at ff, and its figures were recorded again. The
build before the margin had failed electrical on one driver
(``u_tile_out/_1602_/Y``, 1.494 ns against 1.486 and 94.09 fF against
93.39), and an earlier one had stopped in the post-route repair
(``repair_timing``, signal 11) when the flow's mode gave ``scan_en`` 60%
of 12.5 ns.

The top's whole run (configuration of e3514cc, 30 minutes at -j 8)::

    SIGNOFF FAIL mvc_top (not signed off): 19 passed; failed: equiv, rtl,
    structure, routing, drc, lvs, clocks; open: antenna, slack, electrical,
    goals, record; not applicable: frozen, rebuilt, faults
    figures: ... synth_cells=31838 cell_area_um2=5.6918e+05
    wire_length_um=3.7698e+06 power_mw=219.29 setup_slack_ns=-7.3706
    hold_slack_ns=0.045799

Equiv, rtl, structure, routing, DRC, LVS and clocks failed only on their
pending rows, under which nothing failed any more; the rows are removed.
What is left:

- antenna: 12 nets, nine at engine inputs, two at buffers and one at a
  primitive-store address pin.
- electrical: 761 pins over the 0.5 ns slew limit at ss, nearly all
  engine inputs (``u_engine1/tb_p0_rdata[9]`` at 1.556 ns) and their
  diodes, and 4 SRAM outputs over capacitance.
- slack: the four hops from the lockup latches into engine 0's ``scan_in``
  (-7.371 ns) and ``fetch_data[15]`` (-0.215 ns) in func mode at ss.

The engines' timing views keep a setup check at ``scan_in`` in func mode,
where nothing is sampled, so the top's func mode now gives the latches'
hop three cycles, as the flow's mode does (b4538ab). With it, slack,
exceptions, constrained and sdc were run again on the same database::

    OPEN  slack  35 of 36 items passed
      fail setup/func/ss_100C_1v60: -0.21455 ns, u_binner/u_fetch/eligible[3]
      to u_binner/u_fetch/fetch_data[15]; 1 of 20875 endpoints miss
    PASS  exceptions, constrained, sdc

Own checks on run 22
--------------------

Run on the final netlists and SPEF of both levels, with the constraints
of b4538ab:

==================  =========  ============================================
Check               Result     Figures
==================  =========  ============================================
flat timing         FAIL       setup -0.214 ns (fetch_data[15]), hold
                               +0.011 ns at ff; budgets: 3 ``out_`` pins
                               at 10.218 ns against 9.0, engine 0's
                               ``scan_in`` at 31.638 ns against 26.0 in
                               shift mode
clock tree          FAIL       engines 0.192 to 0.795 ns after the top's
                               registers at ss (limit 0.3), tile buffer
                               clk0 pins 0.546 and 0.636 ns (limit 0.5);
                               engine 3 0.317 ns at ff
scan shift          PASS       four top chains of 4,619 to 4,630 flops and
                               five lockup latches each, through the four
                               engines
bus latency         PASS       exactly 4 cycles on the routed netlists
pin order           PASS       144 bits on both edges of every engine
floorplan           PASS       32 passed
four-state          PASS       every control output known from cycle 5
==================  =========  ============================================

The clock-tree misses come from the taps: the pins that are hung by hand
take the tree buffer nearest their target arrival within 400 um, and none
near engines 1 and 3 is early enough (engine 1's pin at 4.077 ns against a
target of 3.318 ns). Not run: the ECO build, and ``make`` of the top in
``build/``.
