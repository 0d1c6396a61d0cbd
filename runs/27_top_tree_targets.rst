27 Top clock-tree targets, hold cells at their loads and setup in the ECO stage
==============================================================================

This run rebuilt the top from its placement of run 26 with the changes that
run 26's misses called for. The engine is that of run 26, and the RTL that
of 8c349d2. Every top figure rests on the SRAMs' typical-only views and is
an estimate.

Causes found in run 26
----------------------

- **Engines early.** The tree aimed each engine's ``clk_core`` pin at the
  registers' mean arrival less the longest insertion delay in the engine's
  slow view (``max_clock_tree_path``, 1.815 ns). Flat timing gave the
  engines' registers 1.694 ns on average, close to the middle of the view's
  range (1.541 to 1.815 ns). All four engines came early, by 0.137 ns on
  average, and engine 0 by 0.309 ns against the clock-tree check's 0.3 ns.
- **Tree nets.** The tree nets over the limit at sign-off (0.51 to 0.62 ns)
  read under 0.4 ns on placement parasitics at the tree stage, where the
  split of long nets was judged, and up to 1.6 times that at global route.
- **Hold cells.** The ECO stage's hold cells stood beside the pins that
  they split off, up to 75 um from the ``out_`` slice registers that they
  drive, and ``dlygate4sd3_1`` drives such a wire at 0.77 to 0.92 ns.
- **Data nets in the held rows.** Their slew at sign-off was 1.5 to 2.2
  times the global route's estimate, on wires of 170 to 520 um with up to
  39 of the router's antenna diodes.

Changes
-------

- The tree aims each engine at the mean of the view's shortest and longest
  insertion delay (1.678 ns), and splits tree nets from 0.25 ns of
  estimated slew instead of 0.4 (0534af1).
- The ECO stage moves each new cell to the centre of the old pins that it
  drives (0534af1), ends its incremental route with congestion allowed, as
  the ECO build now does (run 28, ab16c83), and repairs setup by sizing and
  pin swaps only (b8ea09c).
- A slew margin of 50% at global route was tried twice, on the global
  route's parasitics and on placement parasitics ahead of the route. Both
  times ``repair_design`` stayed in its first iteration for over 20 minutes
  and was stopped, so the margins stay at run 26's (0d3ddd9). One of these
  runs ended with a segmentation fault while a debugger was attached to read
  its stack.

Clock tree and global route
---------------------------

=====================================  ==================  ==================
Figure                                 run 26              run 27
=====================================  ==================  ==================
split buffers on long tree nets        113                 457
mean register arrival, ss, placement   6.367 ns            7.267 ns
engine insertion delay aimed at        1.815 ns            1.678 ns
setup / hold at the tree stage         not kept            +0.048 / +0.031 ns
global route overflow                  0                   0
global route setup / hold              +0.01 / +0.09 ns    -0.048 / +0.091 ns
pins over the slew limit, global route 21                  62
=====================================  ==================  ==================

The extra split buffers add 0.9 ns of insertion delay. At global route 62
pins were over the slew limit: tree nets from split buffers of the last of
the four passes, each with one load up to 0.72 ns (their nets are not
judged again), and two long data nets. The setup miss at global route was
one endpoint (TNS -0.05 ns).

Detailed route and ECO stage
----------------------------

The route ran at 8 threads by the stage's own script, outside ``make``, and
its key was written as ``make`` computes it. It ended at its iteration limit
with 1 violation, took 1,091 diodes for 947 antenna nets, and ended with 3
violations and 3 antenna nets after its two rounds.

On the routed parasitics the ECO stage read::

    ECO before: 56 pins over the slew limit, 0 over the capacitance limit, setup WNS -0.171 ns, hold WNS -0.079 ns

The setup miss is the parser's beat path to the glyph arbiter (review row
27): the beat register is clocked at 5.413 ns and the arbiter's register at
5.088 ns, and the path crosses the die through nine wire buffers. Sizing
alone mended it::

    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    ECO 5 drivers resized in place, 8 nets left (u_bin_lists/net14624 u_bin_lists/net19458 u_bin_lists/net14513 u_prim_store/net19953 u_pixel_router/_02845_ u_prim_store/net14475 net20637 u_bin_lists/net23755)
    ECO 138 new cells moved to the centre of the pins that they drive
    ECO 283 instances changed, 293 nets to reroute, 0 wires removed
    ECO 56 unchanged nets without a wire after the global route

