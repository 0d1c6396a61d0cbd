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

The picture is the placed top of run 24, built by `make` at aadd684: tile
buffers along the south edge, the four engines above them, the band of top
logic above the engines, and along the north edge the glyph store (over
engines 0 and 1), the bin lists and the primitive store, with the binner in
the open area between them.

![Routed top level](runs/mvc_top_route.png)

The routed top of run 24 (aadd684), with met3 and met4 over the cells. Its
detailed route is clean.

## Targets and results

Each figure names its run (records in `runs/`) and the commit it was made
at. Every top-level timing figure rests on the SRAMs' typical-only views,
so it is an estimate. **The design is not signed off**: the engine and the
ECO engine sign off (SIGNOFF PASS, runs 24 and 23). The top of run 24
(aadd684) routes clean and passes DRC, LVS, equivalence, the rtl check,
structure, routing and 19 other checks at sign-off, and misses on 1 antenna
net, 284 pins over the 0.5 ns slew limit at ss, 1 SRAM output over
capacitance, setup by 0.119 ns on the parser's beat path (review row 27),
hold by 0.025 ns at ff, 3 register clock pins over the clock slew limit at
tt, and the rate goal. The routed and signed-off figures come from run 24 at
aadd684. The router's clock-gate enables (8c349d2) and the top's tree and
global-route changes since then were taken to global route only (run 25),
so main's top has not yet been routed.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Output rate | at most 128 cycles per tile | 128.64 on the workload, 128.80 on the spread run (open) | engine sign-off bench, 1388a57 |
| Engine after routing, extracted, 5% OCV | setup at ss and hold at ff met | setup +0.179 ns at ss_100C_1v60, hold +0.066 ns at ff_n40C_1v95 | 22, e3514cc; the same database rebuilt by `make` in run 24 |
| Engine slew and capacitance | Liberty's limits | none over either | 22, e3514cc |
| Top clock tree | engines within 0.3 ns and SRAM clock pins within 0.5 ns of the top's registers (project's own limits) | engines +0.064 to +0.151 ns at ss and +0.026 to +0.062 ns at ff, SRAM clock pins within 0.380 and 0.135 ns (clock-tree check passes, extracted); 3 register clock pins over 150 ps of slew at tt (sign-off clocks, open) | 24, aadd684 |
| Top global route | no overflow | no overflow at 0.15, 0.1, 0 and 0 on met1 to met4 | 24, aadd684 |
| Top at global route | setup within 0.1 ns, to start detailed routing | setup +0.01 ns, hold +0.05 ns, 68 pins over the slew limit (estimate) | 24, aadd684 |
| Top detailed route | no violation | 2 left after 24 iterations and two antenna rounds, none after the ECO stage's route; 1 antenna net left (open) | 24, aadd684 |
| Top after routing, extracted | setup at ss and hold at ff met | sign-off: setup -0.119 ns at ss (8 endpoints on the parser's beat path, review row 27), hold -0.025 ns at ff (2 endpoints), open; flat: setup -0.118 ns, hold -0.025 ns (estimates) | 24, aadd684 |
| Top power | none stated | 137.51 mW on the workload (sign-off, estimate) | 24, aadd684 |
| Pass-through bus | exactly 4 cycles, no stall | 4 cycles in every bench run and on the routed netlists | bench; `scripts/bus_latency.py` on run 24 |
| Engine size | about 17,000 cells (at most 51,000) | 14,903 cells at sign-off synthesis | 19, 1388a57 |
| Top size, own logic | about 15,000 cells (at most 45,000) | 32,104 cells at sign-off synthesis | 24, aadd684 |
| Engine utilization | 52% at the floorplan | 51.7% (71.4% routed, sign-off's count) | 15, f2a9f0d; 19, 1388a57 |
| Top utilization, own cells and SRAMs over core less engines | 46% at the floorplan | 45.8% at the floorplan; 50.6% placed, 51.9% routed with taps (flow's count) | 15, f2a9f0d; 24, aadd684 |
| Outline | 5:2 | 3787.64 x 1515.00 um die, engine 901.60 x 269.28 um | 15, f2a9f0d |
| Scan | four chains per level | four per level, 631 to 633 flops per engine chain, 4,685 to 4,695 per top chain through the four engines; every chain flushed on the routed netlists | 16, f2a9f0d; 24, aadd684 |
| Bench | every run passes | 8 of 8 runs pass; lines and branches 100% at both levels; mutants 29 of 30 and 17 of 20 (top), 28 of 30 and 18 of 20 (engine) | 14, d0595a1 |
| Static IR drop | 2.0% top, 1.0% engine | both pass at sign-off, the engine with ideal supplies on its met4 pins, the top with the strap-end feeds (estimate) | 24, aadd684 |
| DRC and LVS | clean | clean at both levels; the top's LVS was run again after the engine's sign-off had judged its restreamed GDS | 24, aadd684 |
| Sign-off at every level | SIGNOFF PASS | mvc_engine: SIGNOFF PASS, 28 passed; ECO engine (variant eco): SIGNOFF PASS, 28 passed; mvc_top: SIGNOFF FAIL, 25 passed (LVS and levels in a second run after the engine's), failed: clocks; open: antenna, slack, electrical, goals, record; top's ECO variant not run | 24, aadd684; 23, 34bbef2 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface
(`doc/interface.rst`), the review record with a second review of the revised
floorplan (`doc/design_review.rst`), the engine port budgets, the reference
model with its blend check, the RTL of both levels at full size, the
self-checking bench (eight runs, all passing, 100% line and branch coverage
at both levels, mutants within the bars), constraints for the func and shift
modes at both levels, synthesis, floorplan, power grid, placement and scan at
both levels, the engine's clock tree, routing, post-route repair, GDS and
views, the engine's sign-off (SIGNOFF PASS, runs 18, 19, 22 and 24), the
ECO engine's layout and sign-off (SIGNOFF PASS as the variant `eco`, run
23), the `out_` register slices of review row 22 (run 24: the `out_`
budgets now hold in flat timing), the top's clock tree (the project's
clock-tree check passes on run 24), detailed route, GDS, DRC and
equivalence, the project's own checks (floorplan, scan shift, four-state,
pin order, bus latency, flat timing and clock tree), `make checks`, `make
signoff`, `make handoff`, and CI with coverage.

Open, each listed in `signoff/pending` where a check sees it:

- The output rate misses 128 cycles per tile after three attempts (runs 01
  to 06). A full tile row needs exactly 128 source beats per 128 output
  cycles, so the tile stream may never idle, and label and meter tiles still
  leave about 5,600 idle cycles.
- The top of run 24 misses at sign-off on 1 antenna net, 284 pins over the
  0.5 ns slew limit at ss (the worst in the fetch unit's crowded corner under
  the bin lists, and 32 at the engines' `out_data` pins, whose edge the
  engine's own output wire sets) and 1 SRAM output over capacitance, setup
  by 0.119 ns at ss on the parser's beat path into router FIFO 1 (review row
  27), hold by 0.025 ns at ff on two scan inputs, and 3 register clock pins
  over 150 ps of slew at tt. The top's ECO stage only routes again: its
  repair, on extracted parasitics in run 22 and on the global route's in run
  24, made the route worse both times (runs 22 and 24).
- `make` runs the engine's final stage again whenever a later target asks
  for it. The database comes out the same, but the GDS and SPEF carry a new
  date, and the top's LVS and levels checks then refuse the engine's GDS
  until the engine's sign-off has judged it. In run 24 the engine was signed
  off again and the top's LVS passed in a second run.
- The flat-timing check fails on the same setup and hold paths and on two
  budget items: engine 0's `scan_in` (28.9 ns outside the engine against
  26.0 in shift mode) and 10 tile-buffer read-data pins (up to 3.86 ns
  against 3.5).
