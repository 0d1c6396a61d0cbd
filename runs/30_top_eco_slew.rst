30 Top ECO stage: sizing tried on the routed parasitics, rounds after the route
=================================================================================

This run took the routed top of run 29 (its ``6_route.odb``, files of
7333148 up to the route) through a new ECO stage, then the final stage, the
GDS and a whole sign-off. The ECO and final stages ran outside ``make`` at
4 threads, by the stages' own scripts and environment, and each stage's
key was then written with the command that ``make`` prints. The GDS was
streamed by the command that ``make`` prints for it. The ECO stage ran on
the files of 1b10e59. The engine is that of run 26 and the RTL that of
8c349d2. Every top figure rests on the SRAMs' typical-only views and is an
estimate.

Cause
-----

Run 29's sign-off found 16 pins over the 0.5 ns slew limit at ss. On run
29's final database and parasitics, each driver was given a larger cell of
its family with ``replace_cell`` and the slews read again:

::

    u_bin_lists/u_macro/addr1[3]     0.5815 -> 0.3831  (wire23709 buf_8 -> buf_16)
    u_prim_store/u_macro/addr0[4]    0.5305 -> 0.4870  (wire19947 buf_12 -> buf_16, wire19948 buf_6 -> buf_16)
    u_prim_store/u_macro/addr0[8]    0.5166 -> 0.3560  (wire19953, wire19954 buf_8 -> buf_16)
    wire16703/A                      0.5133 -> 0.3068  (u_binner/_1023_ clkinv_4 -> clkinv_8)
    u_pixel_router/_08360_/A         0.5386 -> 0.3296  (_08357_ o21ai_0 -> o21ai_1)
    u_pixel_router/_09372_/A         0.5042 -> 0.3276  (_09369_ o21ai_1 -> o21ai_2)
    u_pixel_router/_11717_/A2        0.5014 -> 0.3087  (_11714_ o21ai_0 -> o21ai_1)
    SLEWCOUNT 16 -> 0, setup +0.057 ns and hold +0.055 ns unchanged

So sizing alone was enough on those wires. Run 29's stage had not reached
these sizes: it stepped one or two sizes by the ratio to the limit alone,
its size list had no size 1 (an o21ai_0 could not become an o21ai_1 of the
same width), and a cell moved only where the larger one fitted with its
left or right edge kept. Two SRAM address wire buffers stand in the strip
under the bin lists, where their neighbours leave 7.82 um free, which holds
a buf_12 but not with either edge kept.

Changes
-------

- ECO sizing (3fb428f): each larger size of the driver's family is tried on
  the routed parasitics, and the first whose net and input nets read at
  most 0.9 of the limit is kept, or else the one that reads least. The size
  list includes 1. A resized cell may shift within the free span round it,
  so that no other cell moves; outside the strip under the bin lists,
  legalization may move it. Up to three passes.
- Antenna rounds (f59af89): ``repair_antennas -allow_congestion``. The
  first attempt of this run stopped after its first antenna round (26
  diodes) with DRT-0352, the guides left congested.
- Rounds after the route (1b10e59): the first route left 7 pins over, all on
  nets that it had routed again (a wire buffer's 500 um hop round the bin
  lists read 0.23 pF where it had read about 0.16, and an o21ai_1 now drove
  an o21ai_2). While pins are over, up to two rounds size again on the
  routed parasitics, legalize, route the changed nets and read the
  parasitics again. A net that no larger driver mends and whose loads lie
  over 100 um away gets a buf_8 repeater at a corner of the L from driver
  to loads. The sizing, legalization, changed-net, route and antenna-buffer
  steps became procedures, which also removes the copies that the last
  review noted.

ECO stage
---------

