33 Own checks of the ECO build
==============================

Until now the ECO build had one own check, the scan shift of its netlist.
The flat timing, clock-tree and bus latency checks read only the frozen
engine, and the four-state run only the committed RTL. They now take the
engine's folder (``--engine-dir`` and ``ENGINE_DIR``) or the RTL folder, and
``make checks`` runs each of them a second time on the ECO build:
the frozen top's final netlist and SPEF with the ECO engine's netlist and
SPEF, and the patched RTL of the copy in ``build/eco/src``. The checks ran on
the files of run 32 (top of run 30, ECO engine built at 921aa4d), with the
scripts of fabe54b.

Results
-------

=====================  =======  ===============================================================
Check                  Verdict  Figures
=====================  =======  ===============================================================
``eco_four_state``     PASS     every control output known from cycle 5 to 2299
``eco_bus_latency``    PASS     144 bits, exactly 4 cycles, 196 cycles of random data
``eco_clock_tree``     PASS     engines within 0.201 ns (ss) and 0.070 ns (ff) of the top's
                                registers, SRAM clock pins within 0.207 and 0.078 ns
``eco_flat_timing``    FAIL     setup and hold met, four budgets missed as in the frozen build
``eco_scan_shift``     PASS     run 32
=====================  =======  ===============================================================

Flat timing, frozen engine (run 30) against the ECO engine:

============  ================  ================  ===============  ===============
Session       Hold, frozen      Hold, ECO         Budget, frozen   Budget, ECO
============  ================  ================  ===============  ===============
func slow     0.186             0.193             -7.143           -7.129
func fast     0.004             0.006             n/a              n/a
shift slow    0.186             0.193             -3.018           -3.004
shift fast    0.004             0.006             n/a              n/a
============  ================  ================  ===============  ===============

The budget misses, from the ECO run's summary::

  FAIL  budget: bus_in_ (in), 144 pins over, worst u_engine0/bus_in_data[18] with 7.618 ns outside the engine against 7.500 ns  [func slow]
  FAIL  budget: scan_in (in), 4 pins over, worst u_engine0/scan_in[2] with 15.254 ns outside the engine against 8.125 ns  [func slow]
  FAIL  budget: tb_p0_rdata, tb_p1_rdata (in), 73 pins over, worst u_engine1/tb_p1_rdata[16] with 5.405 ns outside the engine against 3.500 ns  [func slow]
  FAIL  budget: out_start, out_ready (in, open), 1 pins over, worst u_engine0/out_ready with 5.108 ns outside the engine against 5.000 ns  [func slow]

Causes of the budget misses
---------------------------

The paths were read in the frozen build's flat timing at ss in both modes.

- ``bus_in_``: the port budget counts from the top's port reference, which
  flat timing puts at 7.666 ns, while engine 0's registers are clocked at
  7.177 ns on average. Of the 0.7 ns that the engine's 7.5 ns leaves for
  wire, 0.49 ns go to that offset, and the top's two buffers take the rest.
- ``scan_in``: each chain's lockup latch stands beside engine 0 (x = 16 to
  18 um), as the stitching places it. Its output, though, drives the first
  buffer of the route that placement had built from the ``scan_in`` port
  on the north edge to engine 0 (``place14944`` at x = 2,443 um), and the
  data comes back along that route. In shift mode the latch opens at
  27.400 ns, its output switches at 28.333 ns and the data reaches engine
  0's pin at 36.178 ns, through 26 buffers. The stitching in ``place.tcl`` moves the sinks of the port's
  first net to the latch, and that net's sink was the route's first buffer,
  not the engine's pin.
- ``out_ready``: ``u_writeout/out_ready[0]``, at the east end beside the
  tile pins, is clocked at 7.71 ns and reaches engine 0 at the west end
  through nine buffers (3.2 ns).
- ``tb_p0_rdata``, ``tb_p1_rdata``: the read registers beside the tile
  buffers are clocked up to 2.75 ns after engine 1's registers (9.93 ns
  for ``u_tbuf1/p1_rdata[16]``), since their SRAM read paths need the time.

``place.tcl`` is shared with the frozen engine, whose stage keys it enters,
so the stitching cannot change there without rebuilding the frozen engine.
A fix belongs in a stage of the top's own, such as its clock-tree stage,
and was not made in this run.

The misses lie in the top, which the ECO leaves as it is, so they stand in
``signoff/pending`` as ``eco_flat_timing`` beside the frozen build's
``flat_timing`` row. Every top figure rests on the SRAMs' typical-only
views and is an estimate.

An engine folder without the final files was seen to fail both the flat
timing and the clock-tree checks (``missing .../6_final.v,
.../6_final_slow.spef``). The pin order and floorplan checks were not
repeated on the ECO build, since its sign-off's frozen check holds the
ports, pins and outline to the frozen database.
