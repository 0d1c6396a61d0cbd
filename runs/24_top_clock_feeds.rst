24 Top clock feeds, out_ slices and the second slew repair
=========================================================

The whole design was built again by ``make`` in ``build/`` from the
committed scripts (the commits of this build call it run 23), the engine from synthesis (its database came out equal
to run 22's, setup +0.179 ns) and the top with four changes. All top
figures rest on the SRAMs' typical-only views and are estimates.

Changes
-------

- Review row 22 (ba66177, merged at 08cc71d): each engine's ``out_`` port
  ends in a register slice in the top (``mvc_out_slice``), and the
  write-out arbiter sees only the slices. The placer first pulled engine
  0's slice 1.5 mm east towards the arbiter (mean x = 2,230 um against the
  engine's 30 to 932 um). A fence of 200 x 50 um made global placement
  diverge (GPL-0304), so the slice and the engine's reset register are now
  set in the rows over the engine's ``out_`` and ``rst_n`` pins and held
  there while the placer runs (cc0e350). Their mean x then lies within
  110 um of the pins.
- The engine's abstract states the gate area behind each input pin (0.126
  to 0.99 um2) in place of a nominal 0.06 um2 (e781893, 36e30d6).
- Clock tree (cc0e350, 4707c66). Run 22 hung the SRAM, engine and latch
  clock pins on the nearest tree buffer, and none near engines 1 and 3 was
  early enough. Each group of such pins now gets a feed of its own, two or
  three clock buffers from a tree buffer chosen by a delay model that is
  fitted to the feeds as built, over three rounds. The builder's own tree
  also had 267 clock pins over the 0.5 ns slew limit at ss, on nets that
  run round the tile buffers (one net of 0.6 pF from the channel between
  engines 0 and 1 to leaves on both sides of tile buffer 0). Loads over
  120 um from their driver now get a clkbuf_8 half way to them, in four
  passes, 121 buffers in all. Tried and dropped on the way:
  ``repair_clock_nets -max_wire_length 250`` (the tree's mean arrival went
  from 5.1 to 7.1 ns and the clock gates' enables missed by 4 ns) and
  ``-distance_between_buffers 300`` (the same 267 pins over).
- Global route (7f185a2): slew and capacitance are repaired a
  second time on the global route's parasitics before timing repair.

Balance after the tree
----------------------

Placement parasitics, ``clk_core`` arrival at each pin less the mean of the
top's 8,653 registers (engine pins with the engine's insertion delay from
its view of that corner added)::

    corner  registers  engines            SRAM clock pins
    ss      6.356 ns   -0.022 to +0.063   -0.177 to +0.208
    ff      2.516 ns   -0.051 to +0.003   -0.066 to +0.103

Run 22 had the engines up to 0.795 ns after the registers at ss.

Global route and route
----------------------

::

    GRT before the second repair: 323 pins over the slew limit, 6 over the capacitance limit
    GRT end: 68 pins over the slew limit, 3 over the capacitance limit
    worst slack max 0.01
    worst slack min 0.05

