29 Top port and late registers moved to the mean, tree nets visible to the ECO stage
====================================================================================

This run rebuilt the top from its placement of run 26 (the same
``4_place.odb`` as run 27) with the changes that run 27's misses called
for. The engine is that of run 26 and the RTL that of 8c349d2. Every stage
from the clock tree on ran outside ``make`` at 8 threads, by the stages'
own scripts and environment, and each stage's key was then written with the
command that ``make`` prints. The stages ran on the files of 7333148; two
later commits (5bdc07c, d614da8) change only comments in ``eco_top.tcl`` and
``cts_top.tcl``, and the two stages' keys were written again for them.
Every top figure rests on the SRAMs' typical-only views and is an estimate.

Causes found in run 27
----------------------

- **Tree nets unseen by the ECO stage.** The tree's split and feed buffers
  and their output nets had one name each. The final stage renames such
  nets (483 in run 27) before it writes Verilog, but the ECO stage reads its
  parasitics back from its own SPEF before that, and the reader left these
  nets without wire: ``report_parasitic_annotation`` on run 27's
  ``6_eco.odb`` found 456 partially unannotated drivers, all of them the
  tree's, and ``clock_split_144``'s net read no wire capacitance against
  0.275 pF in the final stage's SPEF of the same wires. The ECO stage
  therefore counted 13 pins over the slew limit where the final stage and
  sign-off counted 28, and its setup and hold repairs saw these clocks
  without wire.
- **Tree nets round the engines.** ``clock_split_144`` stands just north of
  engine 2 and drives a leaf buffer just south of it; the route runs round
  the engine, 0.28 pF of wire for 350 um between the pins, 0.747 to
  0.769 ns of slew at ss behind a clkbuf_8.
- **Port registers.** Sign-off clocked ``u_src_parser/beat_data[48]`` 0.514 ns
  after the registers' mean. On run 27's tree (slow corner, placement
  parasitics), the 283 port registers lay between -0.459 and +0.483 ns of
  the mean, 57 of them over 0.4 ns away; the setup miss at
  ``u_binner/u_fetch/fetch_data[9]`` was a port register clocked 0.42 ns
  early.
- **Late branches.** The split passes left a tail of registers up to 2.5 ns
  after the mean (16 split buffers on their way, 8 on most). The longest are
  the tile buffers' read registers along the south edge.

Changes
-------

- Clock tree (fb52f6f): the split and feed nets take the suffix ``_net``.
  After the splits the SDC is read again with the tree built, and registers
  that no clock gate lies behind move to a tap that drives registers within
  0.15 ns of the mean: those over 0.4 ns late within 250 um, port registers
  over 0.25 ns early or late within 400 um, each only where its own slack
  keeps 0.2 ns after the shift, six at most to a tap.
- Global route (9a7b621): clock buffers whose nets read over 0.35 ns of slew
  on the global route's parasitics become clkbuf_16.
- ECO stage (b6b4ea3, 7333148): the electrical sizing reaches the rows under
  the bin lists, which stay held through the setup and hold repairs; a gate
  still in antenna violation after the diode rounds gets a buf_8 beside it.

Clock tree and global route
---------------------------

::

    CTS 457 clock buffers on long tree nets
    CTS 283 cells on port paths
    CTS 328 late registers and 89 port registers moved to taps near the mean of 7.267 ns; 475 late registers left
    GRT 16 clock buffers over 0.35 ns of slew became clkbuf_16
    GRT end: 8 pins over the slew limit, 3 over the capacitance limit

The 475 late registers left are kept by their own slack, mostly the SRAM
read registers (``bin_p1_read_q``, ``prim_p1_read_q``, the tile buffers'
``p1_rdata``), whose read paths need the late clock. 24 port registers were
left for want of a free tap, all of them ``u_writeout/tile_*`` registers
0.28 ns early.

=======================================  ==================  ==================
Figure (slow corner)                     run 27              run 29
=======================================  ==================  ==================
port registers from the mean, placement  -0.459 to +0.483    -0.393 to +0.253
port registers over 0.3 ns away          111                 17
register arrival spread, placement       6.585 to 9.773 ns   6.606 to 9.743 ns
global route overflow                    0                   0
global route setup / hold                -0.048 / +0.091 ns  -0.03 / +0.07 ns
pins over the slew limit, global route   62                  8
=======================================  ==================  ==================

Detailed route and ECO stage
----------------------------

