Runs
====

Every run that decided something, newest last. Bench figures are cycles per
output tile from the workload run (goal at most 128). Placement figures are
at ss_100C_1v60 with placement parasitics, 5% derates and 375 ps of setup
uncertainty, with ideal clocks. Routed figures are sign-off's, from
extracted parasitics and propagated clocks, with setup at ss_100C_1v60, hold
at ff_n40C_1v95 and utilization as cells and taps over the core. Figures that
rest on the SRAMs' typical-only views, which is every top-level timing
figure, are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Result
   * - `01 <01_bench_four_row_bands.rst>`_
     - cc840d1
     - top bench
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 148.96 cycles per tile; source stalled 170,313 cycles
   * - `02 <02_bench_two_row_bands.rst>`_
     - 035eed3
     - top bench
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 129.92 cycles per tile; source stalled 15,457 cycles
   * - `03 <03_bench_fetch_scheduler.rst>`_
     - bea70b9
     - top bench
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 129.06 cycles per tile; source stalled 161 cycles
   * - `04 <04_synthesis_undriven_bits.rst>`_
     - b27647a
     - engine
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,183 cells
     - 7 undriven bits in eng_overlay, fixed in 40c5ccc
   * - `05 <05_place_first.rst>`_
     - b27647a
     - engine
     - detailed placement
     - +0.474
     - 0
     - +0.029
     - n/a
     - n/a
     - 60.4% placed
     - met
   * - `05 <05_place_first.rst>`_
     - b27647a
     - top
     - detailed placement
     - +0.067
     - 0
     - +0.112
     - n/a
     - n/a
     - 49.8% placed
     - met (estimate)
   * - `06 <06_bench_start_lead.rst>`_
     - bbf1242
     - top bench
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 128.69 cycles per tile; spread 129.14
   * - `07 <07_place_rate_changes.rst>`_
     - 81cc7e7
     - engine
     - detailed placement
     - +0.488
     - 0
     - +0.030
     - n/a
     - n/a
     - 60.7% placed
     - met
   * - `07 <07_place_rate_changes.rst>`_
     - 81cc7e7
     - top
     - detailed placement
     - +0.144
     - 0
     - +0.053
     - n/a
     - n/a
     - 49.8% placed
     - met (estimate)
   * - `08 <08_engine_first_route.rst>`_
     - 72113a9
     - engine
     - GDS, sign-off
     - +0.631
     - 0
     - +0.054
     - 0
     - 0
     - 70.5%
     - SIGNOFF FAIL: structure, electrical, gatesim, coverage, mutants, record
   * - `09 <09_engine_layer_adjustment.rst>`_
     - 72113a9
     - engine
     - global route (antenna repair)
     - n/a
     - n/a
     - n/a
     - GRT-0232
     - n/a
     - n/a
     - failed; layer adjustments back to 0.2
   * - `10 <10_mutants.rst>`_
     - ccea8a2
     - top bench
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 of 30 and 17 of 20 caught
   * - `11 <11_engine_route_signoff.rst>`_
     - 62bab07
     - engine
     - GDS, sign-off
     - +0.521
     - 0
     - +0.056
     - 0
     - 0
     - 70.5%
     - SIGNOFF FAIL: structure, gatesim (both open)
   * - `12 <12_engine_signoff_pass.rst>`_
     - d5325e1
     - engine
     - sign-off
     - +0.521
     - 0
     - +0.056
     - 0
     - 0
     - 158,129 um2 cells
     - SIGNOFF PASS
   * - `13 <13_top_clock_tree.rst>`_
     - 34fbf56
     - top
     - global route (stopped)
     - -1.056 (flow, after the tree)
     - -86.22
     - +0.042
     - 13,842 edges
     - n/a
     - 53.0% after the tree
     - not converged; floorplan band and tree trunks to change (estimate)
   * - `14 <14_coverage_and_mutants.rst>`_
     - d0595a1
     - top and engine bench
     - coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lines and branches 100% at both levels; mutants 29 of 30, 17 of 20 (top) and 28 of 30, 18 of 20 (engine)
   * - `15 <15_top_floorplan.rst>`_
     - f2a9f0d
     - top
     - placement, short global route
     - -0.185 (flow, placed)
     - -0.18
     - +0.126 (placed)
     - 4,204 gcells (5 rounds; run 13: 10,774)
     - n/a
     - 45.8% at the floorplan
     - floorplan reworked for routability; engine now 901.60 x 269.28 um (estimate)
   * - `16 <16_engine_outline_and_top_route.rst>`_
     - f2a9f0d
     - engine; top
     - engine sign-off; top global route (stopped)
     - engine +0.571; top -0.307 (flow, after the tree)
     - 0; -1.00
     - engine +0.065; top +0.046
     - top: 380 edges after 50 rounds at 0.1, all in the north channel
     - engine 0
     - engine 71.4%
     - engine SIGNOFF FAIL (electrical on one net, record); top not routed (estimate)
   * - `17 <17_top_global_route.rst>`_
     - 7a0d01c
     - top
     - global route (stopped)
     - +0.016 (flow, after the tree)
     - 0
     - met (0.05 margin)
     - not converged after three rounds of 50
     - n/a
     - 45.8% at the floorplan
     - band 265 um with a 30 um north channel; congestion map not finished (estimate)
   * - `18 <18_engine_eco.rst>`_
     - 731a0f7
     - engine
     - sign-off
     - +0.583
     - 0
     - +0.066
     - 0
     - 0
     - 71.4%
     - SIGNOFF PASS; post-route repair stage added; built again at 1388a57 on a new machine with equal figures
   * - `19 <19_top_band_crossing.rst>`_
     - 1388a57, 0c78fc9
     - engine; top
     - engine sign-off; top global route
     - engine +0.583; top -0.392 (flow, after the tree), -1.61 (end of global route)
     - top -47.8 (end of global route)
     - engine +0.066; top met (0.05 margin)
     - top: none at layer adjustment 0 (0.05: not converged after 190 iterations)
     - engine 0
     - top 45.8% at the floorplan
     - engine SIGNOFF PASS again; top global route converges at adjustment 0 with detours round one column; detailed route not started on setup (estimate)
   * - `20 <20_top_glyph_store_west.rst>`_
     - d093b0e
     - top
     - detailed route (stopped)
     - -0.02 (end of global route)
     - n/a
     - +0.05
     - none at global route
     - 31,107 after eight iterations (stopped)
     - 45.8% at the floorplan
     - glyph store over engines 0 and 1; global route converges with timing; detailed route not finished (estimate)
   * - `21 <21_top_padding.rst>`_
     - c520977, 82d5ca4
     - top
     - GDS and whole sign-off run (SIGNOFF FAIL)
     - -12.791 at ss (sign-off, lockup-latch scan paths); -0.660 in the flow's mode
     - -16.71 (flow)
     - +0.009 (sign-off)
     - none at global route
     - 6,489 after the capped route; 594 at the deck
     - 52.0% routed (flow's count)
     - cells padded one site; route held to nine iterations; eco stopped; sign-off: 19 passed, 11 failed, goals open (estimate)
   * - `22 <22_top_wire_buffers.rst>`_
     - 560a7a3, e3514cc, b4538ab
     - engine; top
     - engine sign-off; top GDS and whole sign-off run
     - engine +0.179; top -0.215 at ss (sign-off, one endpoint)
     - top -0.21 (flow)
     - engine +0.066; top +0.046 (sign-off)
     - none at global route
     - 0 at both levels (route and deck); top 12 antenna nets
     - top 51.5% routed (flow's count)
     - top wires held to 300 um and a partial blockage in the band; route clean; engine SIGNOFF PASS; top misses antenna, slack, electrical, goals (estimate)
   * - `23 <23_engine_eco.rst>`_
     - 69fa6fe, 34bbef2
     - engine ECO
     - ECO layout and whole sign-off run of the variant eco
     - +0.166 (sign-off)
     - 0
     - +0.060 (sign-off)
     - not reported by the incremental route
     - 0 (route and deck)
     - 71.3%
     - 642 cells added, 536 removed, none moved; normalize stage +2.713 ns in lane 2
   * - `24 <24_top_clock_feeds.rst>`_
     - 08cc71d, cc0e350, 4707c66, d089749, aadd684
     - engine; top
     - both levels rebuilt by ``make``; top GDS and whole sign-off run
     - engine +0.179; top -0.119 at ss (sign-off)
     - top -0.46 (sign-off)
     - engine +0.066; top -0.025 (sign-off)
     - none at global route
     - top 2 after the route, 0 after the ECO stage's route; 1 antenna net
     - top 51.9% routed (flow's count)
     - ``out_`` slices held over their engines; clock feeds and split tree nets (clock-tree check passes); sign-off misses antenna, electrical, slack, clocks, LVS (estimate)
   * - `25 <25_parser_beat_path.rst>`_
     - 84eedc3, 8c349d2, 1b742f1, 8f999b8
     - top trials; engine trial
     - top global route (scratch); engine to GDS with output buffers at its pins (branch ``port-buffers``)
     - top -0.03 at global route (flow); engine +0.122 (flow)
     - not reported
     - top +0.10 at global route; engine +0.002 (flow)
     - top 3,053 and 812 with the push stage, 0 with the gate enables
     - engine 0 after its ECO stage's route
     - engine 70.5% routed (flow's count)
     - beat path fixed in RTL (FIFO gate enables, 8c349d2); push stage and placement strips dropped; engine output pins 0.0157 pF at most; no top routed, sign-off state stays run 24 (estimate)
   * - `26 <26_top_eco_sizing.rst>`_
     - 30e162b, c01b76e, 85be166
     - engine; top; engine ECO
     - engine sign-off with its output buffers; top rebuilt by ``make`` to GDS and whole sign-off run; ECO build stopped in its route
     - engine +0.081; top 0 at ss (a lockup latch that borrows; sign-off)
     - 0 at both levels (sign-off)
     - engine +0.016; top +0.073 (sign-off)
     - none at global route
     - top clean after the route and after its ECO stage's route, no antenna net; ECO engine 5,420 after 15 iterations (stopped)
     - top 52.2% routed (flow's count)
     - engine SIGNOFF PASS (28); top SIGNOFF OPEN (28 passed), open electrical (82 pins over 0.5 ns at ss), goals, record; top ECO stage sizes in place and repairs hold (estimate)
   * - `27 <27_top_tree_targets.rst>`_
     - 0534af1, 0d3ddd9, ab16c83, b8ea09c
     - top
     - rebuilt from its placement to GDS (stages outside ``make``, with its keys); whole sign-off run
     - -0.017 at ss (sign-off)
     - -0.02 (sign-off)
     - +0.039 (sign-off)
     - none at global route
     - 3 after the route's antenna rounds, 0 after the ECO stage's route; no antenna net
     - 52.4% routed (flow's count)
     - engines balanced to their view's mean insertion (clock-tree check passes); slew pins at ss 82 to 28; SIGNOFF FAIL (26 passed; failed: clocks; open: slack, electrical, goals, record) (estimate)
   * - `28 <28_engine_eco_route.rst>`_
     - ec6d2d5
     - engine ECO
     - ECO build's route, stopped at iteration 33 for time; a third route (87b83bb) reached 1 violation at iteration 52 and stalled in 53
     - +0.38 at global route (flow)
     - not reported
     - +0.03 at global route (flow)
     - 372 edges among the changed nets, with congestion allowed
     - 11 at iteration 33 (was 5,420 at 14); 1 at iteration 52
     - not reported
     - incremental route no longer rips up untouched nets; route not finished, no sign-off
   * - `29 <29_top_port_registers.rst>`_
     - fb52f6f, 9a7b621, b6b4ea3, 7333148
     - top
     - rebuilt from its placement to GDS (stages outside ``make``, with its keys); whole sign-off run
     - 0.000 at ss on a borrowing latch, +0.057 on registers (sign-off)
     - 0.00 (flow's final report)
     - +0.007 (sign-off)
     - none at global route
     - 6 after the route's antenna rounds, 0 after the ECO stage's route; no antenna net
     - 52.3% routed (flow's count)
     - port and late registers at the mean, tree nets annotated in the ECO stage; setup and port skew met, slew pins at ss 28 to 16; SIGNOFF FAIL (26 passed; failed: slack, clocks on stale pending rows, both passing once removed; open: electrical, goals, record) (estimate)
   * - `30 <30_top_eco_slew.rst>`_
     - 3fb428f, f59af89, 1b10e59
     - top
     - ECO stage again from run 29's route (stages outside ``make``, with its keys), final, GDS; two whole sign-off runs
     - 0.000 at ss on a borrowing latch, +0.060 on registers (flow's final report)
     - 0.00 (flow's final report)
     - +0.006 (sign-off)
     - none (run 29's global route)
     - 0 after each of the ECO stage's routes; no antenna net
     - 52.3% routed (flow's count)
     - drivers sized on the routed parasitics, two rounds after the route and one repeater; slew pins at ss 16 to 0; SIGNOFF OPEN (30 passed; open: goals, the rate goal only) (estimate)
   * - `31 <31_engine_eco_route_rounds.rst>`_
     - f59af89, 65311d8
     - engine ECO
     - ECO build's first route capped at iteration 30, then rounds on the leftover violations; stopped by hand
     - not reported
     - not reported
     - not reported
     - not read (congestion allowed, as in run 28)
     - 12 at iteration 30; rounds stopped at 15 (a second at 32), 23 and 207
     - not reported
     - rip-up and padding rounds do not converge in lane 0's cluster; no sign-off
   * - `32 <32_engine_eco_signoff.rst>`_
     - f843126, 1e09b56, b112feb, 921aa4d
     - engine ECO, top ECO variant
     - five ECO builds by ``make eco-layout``; whole sign-off runs of both ECO variants
     - +0.077 at ss (sign-off)
     - 0.00 (flow's final report)
     - +0.014 (sign-off)
     - not read (congestion allowed, as in run 28)
     - 0 after the first route's 13th iteration, 4 diodes; clean at sign-off
     - 72.4% routed (sign-off's count)
     - new gates spread by global placement and repaired on the global route; own diodes; no level repair after the route; mvc_engine-eco SIGNOFF PASS (27 passed, record written); mvc_top-eco SIGNOFF OPEN (29 passed; open: goals, the rate goal only; record written)
   * - `33 <33_eco_own_checks.rst>`_
     - fabe54b
     - top with the ECO engine
     - own checks of the ECO build on run 32's files
     - 0.000 at ss (flat timing, the borrowing latch)
     - not reported
     - +0.006 at ff (flat timing)
     - not run
     - not run
     - not run
     - four-state, bus latency and clock tree pass; flat timing meets setup and hold and misses the four budgets of run 30 (estimate)
   * - `34 <34_top_scan_links.rst>`_
     - bf34f7f
     - top
     - ECO stage with the scan link step on run 30's files (two trials, outside ``make``), final, GDS, whole sign-off runs
     - 0.000 at ss on a borrowing latch (sign-off); +0.054 (flow's report)
     - 0.00 (flow's final report)
     - +0.005 (sign-off)
     - not run (run 29's global route)
     - 0 after the links' route; no antenna net
     - cell area 606,063 um2 (sign-off)
     - lockup latches drive engine 0's scan_in pins, 91 buffers and 3 diodes removed; flat scan_in budget met; SIGNOFF OPEN (30 passed; open: goals, the rate goal only) (estimate)
   * - `35 <35_make_signoff_whole.rst>`_
     - 25f24a2, bf34f7f, 3d1a4be
     - engine, top
     - ``make signoff`` from a clean clone: all four builds to GDS, the four sign-offs and the own checks
     - engine +0.081; top 0.000 on a borrowing latch (sign-off)
     - engine as run 26; top as run 34
     - engine +0.016; top +0.005 (sign-off)
     - top as run 29 (logs equal)
     - 0 at both levels (sign-off)
     - top cell area 606,063 um2 (sign-off)
     - mvc_engine SIGNOFF PASS (27 passed), mvc_engine-eco SIGNOFF PASS (28), mvc_top and mvc_top-eco SIGNOFF OPEN (29 and 30 passed; open: the rate goal only); own checks 10 of 12, flat timing misses three budgets in both builds (estimate); lock compared from the checkout
   * - `36 <36_binner_release_bench.rst>`_
     - 131aab1, a6e221d
     - top unit bench
     - Verilator unit bench of ``mvc_binner_jobs``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7 of 7 scenarios pass on the frozen RTL, three and four lists of one half closed in one cycle; survivor 27 fails 4 of 7
   * - `37 <37_fetch_scheduler_dma_bound.rst>`_
     - 700ff94, f3d966e
     - top bench
     - RTL simulation, workload at a fixed 64-cycle DMA start and the spread run over the whole frame
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 129.36 (workload, 40 stall cycles), 128.80 (spread, 10); before the fetch scheduler's fix 129.78 with 5,698 stall cycles; goal open
   * - `38 <38_engine_pixel_drop_bench.rst>`_
     - 069dc6a, 2c094e1
     - engine unit bench
     - Verilator unit bench of ``mvc_engine`` against stray pixel beats
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6 of 6 scenarios pass on the mended RTL at seeds 1 to 8; 3 of 6 before the mend
   * - `39 <39_layout_pixel_intake_mend.rst>`_
     - 52a1cc3, 2974025, 2600b07
     - engine, top
     - both levels, the ECO engine and the top's ECO GDS laid out again with the RTL changes, the four sign-offs and the own checks
     - engine +0.264; top 0.000 on a borrowing latch, +0.082 on registers (sign-off, flow)
     - 0.00
     - engine +0.063; top +0.0525 (sign-off)
     - top 0 (met1 30.0%, met2 25.8%)
     - 0 at both levels (sign-off)
     - top cell area 610,270 um2 (sign-off)
     - mvc_engine and mvc_engine-eco SIGNOFF PASS (28 passed each); mvc_top and mvc_top-eco SIGNOFF OPEN (28 passed; open: clocks, electrical, goals), two tree nets round engines 2 and 3 over the slew limit; own checks 10 of 12, flat timing misses two budgets (estimate)
   * - `40 <40_top_clock_tree_row_crossings.rst>`_
     - fa03f60, 27e5fad, 7a89597
     - top
     - the top laid out again from its clock tree with no tree net across the engine row, the top's ECO GDS, ``make signoff`` whole from a clean clone
     - top 0.000 on a borrowing latch, +0.055 on registers (sign-off, flow)
     - 0.00
     - top +0.063 (sign-off)
     - top 0 (met1 30.0%, met2 25.8%)
     - 0 (sign-off)
     - top cell area 614,982 um2 (sign-off)
     - make signoff from a clean clone: mvc_engine and mvc_engine-eco SIGNOFF PASS (28 passed each); mvc_top SIGNOFF OPEN (30 passed; open: goals); mvc_top-eco SIGNOFF FAIL on two stale pending rows in its patched copy (28 passed); no clock pin over either slew limit; flat timing meets every budget (estimate)
   * - `41 <41_make_signoff_whole.rst>`_
     - 4f57470
     - engine, top
     - ``make signoff`` whole from a clean clone on run 40's layout, no stage run again
     - engine +0.264; top 0.000 on a borrowing latch (sign-off)
     - 0.00
     - engine +0.063; top +0.063 (sign-off)
     - n/a
     - 0 at both levels (sign-off)
     - top cell area 614,982 um2 (sign-off)
     - mvc_engine and mvc_engine-eco SIGNOFF PASS (28 passed each); mvc_top and mvc_top-eco SIGNOFF OPEN (30 passed each; open: goals, the rate goal alone); own checks 12 of 12, flat timing meets every budget (estimate)