- The source parser's beat paths run 3 mm through about 25 buffers with no
  register on the way (review row 27). Since 8c349d2 no FIFO clock-gate
  enable waits for them, which at placement leaves those enables +3.50 ns
  of slack (run 25, a scratch global route without overflow), but no top
  with this RTL has been routed or signed off yet. The units that the port
  budgets rely on are still not fenced (row 26); only the `out_` slices and
  the engines' reset registers are held beside their engines.
- The top's flow since run 24 moves registers off upper tree nets, repairs
  slew at global route with a 30% margin and hold with 0.1 ns (run 25, at
  global route only).
- Holding the engine's output buffers at their pins takes the largest
  output pin capacitance in its view from 0.134 to 0.0157 pF, which the
  top's slew limit at the `out_data` pins needs. It is on the branch
  `port-buffers` (run 25) and not on main, because the ECO build, both
  engine sign-offs and the top must be built again on it.
- The RTL is not frozen, so the die area is not yet a locked goal.
- The top's ECO variant (the top's database with the ECO engine's GDS and
  views) has a configuration and a GDS target but has not been run.
- The top's sign-off figures are not yet recorded in `runs/signoff.csv`,
  which waits for a top run that passes the other checks.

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
| `make eco-layout` | the ECO engine from the frozen `6_final.odb` to GDS, SPEF and views in `build/eco/mvc_engine/` |
| `make eco-signoff` | `signoff` on the engine's variant `eco`, run in the patched copy |
| `make eco-top-gds` | the frozen top streamed again with the ECO engine's GDS, `build/eco/mvc_top/6_final.gds` |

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
| `tests/` | generated test cases and the tests of the own checks |
| `sdc/` | constraints of both levels, by mode |
| `flow/`, `Makefile` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the own checks: floorplan, scan shift, four-state, pin order, bus latency, flat timing, clock tree |
| `doc/` | specification, interface, budgets, integration notes, review record |
| `runs/` | run table, run records and layout pictures |