Of the 68, 32 are the engines' ``out_data`` pins and the slice registers
behind them. The engine's view gives each ``out_data`` pin 0.134 pF of its
own (the engine's wire from its output buffer to the pin), so the pin's edge
is 0.6 ns at ss with no load at the top. The engine closed against
Liberty's 1.5 ns and the top holds everything to 0.5 ns.

Detailed route at eight threads, 69 minutes::

    60775 37418 33593 6878 1532 812 714 475 358 182 96 64 64 20 20 20 10 10 10 1 1 1 1 1
    antenna round 1, 980 nets, 1,185 diodes:  5998 1087 925 395 254 239 239 239 237 233 197 104 74 39 30 30
    antenna round 2, 21 nets, 70 diodes:      2 461 69 52 32 32 2 2 2 2 2 2 2
    [INFO ANT-0002] Found 4 net violations.

ECO stage
---------

On extracted parasitics the routed top read::

    ECO before: 244 pins over the slew limit, 1 over the capacitance limit, setup WNS -0.142 ns, hold WNS 0.010 ns

Its repair, now on the global route's parasitics, changed 161 instances and
295 nets. Their detailed route stalled at about 600 violations (1993 961 959
674 642 609 608 608 603 603), all within 100 um of (2,450, 975) um, the
fetch unit's corner under the bin lists, where the repair had put its
cells. The stage was stopped, and the top's ECO stage now leaves the repair
out and only routes the last violations and antenna nets again.

The stage then ran as committed (d089749). Routing the routed top again
cleared its last 2 violations in one pass, and two antenna rounds placed 7
diodes and left 1 antenna net::

    ECO 0 instances changed, 0 nets to reroute, 0 wires removed
    ECO after: 264 pins over the slew limit, 1 over the capacitance limit, setup WNS -0.142 ns, hold WNS 0.011 ns

Flow report of the final database::

    mvc_top 6_final: setup WNS -0.142 ns, TNS -0.51 ns, hold WNS 0.011 ns, utilization 51.9%

The first sign-off run on this database failed equiv, rtl, structure,
crossings, power and IR with a netlist that would not read: the feed and
split buffers shared their names with their output nets (``clock_split_96``
declared twice), and so did the scan flush and the bus-latency check. The
final stage now gives such nets the suffix ``_net`` (aadd684, 153 nets), and
the final stage was run again.

Sign-off
--------

Whole run of ``mvc_top`` at -j 8 on the final database of aadd684::

    PASS  lock, design, size, structure, bench, equiv, crossings, coverage,
          grid, parasitics, corners, placement, macros, exceptions,
          constrained, sdc, power, routing, ir, gatesim, rtl, mutants
    OPEN  antenna      net20581 on met1 at u_pixel_router/g_fifo[3].g_entry[11].word[1]$_DFF_P_/D (ratio 452.36, at most 400.00)
    OPEN  electrical   slew/func/ss_100C_1v60: 284 pins over; worst u_binner/u_fetch/_08726_/A 1.001 ns (at most 0.5)
                       capacitance/func/ss_100C_1v60: 1 pins over; worst u_tbuf0/u_sram/u_macro/dout0[16] 29.14 fF (at most 27.56)
                       slew/func/tt_025C_1v80: 4 pins over; worst u_bin_lists/u_macro/din0[0] 0.5568 ns (at most 0.5)
    OPEN  slack        setup/func/ss_100C_1v60: -0.1185 ns, u_src_parser/beat_data[56]$_DFF_P_/Q to
                       u_pixel_router/g_fifo[1].g_entry[11].u_gate/u_gate/GATE; 8 of 21448 endpoints miss
                       hold/func/ff_n40C_1v95: -0.025332 ns, u_binner/u_walk/table_layer[3]$_DFFE_PP_/Q to
                       u_pixel_router/g_fifo[0].g_entry[4].word[59]$_DFF_P_/SCD; 2 of 21447 endpoints miss
    FAIL  clocks       slew/func/tt_025C_1v80: 245.06 ps (at most 150), u_tbuf1/p0_rdata[2]$_DFF_P_/CLK; 3 of 8657 pins over
    ERROR lvs          inside/mvc_engine: nothing shows that this macro is clean: give its SPICE as netlist,
                       or give its gds and sign that off first
    FAIL  levels       mvc_engine: no run of its own has judged this GDS

The LVS error comes from the engine's GDS, which ``make final-top`` had
streamed again after the engine's sign-off run. ``make`` runs the engine's
final stage again whenever a later target asks for it: the database comes
out byte for byte the same, but the SPEF and GDS carry a new date. Why the
grouped rule is remade has not been found. The engine's sign-off was run
again on the new GDS (SIGNOFF PASS, 28 passed), and then the top's LVS and
levels checks alone::

    PASS  lvs          12 of 12 items passed, 728 s
    PASS  levels       1 of 1 items passed, 0 s

With them the top passes 25 checks. Power on the workload is 137.51 mW
(219.29 mW in run 22), and synthesis gives 32,104 cells.

Own checks
----------

==================  =========  ============================================
Check               Result     Figures
==================  =========  ============================================
clock tree          PASS       engines +0.064 to +0.151 ns from the top's
                               registers at ss and +0.026 to +0.062 ns at
                               ff; SRAM clock pins within 0.380 and 0.135 ns
flat timing         FAIL       setup -0.118 ns, hold -0.025 ns; budgets:
                               engine 0's ``scan_in`` 28.921 ns against
                               26.0 in shift mode, 10 ``tb_`` read-data
                               pins up to 3.861 ns against 3.5; every
                               ``out_`` budget holds
scan shift          PASS       four top chains of 4,685 to 4,695 flops
bus latency         PASS       exactly 4 cycles
pin order           PASS       10 passed
floorplan           PASS       32 passed
four-state          PASS
==================  =========  ============================================

The clock-tree check printed its pass as ``CLOCK TREE PASS``, which the make
target does not take as a verdict, so it could never pass through ``make
checks``; it now also prints a line that starts with ``PASS``.

Not run: the top's ECO variant (``make eco-top-gds`` and sign-off with
``-D variant=eco``). ``make eco-layout`` was run again in this build from
the frozen database; its flow report gives setup +0.105 ns and hold
+0.078 ns, and the ECO's scan flush passes, but its sign-off was not run
again here.
