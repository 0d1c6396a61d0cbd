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

The picture is the placed top of run 39, built by `make` at 700ff94 (run
40 laid the top out again from this placement): tile
buffers along the south edge, the four engines above them, the band of top
logic above the engines, and along the north edge the glyph store (over
engines 0 and 1), the bin lists and the primitive store, with the binner in
the open area between them.

![Routed top level](runs/mvc_top_route.png)

The routed top of run 40, with met3 and met4 over the cells; the clock
feeds to the registers and SRAMs below the engine row run down the
corridors between the engines. Its detailed route is clean at the end of
its ECO stage.

## Targets and results

Each figure names its run (records in `runs/`) and the commit it was made
at. Every top-level timing figure rests on the SRAMs' typical-only views,
so it is an estimate. **The design is not signed off: the output rate
misses its goal, so neither top can give SIGNOFF PASS.** Run 39 laid out both levels again after two RTL changes
(the engine's pixel intake, 069dc6a, and the fetch scheduler, 700ff94);
run 40 laid the top out again from its clock tree, with the tree's mend
(fa03f60) and a setup round at the end of the top's ECO stage (27e5fad),
and built the top's ECO GDS again. `make signoff` then ran whole on this
layout in a clean clone of 4f57470 whose `build/` held run 40's databases,
so that no layout stage ran again (run 41). It gave SIGNOFF PASS for the
engine and the ECO engine (28 passed each) and SIGNOFF OPEN for the top
and its ECO variant, each open only on the rate goal (30 passed each).
All 12 own checks passed, flat timing with every partition budget.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Output rate | at most 128 cycles per tile | 129.36 on the workload frame with every DMA response starting 64 cycles after its request, 128.80 with each start drawn from 0 to 64 cycles (whole frame, seed 1), source held back 40 and 10 cycles (open) | 37 and 39, f3d966e |
| Engine after routing, extracted, 5% OCV | setup at ss and hold at ff met | setup +0.264 ns at ss_100C_1v60, hold +0.063 ns at ff_n40C_1v95 | 39, 52a1cc3 |
| Engine slew and capacitance | Liberty's limits | none over either (sign-off) | 39, 52a1cc3 |
| ECO engine | the engine's limits, outline and pins frozen | setup +0.262 ns, hold +0.063 ns; frozen check 8 of 8 | 39, 52a1cc3 |
| Top clock tree | engines within 0.3 ns and SRAM clock pins within 0.5 ns of the top's registers (project's own limits); no tree net across the engine row | engines within 0.105 ns at ss and 0.037 ns at ff; SRAM clock pins within 0.251 ns at ss and 0.082 ns at ff; the top's own registers spread over 1.815 ns at ss (5.815 to 7.630 ns); the registers below the engine row and 182 port registers fed at the mean through corridors | 40, 27e5fad |
| Top global route | no overflow | no overflow (met1 30.0%, met2 25.8%, met3 21.7%, met4 6.4% used) | 40, 27e5fad |
| Top at global route | setup within 0.1 ns, to start detailed routing | setup -0.03 ns, hold +0.08 ns; worst clock pin 0.420 ns at ss and worst register clock pin 0.129 ns at tt on global-route parasitics (estimate) | 40, 27e5fad |
| Top detailed route | no violation | 10 violations and 5 antenna nets after the route's two antenna rounds; clean with no antenna net at the end of the ECO stage | 40, 27e5fad |
| Top after routing, extracted | setup at ss and hold at ff met | sign-off: setup met (0.000 ns on a scan lockup latch that borrows time, +0.055 ns on the worst register path in the flow's ECO stage), hold +0.063 ns; flat: setup met, hold +0.063 ns (estimates) | 40, 27e5fad |
| Top slew and capacitance | 0.5 ns slew (the SDC), Liberty's capacitance; 150 ps clock slew at register pins at tt (sign-off's clock check) | none over either at any corner (sign-off); worst clock pin 0.417 ns at ss and worst register clock pin 125.9 ps at tt on the final parasitics (flow's extraction) | 40, 27e5fad |
| Top power | none stated | 229.92 mW on the workload, each engine counted at the 21.09 mW of its own run (sign-off, estimate) | 40, 27e5fad |
| Pass-through bus | exactly 4 cycles, no stall | 4 cycles in every bench run and on the routed netlists of both builds | bench; `scripts/bus_latency.py` in run 39 |
| Engine size | about 17,000 cells (at most 51,000) | 14,965 cells at sign-off synthesis | 39, 52a1cc3 |
| Top size, own logic | about 15,000 cells (at most 45,000) | 32,373 cells at sign-off synthesis | 39, 52a1cc3 |
| Engine utilization | 52% at the floorplan | 51.5% (70.8% routed, sign-off's count) | 39, 52a1cc3 |
| Top utilization, own cells and SRAMs over core less engines | 46% at the floorplan | 46.0% at the floorplan (own checks); 52.5% routed with taps (flow's count) | 39, 52a1cc3; 40, 27e5fad |
| Outline | 5:2 | 3787.64 x 1515.00 um die, engine 901.60 x 269.28 um; die area 5,738,274.6 um2, a sign-off goal since the RTL freeze, met | 15, f2a9f0d; 39, 52a1cc3 |
| Scan | four chains per level | four per level, 633 flops per engine chain, 4,700 to 4,703 per top chain through the four engines; every chain flushed on the routed netlists of both builds | 40, 7a89597 |
| Bench | every run passes | 8 of 8 runs pass; lines and branches 100% at both levels; mutants 29 of 30 and 17 of 20 (top), 27 of 30 and 17 of 20 (engine, 2 proved equivalent); the unit bench of the row release passes 7 of 7 and kills top survivor 27, and the unit bench of the engine's pixel intake passes 6 of 6 and kills engine survivor 0, which the top bench cannot reach | 36, 131aab1; 38, 2c094e1; 40, 7a89597 |
| Static IR drop | 2.0% top, 1.0% engine | both pass at sign-off (top 0.46%), the engine with ideal supplies on its met4 pins, the top with the strap-end feeds (estimate) | 40, 7a89597 |
| DRC and LVS | clean | clean at both levels and in both ECO variants | 40, 7a89597 |
| Sign-off at every level | SIGNOFF PASS | `make signoff` from a clean clone: mvc_engine SIGNOFF PASS, 28 passed; ECO engine SIGNOFF PASS, 28 passed; mvc_top SIGNOFF OPEN, 30 passed, open: goals; ECO top SIGNOFF OPEN, 30 passed, open: goals; own checks 12 of 12 | 41, 4f57470 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface
(`doc/interface.rst`), the review record with a second review of the revised
floorplan (`doc/design_review.rst`), the engine port budgets, the reference
model with its blend check, the RTL of both levels at full size, the
self-checking bench (all items passing, 100% line and branch coverage at
both levels, mutants within the bars), constraints for the func and shift
modes at both levels, synthesis, floorplan, power grid, placement and scan at
both levels, the engine's clock tree, routing, post-route repair, GDS,
views and sign-off, the ECO engine's layout and sign-off, the `out_`
register slices of review row 22, the parser's beat path of review row 27,
the top's clock tree (no tree net across the engine row, the registers
below it fed through the corridors at the registers' mean, its balance to
the engines, port skew, clock slew at tt and slew at ss), its setup and
hold, detailed route, ECO stage, GDS, LVS, equivalence, antenna and reset
crossings in both modes, the project's own checks (floorplan, scan shift,
four-state, pin order, bus latency, clock tree and flat timing with every
partition budget), the
targets `make checks`, `make signoff` and `make handoff`, and CI with
coverage and the unit benches of the row release and the engine's pixel
intake. The RTL was frozen at 8c349d2, and two changes have come since,
each with its failing test (`doc/plan.rst`, "RTL freeze and die area").
The top's die area of 5,738,274.6 um2 (3,787.64 x 1,515.00 um) is a goal
of the top's sign-off.

Open, each listed in `signoff/pending` where a check sees it:

- The output rate misses 128 cycles per tile: 129.36 on the workload frame
  with every DMA response starting 64 cycles after its request, and 128.80
  with each start drawn from 0 to 64 cycles (bench at f3d966e, seed 1). The
  source is held back only 40 and 10 cycles, so the loss is on the tile
  stream (11,077 and 6,497 idle cycles). A full tile row needs exactly 128
  source beats per 128 output cycles, so the tile stream may never idle;
  the two halves per engine bound the source's lead, which a later
  response start shortens; and label and meter tiles draw their overlays
  after their window pixels (run 37).
- The top's own register clocks spread over 1.815 ns at ss (run 39: 2.89):
  292 registers that the tree clocks over 0.4 ns after the mean stay there,
  since the move rules find them no tap, and the port registers
  and the registers below the engine row are fed within -0.21 to +0.33 ns
  of their target on placement parasitics (run 40).
- Top survivor 27 and engine survivor 0 of the mutant checks are killed
  only by the unit benches (runs 36 and 38), which the command's draw does
  not run. Engine survivor 101 changes the outcome only for a tile header
  that the interface forbids (a header for a half that awaits pixels).
- At the top, nothing judges a pixel beat before it reaches its engine, so
  a stray beat that still waits in the pixel router when the issuer reopens
  its half is taken by the new tile (`doc/interface.rst`, "Job words").
- The units that the port budgets rely on are still not fenced (review row
  26); only the `out_` slices and the engines' reset registers are held
  beside their engines.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs `signoff` on the functions and coverage of both levels and the top's
mutants, the unit benches of the row release and the engine's pixel intake,
synthesizes the top, takes the engine through placement with the
flow's checks, runs the early sign-off of both levels and checks the
floorplan and scan targets. It ends with a line `N passed, N failed`.

`make signoff` is the sign-off run. It takes hours, so it runs outside CI.
From a clean checkout it builds both levels to GDS, the engine first, then
the ECO engine and the top's GDS with it, runs `signoff` on the engine and
its variant `eco` side by side, then on the top and its variant `eco` side
by side (reports in `build/signoff/<name>/`, logs in
`build/signoff/<name>.log`), and then runs `make checks`. A stage whose
inputs' content is unchanged keeps its database, so with a `build/` that
already holds the layout the builds run no stage again. A failed step does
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
| `make images` | the layout pictures in `runs/`: both levels placed and routed, and the routed ECO engine |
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
| `tests/` | generated test cases, the tests of the own checks, and the unit benches of the bin-list row release and the engine's pixel intake |
| `sdc/` | constraints of both levels, by mode |
| `flow/`, `Makefile` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the own checks: floorplan, scan shift, four-state, pin order, bus latency, flat timing, clock tree |
| `doc/` | specification, interface, budgets, integration notes, review record |
| `runs/` | run table, run records and layout pictures |