Its route went from 465 violations to none in ten iterations, and its two
antenna rounds (27 diodes for 17 nets, then one for the last net) ended
clean with no antenna net. The 138 new cells are hold cells, mostly at the
``bus_out_data`` ports and the ``out_`` slices::

    ECO after: 13 pins over the slew limit, 0 over the capacitance limit, setup WNS -0.095 ns, hold WNS 0.051 ns
    REPORT mvc_top 6_final: setup WNS -0.068 ns, TNS -0.40 ns, hold WNS 0.076 ns, utilization 52.4%

The four sized cells did not hold the beat path once their nets were routed
again. A trial of the same stage at 4 threads read setup WNS +0.036 ns
before its route, and was stopped when the stage was run at 8 threads in
``build/``.

Sign-off
--------

The engine was signed off again after ``make`` had rerun its final stage
(SIGNOFF PASS, 28 passed, the same figures as run 26). The whole top run
(-j 8) gave::

    OPEN  electrical   17 of 19 items passed, 476 s
            fail slew/func/ss_100C_1v60: 28 pins over; worst ANTENNA_970/DIODE 0.7692 ns (at most 0.5), clock_split_380/A 0.7692 ns (at most 0.5)
    OPEN  slack        35 of 36 items passed, 478 s
            fail setup/func/ss_100C_1v60: -0.017398 ns (at least 0), u_binner/u_fetch/eligible[2]$_DFF_P_/Q to u_binner/u_fetch/fetch_data[9]$_DFFE_PP_/D; 1 of 21448 endpoints miss, by 0.0174 ns in all
    FAIL  clocks       9 of 10 items passed, 743 s
            fail port_skew/func/ss_100C_1v60/clk_core: 0.51409 ns (at most 0.5), u_src_parser/beat_data[48]$_DFF_P_/CLK at 7.748, mean 7.234; 1 of 283 port registers over
    PASS  lvs          12 of 12 items passed, 1047 s
    PASS  drc          3 of 3 items passed, 1888 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=32093 ... wire_length_um=3.8783e+06 power_mw=229.37 period_ns=12.5 setup_slack_ns=-0.017398 hold_slack_ns=0.039476 ...
    SIGNOFF FAIL mvc_top (not signed off): 26 passed; failed: clocks; open: slack, electrical, goals, record; not applicable: frozen, rebuilt, faults

The pending row for the port skew was added after the run. The slack and
electrical rows were brought to run 27's figures, and the clock-tree row
was removed, since the project's check now passes.

=====================================  ======================  ======================
Sign-off item                          run 26                  run 27
=====================================  ======================  ======================
setup at ss                            met                     -0.017 ns, 1 endpoint
hold at ff                             +0.073 ns               +0.039 ns
pins over the slew limit at ss         82 (10 nets)            28 (14 nets)
pins over the slew limit at tt         4                       0
port skew at ss                        met                     0.514 ns, 1 register
engines from the top's registers, ss   -0.309 to +0.107 ns     -0.132 to +0.144 ns
top's register clock spread, ss        2.015 ns                3.286 ns
=====================================  ======================  ======================

The slew misses are five tree nets behind split buffers of the last pass
(``clock_split_431`` and ``clock_split_144`` at 0.769 ns, 0.546 to 0.580 ns
on three more), seven address and data nets in the held rows under the bin
lists (up to 0.563 ns), a router gate and one wire buffer's net. The hold
cells now stand at their loads, and none of them is over the limit.

The own checks on the same files: bus latency, floorplan, four-state, pin
order, scan shift and the clock tree pass (engines within 0.144 ns at ss
and 0.062 ns at ff). Flat timing finds the same setup endpoint and misses
five budgets (``bus_in_``, ``bus_out_``, engine 0's ``scan_in`` and
``out_ready``, and 79 tile-buffer read-data pins). The ECO scan-shift check
passed on the ECO netlist of run 23, which this run did not rebuild.

The next tree should split from 0.25 ns with more passes or judge the last
pass's nets again, and keep the spread of the top's clocks near run 26's.

Not run
-------

The ECO build (run 28) and the top's ECO variant, and ``make signoff``.
The top's later stages were run one at a time outside ``make`` because
``make`` reran the engine's final stage at each call (see the README), and
the engine was signed off again after that rerun (SIGNOFF PASS, 28 passed).
