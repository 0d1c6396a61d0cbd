34 Top ECO stage: lockup latches wired to engine 0
===================================================

Run 33 found that each of the top's lockup latches, which stand beside
engine 0's ``scan_in`` pins, drove the first repeater of the route from the
north ``scan_in`` pins to engine 0, so that the scan data crossed the die
twice (26 buffers on chain 2). The stitching in ``place.tcl`` moves the
loads of the port's first net to the latch, and that load was the route's
first repeater. ``place.tcl`` also places the frozen engine and enters its
stage keys, so the fix went into the top's own ECO stage
(``eco_top.tcl``). The trials below ran on the files of run 30 (top) and
run 26 (engine). Every top figure rests on the SRAMs' typical-only views
and is an estimate.

Change
------

The new step walks from each latch's output through the buffers to
``u_engine0/scan_in[i]``, connects the pin to the latch's output and
disconnects the route's buffers and the diodes on it. It fails on a net
with more than one load or on a route that ends elsewhere. Only the four
links are routed again, and the cells are destroyed once they are routed.

The first attempt stopped at its own check on chain 0, since the route
also carries antenna diodes, which the step now takes away with it::

    Error: eco_top.tcl, 245 scan link 0: net net14955 has 2 loads, expected one

Two earlier placements of the step did not hold:

- As the stage's first step, with the cells destroyed at once,
  ``repair_antennas`` stopped with signal 11 after the first route::

    [INFO GRT-0012] Found 8 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(...)

- As the first step with the cells only disconnected, the stage finished,
  but every route after the step changed, and it ended with one SRAM
  address pin over the slew limit::

    ECO after round 2: 2 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.054 ns, hold WNS 0.055 ns
    u_prim_store/u_macro/addr0[8]           0.5000    0.5809   -0.0809 (VIOLATED)

The step therefore runs last, after the sizing rounds.

Trials
------

A. The step alone on run 30's ``6_eco.odb`` (6 threads), then the final
stage, the GDS, the own checks and a whole sign-off (-j 4). This version
left the route's inner nets in the netlist without pins or wires, which
bf34f7f destroys::

    ECO scan link 0: scan_lockup_0 drives u_engine0/scan_in[0], 19 buffers and 1 diodes removed
    ECO scan link 1: scan_lockup_1 drives u_engine0/scan_in[1], 24 buffers and 1 diodes removed
    ECO scan link 2: scan_lockup_2 drives u_engine0/scan_in[2], 26 buffers and 1 diodes removed
    ECO scan link 3: scan_lockup_3 drives u_engine0/scan_in[3], 22 buffers and 0 diodes removed
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    ECO after the scan links: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.054 ns, hold WNS 0.054 ns
    SIGNOFF OPEN mvc_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

B. The whole stage of bf34f7f from run 29's ``6_route.odb`` at 6 threads,
then the final stage, the GDS, the own checks and a whole sign-off (-j 4).
Its rounds gave the lines of run 30 (7, 1 and 0 pins over, setup WNS
+0.060 ns, hold +0.054 ns), and the step then ended as in trial A, with
the wires of the four links alone removed::

    ECO 95 instances changed, 95 nets to reroute, 4 wires removed
    ECO after the scan links: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.054 ns, hold WNS 0.054 ns
    SIGNOFF OPEN mvc_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Both trials gave the same sign-off and flat timing figures.

The flow's setup WNS falls from +0.060 to +0.054 ns with the step, in both
trials. On trial A's final database the flow's worst path is the parser's
beat path to the glyph arbiter of review row 27
(``u_src_parser/beat_data[55]`` to ``u_glyph_arb/gs_ready[2]``, +0.05 ns
at ss), on which the step changed no cell. The cause of the 6 ps was not
traced. Sign-off's worst setup path is still the borrowing latch at
0.000 ns.

============================================  ================  ================
Figure (ss unless noted)                      Run 30            Trials A and B
============================================  ================  ================
Flat ``scan_in`` at engine 0, shift mode      29.018 (26.0)     21.200
Flat ``scan_in`` at engine 0, func mode       15.268 (8.125)    8.064
Flat hold at ff                               +0.004            +0.003
Flat budget misses                            4 rows            3 rows
Sign-off hold at ff (ns)                      +0.0059           +0.0053
Sign-off wire length (um)                     3,889,512         3,867,316
Sign-off cell area (um2)                      607,416           606,063
Sign-off power (mW)                           229.70            229.63
Clock tree check, engines / SRAMs (ss)        0.201 / 0.207     0.203 / 0.208
============================================  ================  ================

Scan shift (4,685 to 4,695 flops per chain through the four engines) and
bus latency (exactly 4 cycles) pass on both trials' netlists, and both
sign-offs pass the record check, 18 of 18 against ``runs/signoff.csv``.
The only open item of either is the rate goal.

Not run
-------

The top has not yet been built by ``make`` with the step. The whole
``make signoff`` run of run 35 took bf34f7f in by a pull before it reached
the top's ECO stage.

During trial A a ``make -B`` aimed at the scratch build folder rebuilt the
engine's views through a link into ``build/``, from the placed engine. They
were written again by ``make abstract-engine`` from the unchanged
``abstract.key`` before trial A's own checks and sign-off read them.
