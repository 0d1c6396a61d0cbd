35 make signoff from a clean clone
==================================

``make signoff THREADS=8`` was started at 16:38 in a fresh clone of
25f24a2 with an empty ``build/``, the first whole run of the target. It
builds the engine, the top, the ECO engine and the top's ECO GDS, then runs
``signoff`` on the four configurations and the own checks. Every stage that
finishes keeps its database and key, so the run goes on from there when ``make signoff``
is started again in the same clone. Before the top's ECO stage began, the
clone was pulled to bf34f7f, so that the stage took the scan link step of
run 34. All four builds finished, the engine's sign-off gave SIGNOFF PASS,
and the session ended the run in the top's sign-off. Started again in the
same clone after a pull to 3d1a4be, which changed no flow file, it found
every build done, ran no stage again, and ran the four sign-offs and the own checks, from
22:09 to 23:15 of the next session.

Stages
------

===========================  ===========  =========================================
Stage                        Wall time    Result
===========================  ===========  =========================================
engine synthesis             16 s         14,288 cells (flow's count)
top synthesis                31 s         run first, since the floorplans read it
engine floorplan to grt      3 min        logs equal to those of run 26's build
engine detailed route        49 min       log equal to run 26's build
engine post-route repair     1 h 54 min   log equal to run 26's build
engine final, GDS, views     1 min        files equal to run 26's
top floorplan to placement   5 min        logs equal to run 29's
top tree and global route    10 min       logs equal to run 29's
top detailed route           66 min       log equal to run 29's
top ECO stage (bf34f7f)      28 min       lines equal to run 34's trials
top final and GDS            2 min        files equal to run 34's trial B
ECO engine to GDS            16 min       files equal to run 32's
top's ECO GDS                1 min
sign-off of mvc_engine       10 min       SIGNOFF PASS, 27 passed
sign-off of mvc_top          (stopped)    ended by the stop
second start: builds         1 min        no stage ran again
sign-off of mvc_engine       10 min       SIGNOFF PASS, 27 passed
sign-off of mvc_top          19 min       SIGNOFF OPEN, 29 passed, open: goals
sign-off of mvc_engine-eco   10 min       SIGNOFF PASS, 28 passed
sign-off of mvc_top-eco      22 min       SIGNOFF OPEN, 30 passed, open: goals
make checks                  6 min        10 of 12 pass, both flat timing checks fail
===========================  ===========  =========================================

The engine's final netlist, extracted SPEF, timing report and its three
Liberty views and LEF are the same, apart from path names, as the files of
run 26 that signed off. The top's final netlist, DEF and SPEF equal those
of run 34's trial B, whose sign-off gave SIGNOFF OPEN with only the rate
goal open, and the run's own sign-off of it gave the same lines. Its ECO stage
gave::

    ECO after round 2: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.060 ns, hold WNS 0.054 ns
    ECO scan links: 91 buffers and 3 diodes removed
    ECO after the scan links: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.054 ns, hold WNS 0.054 ns

The ECO engine's netlist, SPEF and views equal those of run 32, which
gave SIGNOFF PASS; its first route was clean and its repair step read::

    ECO route: 0 violations and 0 antenna pins left
    ECO routed: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.121 ns, hold WNS -0.002 ns

Each stage of both levels ran once. ``final.tcl``
in particular ran once for the engine, although ``final-top`` asks for
``final-engine`` a second time, which shows the explicit group of f80a33b
in a real build.

Sign-off
--------

The summary that ``make signoff`` wrote (``build/signoff/summary.txt``)::

    PASS  final-engine
    PASS  final-top
    PASS  eco-layout
    PASS  eco-top-gds
    PASS  mvc_engine: SIGNOFF PASS mvc_engine: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    FAIL  mvc_top: SIGNOFF OPEN mvc_top (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults
    PASS  mvc_engine-eco: SIGNOFF PASS mvc_engine-eco: 28 passed; not applicable: lock, macros, rebuilt, levels, goals, faults
    FAIL  mvc_top-eco: SIGNOFF OPEN mvc_top-eco (not signed off): 30 passed; open: goals; not applicable: lock, rebuilt, faults
    PASS  check_floorplan: floorplan check: 32 passed, 0 open, 0 failed
    PASS  scan_shift: scan shift: passed in 13 s
    PASS  four_state: four state: passed in 5 s
    PASS  pin_order: pin order: 10 passed, 0 failed in 4 s
    PASS  bus_latency: bus latency: passed in 15 s
    FAIL  flat_timing: budget: out_start, out_ready (in, open), 1 pins over, worst u_engine0/out_ready with 5.123 ns outside the engine against 5.000 ns  [func slow]
    PASS  clock_tree: PASS  clock tree func fast: engines within 0.066 ns and SRAM clock pins within 0.079 ns of the top's registers
    PASS  eco_scan_shift: scan shift: passed in 1 s
    PASS  eco_four_state: four state: passed in 6 s
    PASS  eco_bus_latency: bus latency: passed in 14 s
    FAIL  eco_flat_timing: budget: out_start, out_ready (in, open), 1 pins over, worst u_engine0/out_ready with 5.108 ns outside the engine against 5.000 ns  [func slow]
    PASS  eco_clock_tree: PASS  clock tree func fast: engines within 0.071 ns and SRAM clock pins within 0.079 ns of the top's registers
    signoff: 4 missed, summary in /var/cache/axim-mvc/full/repo/build/signoff/summary.txt

The only open item of both tops is the rate goal, which stands in
``signoff/pending`` after three attempts::

    OPEN  goals        2 of 4 items passed, 0 s
            fail bench_tile_cycles: 128.64 (at most 128) [open: ...]
            fail bench_tile_cycles_spread: 128.62 (at most 128) [open: ...]

The figures lines, equal to run 26's (engine), run 34's trial B (top) and
run 32's (ECO engine)::

    mvc_engine      setup_slack_ns=0.081039 hold_slack_ns=0.0161 power_mw=21.614 wire_length_um=6.6253e+05
    mvc_top         setup_slack_ns=0 hold_slack_ns=0.005278 power_mw=229.63 cell_area_um2=6.0606e+05 wire_length_um=3.8673e+06
    mvc_engine-eco  setup_slack_ns=0.076668 hold_slack_ns=0.013802 power_mw=21.688 wire_length_um=6.7302e+05
    mvc_top-eco     setup_slack_ns=0 hold_slack_ns=0.004935 power_mw=229.93 cell_area_um2=6.0606e+05 wire_length_um=3.8673e+06

The top's setup figure of 0.000 ns is the scan lockup latch that borrows
time. Both tops passed the record check against ``runs/signoff.csv`` (18 of
18), whose top rows were still run 30's. Whole runs of both tops with
``--record`` on the same files (-j 7 each, side by side, in the clone and
in its patched copy) wrote the new figures, which were committed with this
record::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mvc_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mvc_top-eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, faults, record

Own checks
----------

Flat timing (estimates, since the SRAM paths rest on typical views) meets
setup and hold at both corners in both modes and now misses three of the
four budgets of run 30. The ``scan_in`` budget is met (8.064 ns against
8.125 in func mode)::

    session            setup        hold  into setup   out setup   into hold    out hold      budget
    func slow          0.000       0.185       0.456       0.786       0.285       0.540      -1.918
    func fast              -       0.003           -           -       0.026       0.096           -
    shift slow         4.310       0.185      16.790       8.327       0.285       0.540      -1.918
    shift fast             -       0.003           -           -       0.026       0.096           -

    FAIL  budget: out_start, out_ready (in, open), 1 pins over, worst u_engine0/out_ready with 5.123 ns outside the engine against 5.000 ns  [func slow]
    FAIL  budget: bus_in_ (in), 144 pins over, worst u_engine0/bus_in_data[18] with 7.622 ns outside the engine against 7.500 ns  [func slow]
    FAIL  budget: tb_p0_rdata, tb_p1_rdata (in), 74 pins over, worst u_engine1/tb_p1_rdata[16] with 5.418 ns outside the engine against 3.500 ns  [func slow]

With the ECO engine the same three are missed (``out_ready`` 5.108 ns,
``bus_in_`` 7.616 ns, 72 read-data pins up to 5.403 ns), hold at ff is
+0.006 ns. The clock-tree check gives engines within 0.203 ns and SRAM clock
pins within 0.208 ns of the top's registers at ss, and 0.066 and 0.079 ns
at ff (0.071 and 0.079 with the ECO engine).

Engine 0's registers are clocked 0.155 ns before the mean of the top's
registers at ss (7.162 against 7.317 ns), and both small misses are inputs
of engine 0. A later clock at engine 0 would lower them and raise the time
that its outputs use. The worst margins of the engines' ``tb_`` outputs
(0.087 ns) and ``scan_in`` (0.061 ns) are small, but the run prints no
margin for each engine, so whether engine 0 holds those was not read.

The ``out_ready`` path, read afterwards in ``sta`` on the same files (ss,
func mode), starts at ``u_writeout/out_ready[0]``, a ``sdfxtp_1`` clocked
at 7.715 ns, 0.55 ns after engine 0's mean. Its clock-to-output takes
0.772 ns into 0.020 pF, and the nine buffers to engine 0 take 3.19 ns::

    7.715 ^ u_writeout/out_ready[0]$_SDFF_PN0_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    8.487 v u_writeout/out_ready[0]$_SDFF_PN0_/Q (sky130_fd_sc_hd__sdfxtp_1)
    8.931 v place12533/X (sky130_fd_sc_hd__buf_4)
    ...
   11.676 v place12529/X (sky130_fd_sc_hd__buf_4)
   12.103 v u_engine0/input194/X (sky130_fd_sc_hd__buf_2)

A stronger register or one placed nearer engine 0 would probably recover
the 0.123 ns. It was not tried, since it changes the top's ECO stage and
every top result after it.

Noticed
-------

Three files with names that no script gives, ``route_with_antennas ""``, an
empty name and one of unprintable bytes, stand in the top's level folder.
Each holds a congestion report of one GCell (capacity 0, usage 1) and was
written while ``repair_antennas`` ran inside the ECO stage, one for each of
its three calls (20:59, 21:09 and 21:12). The names and times suggest
that ``repair_antennas``, which routes the changed nets again, writes its
congestion report under the name that the stage's last ``global_route
-congestion_report_file`` gave, held as a pointer into memory that the Tcl
interpreter had reused by then. This was inferred from the files, not
traced in the tool's source. The stage's own reports are complete, and the
detailed routes after each repair are clean.

Not run
-------

The lock check was not applicable in the clone's folder, which has no lock
beside it. It was run from the project's own checkout on all four
configurations (``signoff run ... --only lock``, with ``-D variant=eco``
for the ECO variants): 2 of 2 items passed in each.