::

    ECO before: 24 pins over the slew limit, 0 over the capacitance limit, setup WNS -0.055 ns, hold WNS 0.049 ns
    ECO sizing: 13 drivers resized or repeaters added, 0 of them left to legalization, 0 nets left ()
    ECO 16 instances changed, 37 nets to reroute, 0 wires removed
    [antenna rounds: 26 and 15 diodes]
    ECO 2 antenna buffers at u_writeout/tile_tdata\[0\]$_DFFE_PP_/D u_bin_lists/u_macro/addr1[3], ...
    ECO after: 7 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.058 ns, hold WNS 0.054 ns
    ECO sizing round 1: 4 drivers resized or repeaters added, 0 of them left to legalization, 0 nets left ()
    ECO after round 1: 1 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.060 ns, hold WNS 0.054 ns
    ECO repeater eco_repeater_0 on u_prim_store/net19954 at (2172.5, 980.4) um
    ECO after round 2: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.060 ns, hold WNS 0.054 ns

Every route of the stage ended with 0 violations and its antenna check with
0 nets. The repeater's legalization moved it 2.3 um. The stage took 54
minutes at 4 threads.

A trial of round 1 alone, on the ``6_eco.odb`` of the stage's second
attempt (the one before the repeater), ended with 0 pins over, where the
whole stage's round 1 read 1 pin at 0.5085 ns: the two routes of that net
differed.

Sign-off
--------

The first whole run (-j 6, with ``--record``) gave::

    SIGNOFF FAIL mvc_top (not signed off): 28 passed; failed: electrical, record; open: goals; not applicable: frozen, rebuilt, faults
    FAIL  electrical   19 of 20 items passed, 580 s
            fail pending/*: nothing fails under the pending row mvc_top:electrical: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row mvc_top:record: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared

Both failures were pending rows that nothing failed under. The rows were
removed, the top's 16 figures that the run wrote to ``runs/signoff.csv``
were kept, and a second whole run (-j 6, without ``--record``) gave::

    PASS  electrical   20 of 20 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  antenna      1 of 1 items passed
    OPEN  goals        2 of 4 items passed
            fail bench_tile_cycles: 128.64 (at most 128) [open: ...]
            fail bench_tile_cycles_spread: 128.62 (at most 128) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN mvc_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

==========================================  ==================  ==================
Figure (sign-off)                           run 29              run 30
==========================================  ==================  ==================
pins over the slew limit at ss              16                  0
worst slew at ss                            0.582 ns            0.488 ns
setup at ss (a latch that borrows)          0.000 ns            0.000 ns
setup at ss, worst register (final stage)   +0.057 ns           +0.060 ns
hold at ff                                  +0.0067 ns          +0.0059 ns
port skew at ss                             0.462 ns            0.467 ns
power on the workload                       229.70 mW           229.70 mW
antenna nets, DRC, LVS                      0, clean, clean     0, clean, clean
verdict                                     FAIL, 26 passed     OPEN, 30 passed
==========================================  ==================  ==================

The only open item is the rate goal, which stands in ``signoff/pending``
since runs 01 to 06. The hold figure is thin: the path is the source
parser's input register ``src_tdata[20]`` to ``beat_data[20]``, as in run
29.

Own checks on run 30's files: floorplan, scan shift, pin order, bus
latency and clock tree pass (engines within -0.205/+0.186 ns of the top's
registers at ss, SRAM clock pins within 0.207 ns; the top's own registers
spread over 3.144 ns). Flat timing meets setup and hold in both modes at
both corners and misses the same four budgets as in run 29, now listed for
both modes: ``bus_in_`` (engine 0 at 7.624 ns outside the engine against
7.5), engine 0's ``scan_in`` (15.268 against 8.125 in func mode, 29.018
against 26.0 in shift mode), 74 tile-buffer read-data pins (up to 5.420
against 3.5) and engine 0's ``out_ready`` (5.123 against 5.0).

Not run
-------

The route stage and the stages before it were not run again; they are run
29's. The four-state check was not run again (the RTL is unchanged).
``make signoff`` was not run.
