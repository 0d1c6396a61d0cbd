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

The misses lie in the top, which the ECO leaves as it is, so they stand in
``signoff/pending`` as ``eco_flat_timing`` beside the frozen build's
``flat_timing`` row. Every top figure rests on the SRAMs' typical-only
views and is an estimate.

An engine folder without the final files was seen to fail both the flat
timing and the clock-tree checks (``missing .../6_final.v,
.../6_final_slow.spef``). The pin order and floorplan checks were not
repeated on the ECO build, since its sign-off's frozen check holds the
ports, pins and outline to the frozen database.
