08 First route of the engine
============================

Flow commit 72113a9, with the engine RTL of bac054a, which has not changed
since. The engine went from its placed database through the new stages:
clock tree, timing repair at both corners, global route with antenna repair,
detailed route, fill and GDS, then a whole sign-off run.

Antennas at global route
------------------------

The first global route, from a placement with the stock ``repair_design``,
had no overflow, but antenna repair did not converge:

::

    [INFO GRT-0012] Found 243 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [INFO GRT-0015] Inserted 1562 diodes.
    ...
    [INFO ANT-0002] Found 6 net violations.

Five rounds placed 4,862 diodes. The failing nets were the pass-through bits
and the north input ports. On ``bus_in_data[91]`` the met3 side-area ratio was
6,780 against an allowed 6,251 after repair, which is about 670 um of met3 on
the input of the port's ``buf_2``, nearly the width of the 704 um engine. One
diode lifts the allowed ratio from 400 to about 2,770, so a run of that length
needs a few dozen, and repair with 30% margin kept adding them.

The placement stage now holds wires to 150 um (``repair_design
-max_wire_length 150``), which passes the rule with one diode and the margin.
It inserted 1,143 buffers in 487 nets. Global route then needed 101 diodes
and 26 jumpers and left no violation.

==============================  ==================  ==================
Global route                    stock repair        wires to 150 um
==============================  ==================  ==================
Cell area at placement          139,554 um2         150,158 um2
Diodes                          4,862               101
Nets failing after repair       6                   0
Utilization at global route     69.6%               68.8%
Setup WNS at ss (GR estimate)   +0.631 ns           +0.650 ns
==============================  ==================  ==================

Clock tree
----------

With both corners loaded, the tree builder stopped when it came to its dummy
loads:

::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell sky130_fd_sc_hd__inv_6.

The tree is now built in a session with the slow corner alone and written
to ``5_cts_tree.odb``. A second session loads both corners, reads the SDC with
the tree built and repairs setup, then hold with 50 ps of margin at
ff_n40C_1v95 (56 hold buffers). The tree has four levels of ``clkbuf_16`` for
2,534 sinks.

Detailed route
--------------

The router needed 16 min 50 s for its first pass and three more minutes after
12 antenna diodes were added behind it. It started with 13,486 markers, most
of them met1 shorts:

::

    [INFO DRT-0199]   Number of violations = 8673.
    Viol/Layer        mcon   met1    via   met2   met3
    Metal Spacing        0   1625      0    340     36
    Short                0   6135      2    502     21

Global route had left met1 at 59% and met4 at 14% of its capacity. In a
scratch session, layer adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to met4
overflowed (77 edges), and 0.45, 0.35, 0.2 and 0.1 did not, with met1 at 71%
of its reduced capacity and met4 at 27%. The second set is in the next run.

Result
------

==========================  ==================  ==================
Engine                      flow (extracted)    sign-off
==========================  ==================  ==================
Setup WNS ss_100C_1v60      +0.659 ns           +0.631 ns
Setup WNS ff_n40C_1v95      +1.211 ns           +1.201 ns
Hold WNS ff_n40C_1v95       +0.063 ns           +0.054 ns
Hold WNS ss_100C_1v60       +0.423 ns           +0.398 ns
TNS                         0                   0
Router markers, DRC, LVS    0                   0, passed, passed
Utilization                                     70.5%
Clock skew, latency at ss                       0.268 ns, 1.85 ns
Power, IR drop                                  20.7 mW, 0.008%
==========================  ==================  ==================

Sign-off ended with ``SIGNOFF FAIL``. The layout, timing, antenna, routing,
DRC, LVS, power and IR checks passed. What failed:

- ``structure``: the four scan lockup latches are not listed as allowed
  latches in the engine's configuration.
- ``electrical``: ``scan_out[0]`` to ``scan_out[3]`` are driven by the lockup
  latches with no buffer, because ``buffer_ports`` saw them tied and undriven.
  The placement stage now puts a ``buf_4`` between each latch and its port.
- ``gatesim``: the spread run misses 128 cycles per tile from every start
  (129.47), and every run fails from the all-ones start on the assertion in
  ``mvc_glyph_arb.sv`` line 226, which fires before the reset synchronizer has
  cleared.
- ``coverage`` and ``mutants`` could not run, because the spread run fails.
- ``record``: no row in ``runs/signoff.csv`` yet.