The first route ended clean at its iteration limit; its two antenna rounds
took 1,065 diodes for 912 nets and 47 for 11, and ended with 6 violations.
On the routed parasitics, with the tree's nets now annotated, the ECO stage
read::

    ECO before: 24 pins over the slew limit, 0 over the capacitance limit, setup WNS -0.055 ns, hold WNS 0.049 ns
    ECO 8 drivers resized in place, 5 nets left (u_pixel_router/_02845_ u_binner/_0040_ u_prim_store/net19953 u_pixel_router/_03820_ u_pixel_router/_06080_)
    ECO 11 instances changed, 21 nets to reroute, 0 wires removed
    ECO 1 antenna buffers at u_writeout/tile_tdata\[0\]$_DFFE_PP_/D, nets net16476 antenna_buffer_0_net24280 routed again
    ECO after: 16 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.057 ns, hold WNS 0.055 ns
    REPORT mvc_top 6_final: setup WNS 0.057 ns, TNS 0.00 ns, hold WNS 0.055 ns, utilization 52.3% (cells 607294, taps 45011, SRAMs 1829239 um2 over core 4654652 um2 less engines)

A first ECO stage without the antenna buffer left net16476 over the
antenna rule after its two rounds, and a second with a third diode round
left it at the same ratio (1,239 against 400 on met1's side area), so the
buffer went in. A trial of the buffer on that stage's database routed clean
with no antenna net before the stage was run again whole. The route of the
final ECO stage ended with no violation and no antenna net.

Sign-off
--------

The engine is unchanged since its sign-off of run 27 (SIGNOFF PASS, 28
passed; its ``6_final.odb`` and GDS date from that run). The whole top run
(-j 8), with the pending file of run 27, gave::

    OPEN  electrical   17 of 19 items passed, 277 s
            fail slew/func/ss_100C_1v60: 16 pins over; worst u_bin_lists/u_macro/addr1[3] 0.5815 ns (at most 0.5), u_pixel_router/_08357_/Y 0.5386 ns (at most 0.5)
    FAIL  slack        36 of 37 items passed, 279 s
            fail pending/*: nothing fails under the pending row mvc_top:slack: remove the row
    FAIL  clocks       10 of 11 items passed, 592 s
            fail pending/*: nothing fails under the pending row mvc_top:clocks: remove the row
    PASS  antenna      1 of 1 items passed, 114 s
    PASS  lvs          12 of 12 items passed, 1170 s
    PASS  drc          3 of 3 items passed, 1781 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 4 items passed, 0 s
    figures: ... die_area_um2=5.7383e+06 ... power_mw=229.7 period_ns=12.5 setup_slack_ns=0 hold_slack_ns=0.00668 ...
    SIGNOFF FAIL mvc_top (not signed off): 26 passed; failed: slack, clocks; open: electrical, goals, record; not applicable: frozen, rebuilt, faults

Slack and clocks failed only on their pending rows, which the run found
met. With the two rows removed, ``--only slack,clocks,electrical,goals``
(its own folder) gave::

    PASS  slack        36 of 36 items passed, 193 s
    PASS  clocks       10 of 10 items passed, 317 s

The goals check of that partial run could not judge its goals, since the
bench and placement checks that measure them were not in it; the whole run
above passed the die-area goal and left the two rate goals open.

=====================================  ======================  ======================
Sign-off item                          run 27                  run 29
=====================================  ======================  ======================
setup at ss                            -0.017 ns, 1 endpoint   met (see below)
hold at ff                             +0.039 ns               +0.007 ns
pins over the slew limit at ss         28 (14 nets)            16, none on a clock net
pins over the slew limit at tt         0                       0
port skew at ss                        0.514 ns                0.462 ns
top's register clock spread, ss        3.286 ns                3.136 ns
power (workload, estimate)             229.37 mW               229.70 mW
=====================================  ======================  ======================

Sign-off's setup figure is 0.000 ns: its path ends at ``scan_lockup_3``, a
latch that borrows 1.672 ns, so its slack is zero by construction. The next
path, the parser's beat register ``beat_data[55]`` to the glyph arbiter's
``gs_ready[2]``, has +0.057 ns, as the flow's final report read. The hold
minimum is the parser's input path from ``src_tdata[20]`` to
``beat_data[20]`` at ff (+0.0067 ns), whose register the tree now clocks
near the mean.

The slew misses are the primitive store's and bin lists' address nets and
the wire buffers on them (7 pins, up to 0.582 ns), pixel-router gates
(6 pins, up to 0.539 ns), one wire buffer's net (2 pins, 0.513 ns) and a
binner gate (0.510 ns).

The own checks on the same files: bus latency, floorplan, four-state, pin
order, scan shift and the clock tree pass (engines within -0.200 and
+0.184 ns of the top's registers at ss, 0.065 ns at ff; SRAM clock pins
within 0.210 and 0.077 ns). Flat timing meets setup and hold at both
corners and misses four budgets (``bus_in_`` at engine 0, 7.621 ns against
7.5; engine 0's ``scan_in``; 73 tile-buffer read-data pins, up to 5.412 ns
against 3.5; engine 0's ``out_ready``, 5.118 against 5.0). The ``bus_out_``
budget, missed in run 27 behind 98 hold cells, is met.

Not run
-------

The ECO build (run 28, whose third route was stopped at iteration 53), the
top's ECO variant, the ECO scan-shift check on a new ECO netlist, and
``make signoff``. The record check stays open, since electrical and the
rate goals are not met.
