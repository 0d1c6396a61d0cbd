41 make signoff whole on run 40's layout
========================================

Run 40's ``make signoff`` gave the top's ECO variant SIGNOFF FAIL on two
pending rows that its patched copy still held, and read both flat timing
checks as not run. Both faults were mended in ff85dec (flat timing prints
its verdict first; ``make signoff`` makes the patched copy again after the
builds). This run is ``make signoff`` once more, whole, on the same layout.
Every top figure rests on the SRAMs' typical-only views and is an estimate.

What ran
--------

``make signoff THREADS=8 SIGNOFF_JOBS=7`` ran from 21:04 to 22:04 in a
clean clone of 4f57470 in ``/work/clean``, whose ``build/`` was linked to
the build folder of run 40. No keyed stage ran again and make's timestamps
made nothing again: the builds took under a minute. ``make eco-sources``
then made the patched copy ``build/eco/src`` again from 4f57470 and the ECO
patches. The two engine sign-offs ran side by side (21:04 to 21:25), then
the two top sign-offs (21:25 to 21:58), then ``make checks``. The
summary::

    PASS  final-engine
    PASS  final-top
    PASS  eco-layout
    PASS  eco-top-gds
    PASS  mvc_engine: SIGNOFF PASS mvc_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    FAIL  mvc_top: SIGNOFF OPEN mvc_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
    PASS  mvc_engine-eco: SIGNOFF PASS mvc_engine-eco: 28 passed; not applicable: lock, macros, rebuilt, levels, goals, faults
    FAIL  mvc_top-eco: SIGNOFF OPEN mvc_top-eco (not signed off): 30 passed; open: goals; not applicable: lock, rebuilt, faults
    PASS  check_floorplan: floorplan check: 32 passed, 0 open, 0 failed
    PASS  scan_shift: scan shift: passed in 20 s
    PASS  four_state: four state: passed in 7 s
    PASS  pin_order: pin order: 10 passed, 0 failed in 4 s
    PASS  bus_latency: bus latency: passed in 25 s
    PASS  flat_timing: PASS  flat_timing: logs in /work/clean/build/checks/flat_timing
    PASS  clock_tree: PASS  clock tree func fast: engines within 0.037 ns and SRAM clock pins within 0.082 ns of the top's registers
    PASS  eco_scan_shift: scan shift: passed in 1 s
    PASS  eco_four_state: four state: passed in 7 s
    PASS  eco_bus_latency: bus latency: passed in 23 s
    PASS  eco_flat_timing: PASS  flat_timing: logs in /work/clean/build/checks/eco_flat_timing
    PASS  eco_clock_tree: PASS  clock tree func fast: engines within 0.036 ns and SRAM clock pins within 0.082 ns of the top's registers
    signoff: 2 missed, summary in /work/clean/build/signoff/summary.txt

The two misses are the two tops' SIGNOFF OPEN, each open on the rate goal
alone (``signoff/pending``: 129.36 and 128.80 cycles per tile against
128). Every other item of every level passed; the ECO top passed
electrical 19 of 19 and clocks 10 of 10. The lock check is not applicable
to the variants, which run in the patched copy; it passed for both levels
in the clone.

Figures
-------

The sign-off figures equal run 40's in ``runs/signoff.csv``, which the
record check compared (16 of 16 items for each engine, 18 of 18 for each
top):

- engine: setup +0.264 ns, hold +0.063 ns, 21.09 mW, 14,965 cells;
  ECO engine: setup +0.262 ns, hold +0.063 ns, 21.18 mW;
- top: setup 0.000 ns (the borrowing lockup latch ``scan_lockup_3``), hold
  +0.063 ns, 229.92 mW, cell area 614,982 um2, wire 3,886,960 um (the
  record's figures, which the run's rounded figures matched); ECO top:
  hold +0.063 ns, 230.27 mW.

Own checks, 12 of 12:

- Flat timing, frozen design and ECO build, every session passes with no
  unannotated net::

      session            setup        hold  into setup   out setup   into hold    out hold      budget unannotated  verdict
      func slow          0.000       0.258       0.901       1.360       0.784       0.562       0.084           0  PASS
      func fast              -       0.063           -           -       0.208       0.110           -           0  PASS
      shift slow         4.295       0.258      16.756       8.235       0.784       0.562       0.084           0  PASS
      shift fast             -       0.063           -           -       0.208       0.110           -           0  PASS

  The ECO build's func slow row reads 0.856 into setup, 0.578 out hold and
  0.086 budget, the rest the same. The smallest budget margin, 0.084 ns, is
  ``bus_in_`` (7.416 ns outside the engine against 7.5).
- Clock tree: engines within 0.105 ns (ECO build 0.101) of the top's
  registers at ss and 0.037 ns (0.036) at ff; SRAM clock pins within
  0.251 ns at ss and 0.082 ns at ff; the top's 8,684 register clock pins
  from 5.815 to 7.630 ns at ss (mean 6.614, spread 1.815 ns), as in run 40.
  The check read the top's final files of 26 December 18:21 (run 40) and
  the engine's of 08:26 (run 39).
