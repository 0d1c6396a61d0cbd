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

The picture is the placed top (run 07): tile buffers along the south edge,
the four engines above them, and the primitive store, glyph store and bin
lists along the north edge.

## Targets and results

Each figure names its run (records in `runs/`) and the commit it was made
at. Every top-level timing figure rests on the SRAMs' typical-only views and
on the engine's placement views, so it is an estimate.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Output rate | at most 128 cycles per tile | 128.69 on the workload, 129.14 on the spread run (open) | 06, bbf1242 |
| Clock at ss, 1.60 V, 100 C | 12.5 ns; placed WNS no worse than -0.63 ns | engine +0.488 ns, top +0.144 ns after placement, ideal clocks | 07, 81cc7e7 |
| Hold after placement | met | engine +0.030 ns, top +0.053 ns | 07, 81cc7e7 |
| Engine after routing, extracted, 5% OCV | setup at ss and hold at ff met | setup +0.521 ns at ss_100C_1v60, hold +0.056 ns at ff_n40C_1v95 | 12, d5325e1 |
| Pass-through bus | exactly 4 cycles, no stall | 4 cycles in every cycle of every bench run and on the placed netlists | bench and `scripts/bus_latency.py`, 81cc7e7 |
| Engine size | about 17,000 cells (at most 51,000) | 14,259 cells | 07, 81cc7e7 |
| Top size, own logic | about 15,000 cells (at most 45,000) | 30,198 cells | 07, 81cc7e7 |
| Engine utilization | 52% at the floorplan | 51.8% (60.7% placed) | 07, 81cc7e7 |
| Top utilization, own cells and SRAMs over core less engines | 46% at the floorplan | 45.8% (49.8% placed) | 07, 81cc7e7 |
| Outline | 5:2 | 3787.64 x 1515.00 um die, engine 703.80 x 342.72 um | 07, 81cc7e7 |
| Scan | four chains per level | four per level, 633 flops per engine chain, each chain flushed | 07, 81cc7e7 |
| Bench | every run passes | 7 of 7 runs pass; mutants 29 of 30 and 17 of 20 caught | 10, ccea8a2 |
| Static IR drop | 2.0% top, 1.0% engine | engine passes with ideal supplies on its met4 pins; top not run | 12, d5325e1 |
| DRC and LVS | clean | engine clean; top not routed | 12, d5325e1 |
| Sign-off at every level | SIGNOFF PASS | mvc_engine: SIGNOFF PASS; mvc_top: not routed | 12, d5325e1 |

## What is closed and what is open

Closed for the trial netlist: the specification (`doc/plan.rst`), the
interface (`doc/interface.rst`), the review record
(`doc/design_review.rst`), the reference model with its blend check, the RTL
of both levels at full size, the self-checking bench (seven runs, all
passing, mutants within the bars), constraints for the func and shift modes
at both levels, synthesis, floorplan, power grid and placement with scan at
both levels, the engine's clock tree, routing, GDS and views with a whole
sign-off run that passes, the project's own scan, four-state, pin-order and
bus checks, and CI.

Open, each listed in `signoff/pending` where a check sees it:

- The output rate misses 128 cycles per tile after three attempts (runs 01
  to 06). A full tile row needs exactly 128 source beats per 128 output
  cycles, so the tile stream may never idle, and label and meter tiles still
  leave about 5,600 idle cycles.
- The engine is routed to GDS and gives SIGNOFF PASS (run 12). The top has a
  hand-balanced clock tree, but its global route did not converge (run 13):
  about 10,600 overflowing edges lie over the macros, which block met1 to
  met4, and about 2,700 in the band under the north SRAMs. Its setup WNS
  after the tree is -1.056 ns (an estimate). Routing, GDS, IR drop, DRC, LVS,
  sign-off, flat timing across both levels and the ECO build have not been
  run.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs `signoff` on the functions of both levels and the top's mutants,
synthesizes the top, takes
the engine through placement with the flow's checks, runs the early sign-off
of both levels and checks the floorplan and scan targets. It ends with a line
`N passed, N failed`.

| Make target | Result |
| --- | --- |
| `make synth-engine`, `make synth-top` | ORFS synthesis, `build/<level>/1_synth.v` |
| `make floorplan-engine`, `make floorplan-top` | `2_floorplan.odb` |
| `make place-engine`, `make place-top` | `3_pdn.odb`, `4_place.odb` and a timing report |
| `make abstract-engine` | the engine's LEF and Liberty views, one corner per session |
| `make ci-engine-gpl` | the engine through placement with the CI checks |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |
| `python3 model/check_blend.py` | checks both blend formulas over every input |

`build/` is a scratch folder and may be a link. Every result is rebuilt from
the committed files.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A PDK
with `sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, the blend check and the case generator |
| `tests/` | generated test cases and the floorplan check's own test |
| `sdc/` | constraints of both levels, by mode |
| `flow/`, `Makefile` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the floorplan and scan target check |
| `doc/` | specification, interface, budgets, integration notes, review record |
| `runs/` | run table, run records and layout pictures |
