# Axim-MVC tile compositor

Axim-MVC composes the 1920x1080 output raster of an IP multiviewer gateway in
16x16 tiles, on sky130hd at 80 MHz. The top level, `mvc_top`, bins window and
overlay descriptors per tile row, requests each tile's window pixels from the
scaled-source DMA and streams finished tiles in raster order. It holds the
seven SRAMs. The tile engine, `mvc_engine`, is a hardened partition placed
four times: it writes window pixels under a 4-bit layer test, draws text,
level meters and borders with 8-bit alpha blending, and streams the tile. A
144-bit pass-through packet bus crosses the block from west to east through
one register in each engine.

![Placed top level](runs/mvc_top_place.png)

The picture is the placed top of runs 26, 27 and 29, built by `make` at 85be166: tile
buffers along the south edge, the four engines above them, the band of top
logic above the engines, and along the north edge the glyph store (over
engines 0 and 1), the bin lists and the primitive store, with the binner in
the open area between them.

![Routed top level](runs/mvc_top_route.png)

The routed top of run 35, built by `make signoff` from a clean checkout
(bf34f7f), with met3 and met4 over the cells. Its detailed route is clean.

## Targets and results

Each figure names its run (records in `runs/`) and the commit it was made
at. Every top-level timing figure rests on the SRAMs' typical-only views,
so it is an estimate. **The design is not signed off.** Run 35 is the first
whole `make signoff`: from a clean checkout it rebuilt both levels, the ECO
engine and the top's ECO GDS (builds at bf34f7f), ran `signoff` on the four
configurations and the own checks (at 3d1a4be, which changed no flow
file). The engine gives SIGNOFF PASS with the figures of run 26, and the
ECO engine SIGNOFF PASS with those of run 32. The top and its ECO variant
give SIGNOFF OPEN, and the only open item of each is the rate goal, which
stands in `signoff/pending` after three attempts. Of the own checks, flat
timing misses three partition budgets in both builds, and every other
check passes. The top's figures are recorded in `runs/signoff.csv` from
whole runs on run 35's files.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Output rate | at most 128 cycles per tile | 128.64 on the workload, 128.80 on the spread run (open) | engine sign-off bench, 1388a57 |
| Engine after routing, extracted, 5% OCV | setup at ss and hold at ff met | setup +0.081 ns at ss_100C_1v60, hold +0.016 ns at ff_n40C_1v95 | 26, 30e162b |
| Engine slew and capacitance | Liberty's limits | none over either; largest output pin capacitance in its view 0.0157 pF (0.134 before the output buffers were held at the pins) | 26, 30e162b; 25 |
| Top clock tree | engines within 0.3 ns and SRAM clock pins within 0.5 ns of the top's registers (project's own limits) | engines within -0.203 to +0.188 ns at ss and 0.066 ns at ff; SRAM clock pins within 0.208 ns at ss and 0.079 ns at ff; the top's own registers spread over 3.15 ns at ss | 35, bf34f7f |
| Top global route | no overflow | no overflow (met1 30.1%, met2 25.8%, met3 21.7%, met4 5.7% used) | 29, 7333148 |
| Top at global route | setup within 0.1 ns, to start detailed routing | setup -0.03 ns, hold +0.07 ns, 8 pins over the slew limit (estimate) | 29, 7333148 |
| Top detailed route | no violation | 6 violations after the route's two antenna rounds (run 29, equal in run 35); clean with no antenna net after each of the ECO stage's routes | 29, 7333148; 35, bf34f7f |
| Top after routing, extracted | setup at ss and hold at ff met | sign-off: setup met (0.000 ns on a scan lockup latch that borrows time, +0.054 ns on the worst register path in the flow's ECO stage), hold +0.005 ns; flat: setup met, hold +0.003 ns (estimates) | 35, bf34f7f |
| Top slew and capacitance | 0.5 ns slew (the SDC), Liberty's capacitance | none over at any corner (sign-off) | 35, bf34f7f |
| Top power | none stated | 229.63 mW on the workload, each engine counted at the 21.61 mW of its own run (sign-off, estimate) | 35, bf34f7f |
| Pass-through bus | exactly 4 cycles, no stall | 4 cycles in every bench run and on the routed netlists of both builds | bench; `scripts/bus_latency.py` in run 35 |
| Engine size | about 17,000 cells (at most 51,000) | 14,903 cells at sign-off synthesis | 19, 1388a57 |
| Top size, own logic | about 15,000 cells (at most 45,000) | 32,093 cells at sign-off synthesis | 26, 85be166 |
| Engine utilization | 52% at the floorplan | 51.7% (71.4% routed, sign-off's count) | 15, f2a9f0d; 19, 1388a57 |
| Top utilization, own cells and SRAMs over core less engines | 46% at the floorplan | 45.8% at the floorplan; 52.3% routed with taps (flow's count, run 30) | 15, f2a9f0d; 30, 1b10e59 |
| Outline | 5:2 | 3787.64 x 1515.00 um die, engine 901.60 x 269.28 um; die area 5,738,274.6 um2, a sign-off goal since the RTL freeze, met | 15, f2a9f0d; 35, bf34f7f |
| Scan | four chains per level | four per level, 631 to 633 flops per engine chain, 4,685 to 4,695 per top chain through the four engines; every chain flushed on the routed netlists of both builds | 16, f2a9f0d; 35, bf34f7f |
| Bench | every run passes | 8 of 8 runs pass; lines and branches 100% at both levels; mutants 29 of 30 and 17 of 20 (top), 28 of 30 and 18 of 20 (engine); the unit bench of the row release passes 7 of 7 and kills top survivor 27, which the top bench cannot reach | 14, d0595a1; 36, 131aab1 |
| Static IR drop | 2.0% top, 1.0% engine | both pass at sign-off, the engine with ideal supplies on its met4 pins, the top with the strap-end feeds (estimate) | 26; 35 |
| DRC and LVS | clean | clean at both levels and in both ECO variants | 35, bf34f7f |
| Sign-off at every level | SIGNOFF PASS | mvc_engine: SIGNOFF PASS, 27 passed; mvc_top: SIGNOFF OPEN, 29 passed, open: goals (the rate goal, pending); ECO engine: SIGNOFF PASS, 28 passed; top's ECO variant: SIGNOFF OPEN, 30 passed, open: goals (the rate goal); the lock check not applicable in the clone's folder, compared from the checkout, 2 of 2 each | 35, bf34f7f and 3d1a4be |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface
(`doc/interface.rst`), the review record with a second review of the revised
floorplan (`doc/design_review.rst`), the engine port budgets, the reference
model with its blend check, the RTL of both levels at full size, the
self-checking bench (all items passing, 100% line and branch coverage at
both levels, mutants within the bars), constraints for the func and shift
modes at both levels, synthesis, floorplan, power grid, placement and scan at
both levels, the engine's clock tree, routing, post-route repair, GDS and
views, the engine's sign-off (SIGNOFF PASS, run 26 with its output buffers
held at the pins), the `out_` register slices of review row 22, the parser's
beat path of review row 27 (met at sign-off in runs 26, 27, 29 and 30), the top's
clock-tree balance to the engines (run 27), its setup and port skew
(run 29), its slew limit at ss (run 30), its detailed route, its ECO
stage, GDS, LVS, equivalence, antenna and hold, its sign-off figures in
`runs/signoff.csv` (run 35), the project's own checks
(floorplan, scan shift, four-state, pin order, bus latency, flat timing and
clock tree), the ECO engine's layout and sign-off with its scan shift
check (run 32) and its bus latency, four-state and clock-tree checks
(run 33), the targets `make checks`, `make signoff` and `make
handoff`, the first whole `make signoff` from a clean checkout (run 35),
the top's scan links to engine 0 (run 34), and CI with coverage and the
unit bench of the row release (run 36). The RTL is frozen at 8c349d2, and the top's die area of
5,738,274.6 um2 (3,787.64 x 1,515.00 um, derived in `doc/plan.rst`, "RTL
freeze and die area") is a goal of the top's sign-off.

Open, each listed in `signoff/pending` where a check sees it:

- The output rate misses 128 cycles per tile after three attempts (runs 01
  to 06). A full tile row needs exactly 128 source beats per 128 output
  cycles, so the tile stream may never idle, and label and meter tiles still
  leave about 5,600 idle cycles.
- The tree of run 29 (kept since) still spreads the top's own register
  clocks over 3.15 ns at ss (run 35). The tile buffers' and north SRAMs'
  read registers stay late, since their SRAM read paths' slack cannot pay
  for an earlier clock.
- Flat timing (run 35) meets setup and hold and misses three budgets in
  both modes: `bus_in_` at engine 0 (7.622 ns outside the engine against
  7.5), 74 tile-buffer read-data pins (up to 5.418 ns against 3.5, behind
  the late read registers) and engine 0's `out_ready` (5.123 against 5.0).
  Engine 0's registers are clocked 0.50 ns before the registers that the
  top's input ports are timed against, which takes most of `bus_in_`'s
  0.7 ns for wire, and `out_ready[0]` crosses 3 mm from the write-out
  arbiter at the east end (run 33). With the ECO engine the same three are
  missed by about the same figures. Run 30's fourth miss, engine 0's
  `scan_in`, is met since the top's ECO stage wires the lockup latches to
  engine 0 (8.064 ns against 8.125 in func mode, runs 34 and 35).
- The top's hold at ff is met by 0.005 ns only at sign-off (0.003 ns in
  flat timing), on the source parser's input registers.
- Top survivor 27 of the mutant check is killed only by the unit bench of
  the row release (run 36), which the command's draw does not run.
- The units that the port budgets rely on are still not fenced (review row
  26); only the `out_` slices and the engines' reset registers are held
  beside their engines.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs `signoff` on the functions and coverage of both levels and the top's
mutants, synthesizes the top, takes the engine through placement with the
flow's checks, runs the early sign-off of both levels and checks the
floorplan and scan targets. It ends with a line `N passed, N failed`.

`make signoff` is the sign-off run. It takes hours, so it runs outside CI.
From a clean checkout it builds both levels to GDS, the engine first, then
the ECO engine and the top's GDS with it, runs `signoff` on the engine, the
top and the variant `eco` of each (reports in `build/signoff/<name>/`), and
then runs `make checks`. A failed step does
not stop the steps after it, except that the top is not built once the
engine's build has failed, so one run shows every miss. It ends with a
summary in `build/signoff/summary.txt` and fails unless every level gives
SIGNOFF PASS and every check passes.

| Make target | Result |
| --- | --- |
| `make synth-engine`, `make synth-top` | ORFS synthesis, `build/<level>/1_synth.v` |
| `make floorplan-engine`, `make floorplan-top` | `2_floorplan.odb` |
| `make place-engine`, `make place-top` | `3_pdn.odb`, `4_place.odb` and a timing report |
| `make cts-<level>`, `grt-<level>`, `route-<level>`, `eco-<level>`, `final-<level>` | clock tree, global route, detailed route, post-route repair on extracted parasitics, fill, GDS, SPEF per corner |
| `make abstract-engine` | the engine's LEF and Liberty views, one corner per session |
| `make congestion-map-top` | a short global route of the placed top drawn over its units |
| `make power-sources` | the top's supply feed points for sign-off, from its power grid |
| `make handoff` | both levels to GDS, then the hand-off views in `build/handoff/` |
| `make checks`, `make check-<name>` | the own checks on the final files, one verdict line each, logs in `build/checks/` |
| `make signoff` | both levels to GDS, `signoff` on each level, the own checks and a summary |
| `make ci-engine-gpl` | the engine through placement with the CI checks |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |
| `python3 model/check_blend.py` | checks both blend formulas over every input, and with `--rtl` sweeps the lane's RTL against the model |
| `make eco-bench` | the ECO patches applied to a copy in `build/eco/src`, then the blend check and the bench run there |
| `make eco-layout` | the ECO engine from the frozen `6_final.odb` to GDS, SPEF and views in `build/eco/mvc_engine/`; its route stops after iteration 30 (`6_route_first.odb`), and `eco_route.tcl` mends the rest, puts in diodes and checks slew and capacitance (`6_eco.odb`) |
| `make eco-signoff` | `signoff` on the engine's variant `eco`, run in the patched copy |
| `make eco-top-gds` | the frozen top read again with the ECO engine's abstract and streamed again with its GDS, `build/eco/mvc_top/6_final.odb` and `6_final.gds` |

`build/` is a scratch folder and may be a link. Every result is rebuilt from
the committed files.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenSTA (`sta`), OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A PDK
with `sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench, and in `tb/blend/` the blend lane's sweep |
| `eco/` | the late blend change as patches to the frozen sources |
| `model/` | the reference model, the blend check and the case generator |
| `tests/` | generated test cases, the tests of the own checks and the unit bench of the bin-list row release |
| `sdc/` | constraints of both levels, by mode |
| `flow/`, `Makefile` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the own checks: floorplan, scan shift, four-state, pin order, bus latency, flat timing, clock tree |
| `doc/` | specification, interface, budgets, integration notes, review record |
| `runs/` | run table, run records and layout pictures |
