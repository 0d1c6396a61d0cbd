Axim-MVC integration notes
==========================

Axim-MVC is delivered as one top, ``mvc_top``, that contains one hardened
partition, ``mvc_engine``, placed four times. The top owns all seven SRAMs,
the binning and arbitration logic and every chip-level port. The engine is a
hard macro with its own GDS, abstract and timing views. Both levels use one
clock, ``clk_core``, at 80 MHz, and one synchronous reset.

The sizes below come from run 15, the floorplan and placement of the top at
f2a9f0d. The floorplan scripts derive them from the synthesized netlists by
the rules of the specification (Floorplan), so they move with every
synthesis until RTL freeze.

Partition placement
-------------------

The engines take the widest row that the die allows. They stand at R0 with
40 um channels, centred on the die, and the row ends about 20 um inside the
core on each side, where the bus's port buffers sit. Each tile buffer is
mirrored about the x axis (MX), so that port 0 faces its engine, and is
centred under it. The north SRAMs stand at R0 with their top edges below a
33.66 um channel: the glyph store over the channel between engines 0 and 1,
and the bin lists and the primitive store east of the middle of the die.
Origins are lower-left corners in um, on a die of 3,787.64 x 1,515.00 um,
as read from the placed top (the north SRAMs from run 20).

==============================  ==================================  =================  ===========
Instance                        Master                              Origin             Orientation
==============================  ==================================  =================  ===========
``u_engine0``                   ``mvc_engine`` (901.60 x 269.28)    30.36, 489.60      R0
``u_engine1``                   ``mvc_engine``                      971.96, 489.60     R0
``u_engine2``                   ``mvc_engine``                      1913.56, 489.60    R0
``u_engine3``                   ``mvc_engine``                      2855.16, 489.60    R0
``u_tbuf0/u_sram/u_macro``      512x32 SRAM (683.1 x 416.54)        139.84, 32.76      MX
``u_tbuf1/u_sram/u_macro``      512x32 SRAM                         1081.00, 32.76     MX
``u_tbuf2/u_sram/u_macro``      512x32 SRAM                         2022.62, 32.76     MX
``u_tbuf3/u_sram/u_macro``      512x32 SRAM                         2964.24, 32.76     MX
``u_glyph_store/u_macro``       1024x8 SRAM (455.3 x 446.46)        724.50, 1024.04    R0
``u_bin_lists/u_macro``         1024x8 SRAM                         2181.32, 1024.04   R0
``u_prim_store/u_macro``        512x32 SRAM                         2696.52, 1053.96   R0
==============================  ==================================  =================  ===========

The floorplan script finds every macro by query and places it from these
rules, so the table follows a new synthesis without edits to the script.

The rows between the macros, from south to north:

==========================================  ===========  =================================
Row                                         Height (um)  Contents
==========================================  ===========  =================================
south channel, rows from y = 10.88 um       21.88        port 1 read registers
tile buffers                                416.54       258.50 um apart
port 0 channel                              40.30        port 0 registers
engine row                                  269.28       bus port buffers at both ends
band above the engines                      265.16       router, glyph and write-out
                                                         arbiters, fetch and job units
north SRAMs                                 446.46       bin lists and primitive store
                                                         59.90 um apart, glyph store
                                                         over engines 0 and 1
north channel                               33.66        port 1 read registers
==========================================  ===========  =================================

Each tile buffer's registers are fenced into the channels above and below
it during global placement. The fence reaches half way into the gaps beside
the buffer, and soft blockages keep other logic out of the gaps between the
tile buffers and between the bin lists and the primitive store. Rows stop 5 um short of every macro. The end engines stand 30.36 um
(west) and 30.88 um (east) from the die edges, so the row margins hold
15.2 and 15.9 um of rows beside the engines' halos. The top has no routing
layer over an engine or an SRAM, so nets cross the engine row only in the
three channels and the two margins.

The first 15 um of the band hold no rows, so that the engines' north pins
meet the band's east-west wiring on free met1. The top's global route takes
every track of met3 and met4 and holds back 0.15 of met1 and 0.1 of met2,
which cell pins and rails crowd (run 21), since the band under the north
SRAMs is where most of the top's east-west nets pass. The top's cells keep
one site free on either side in placement and in every legalisation.

The top's wires are held to 300 um in the placement stage's repair, where
the engine keeps 150 um for its pass-through bits. At 150 um the top had
13,655 repeaters, most of them in the band, and its detailed route stalled
among them (runs 21 and 22). While the global placer runs, a partial
blockage also holds the band over the inner halves of engines 1 and 2 to
70%, where the job queues, router FIFO 2 and the write-out arbiter meet.
The top's detailed route stops after iteration 24 and each of its two
antenna rounds after iteration 16. About 1,600 diodes go in after the
first route, since its longer wires break the antenna ratio on some 1,000
nets.

Partition pins
--------------

``tb_`` pins face south towards the tile buffer, between 405 and 497 um from
the engine's west edge. The bus and scan inputs are on the west edge and
their outputs on the east edge. Every other pin, ``clk_core``, ``rst_n`` and
``scan_en`` included, faces north, between 264 and 685 um from the west edge.

The pass-through bus crosses the engine row straight. Each engine has its
bus pins at the same offsets on its west and east edges, and the top's
``bus_in_`` pins on the die's west edge and ``bus_out_`` pins on its east
edge sit at the same heights. Both edges list the 144 pins in the
neighbour's bit order:

- ``bus_*_data[k]`` is bit k and ``bus_*_side[k]`` is bit 128+k of the packet
  bus.
- Bit 0 is at the south end, and the bits rise northwards.

The pins stand on met3, evenly spread over the engine's core height, 148 on
each side edge and at least 1.36 um apart. The four scan pins of each edge
take the slots at the quarter heights among the bus pins, so that
``scan_in[i]`` and ``scan_out[i]`` also face each other. The pin orders are
written from the final databases by ``scripts/pin_order.py`` into
``build/checks/pin_order/``, one file per edge and level
(``mvc_top_west.pins``, ``mvc_top_east.pins``, ``mvc_engine_west.pins`` and
``mvc_engine_east.pins``). Each line gives the bus bit, the pin, its layer
and its position. The script fails when a bit of an engine does not stand at
the height of the die's pin of that bit. In the placed top of run 15 the bus
pins of the die run from 496.06 um (bit 0) to 752.42 um (bit 143) on both
edges.

On the engine's north edge the pins run west to east in the order of their
partners in the top: ``pix_``, ``job_``, ``gs_``, then ``clk_core``,
``rst_n`` and ``scan_en``, then ``stat_`` and ``out_`` at the east end.

The top's north pins (clock, reset, source, fetch, interrupt, ``scan_en``
and ``scan_in``) stand east of the primitive store, between x = 3,400 and
3,573 um in run 15, above the parser and the reset synchronizer. The tile
stream and ``scan_out`` leave on the east edge above the engine row, between
y = 779 and 876 um.

Top port budgets
----------------

Input and output delays count from the mean clock arrival at the port
registers. Every input is driven by ``sky130_fd_sc_hd__buf_4``, and every
output drives 20 fF.

====================  ===========================================  ===========  ==========
Interface             Ports                                        Edge         Delay (ns)
====================  ===========================================  ===========  ==========
Source in             ``src_*``                                    north        5.0
Fetch requests        ``fetch_*``                                  north        5.0
Tiles out             ``tile_*``                                   east         5.6
Pass-through in       ``bus_in_data``, ``bus_in_side``             west         6.8
Pass-through out      ``bus_out_data``, ``bus_out_side``           east         6.8
Interrupt             ``irq``                                      north        4.4
Scan                  ``scan_en``, ``scan_in``, ``scan_out``       north, east  25% of period
Reset                 ``rst_n``                                    north        asynchronous
====================  ===========================================  ===========  ==========

The scan ports' delays scale with the mode's period, which gives 10 ns in
the shift mode. The engine's scan budgets are in the engine port budgets
(Scan). ``rst_n`` may change at any time, because it meets only the first
stage of the synchronizer. Its wire from the pin is bounded to 5.0 ns.

Every output of both levels comes from a register, and no path runs from an
input pin to an output pin. The bus has exactly four register stages, one
in each engine, and no other logic. The engine's own port budgets, and the
top's part of every path into an engine, are given in the engine port
budgets.

Reset and scan hookup
---------------------

``rst_n`` enters on the north edge and passes the two-stage synchronizer
``u_reset_sync``. One register after its second stage resets the top's
control registers, and one register beside each engine (``u_engine_reset0``
to ``u_engine_reset3``) drives that engine's ``rst_n`` pin, so both levels
enter and leave reset at the same edges and no reset net crosses the die in
one cycle. The port handshakes are also gated with the second stage. The
clock must run during reset. The pass-through bus is not reset.

The top has four scan chains. Chain i runs from ``scan_in[i]`` on the north
edge through the top's own segment i, then through chain i of
``u_engine0`` to ``u_engine3``, and leaves at ``scan_out[i]`` on the east
edge. Every chain segment ends in a lockup latch
(``sky130_fd_sc_hd__dlxtn``) that launches on the falling edge. The engine's
latches stand beside its ``scan_out`` pins, and the top's beside engine 0's
``scan_in`` pins, so every hand-off from one level or engine to the next
passes a latch and the half cycle carries no long wire. ``scan_en`` is held at 0 in the functional mode and at 1 in
the shift mode, which runs at 25 MHz.

Power
-----

VPWR and VGND are the supplies of both levels. The SRAMs' vccd1 and vssd1
join them.

- The engine's power pins are its met4 straps. Its rails are on met1.
- The top has met5 straps over the whole die and met4 straps in its own
  standard-cell areas. Macro grids join met5 to the met4 pins of the engines
  and SRAMs.
- The top is fed at the ends of its met5 straps on the west and east edges.

Static IR drop is at most 3% per rail in total. The top takes 2.0% from its
feeds to the engines' and SRAMs' pins, and the engine takes 1.0% from its
pins to its cells. The analysis assumes 8 mW per SRAM.

Hand-off views
--------------

=================  =============================================================
View               Contents
=================  =============================================================
GDS                both levels, for the frozen and the ECO builds
LEF                the engine's abstract (met1 to met4, power pins on met4) and
                   the top's outline and pins
Liberty            the engine at ss_100C_1v60 and ff_n40C_1v95, each view
                   written in a session with that corner alone
Netlist            both levels after routing, with the scan chains stitched
SPEF               both levels, one file per corner
SDC                both levels, one set for the functional mode and one for the
                   shift mode
Pin orders         both edges of the pass-through bus, at the top and the
                   engine
Budgets            the engine's port budgets
Timing reports     flat setup and hold across both levels, with every level's
                   extracted parasitics
=================  =============================================================

Views so far
~~~~~~~~~~~~

The engine was routed to GDS and signed off at its earlier outline (run 12),
then built again at 901.60 x 269.28 um (run 15). The top has been placed at
the run 15 floorplan but not routed, so several views above do not exist
yet:

- The engine's LEF abstract and its Liberty views at the slow, typical and
  fast corners are written from its routed database, each corner in a
  session of its own.
- The SDC of both levels and both modes exists and is used by every run.
- Routed netlists, SPEF and GDS exist for the engine only.
- The pin orders of both bus edges are written by ``make checks`` from the
  final databases, which the top does not have yet.
- The top's GDS, SPEF and routed netlist, and the flat timing reports, do
  not exist yet.

Estimates
---------

The SRAMs have only a typical view (TT, 1.8 V, 25 C). Every slow- and
fast-corner figure that rests on it is an estimate, and the run records mark
it so:

- setup and hold on every path to or from an SRAM pin, at the top and in
  flat timing, including the tile-buffer paths between an engine's ``tb_``
  pins and its macro
- the clock insertion at the SRAM clock pins, and the balance of the top's
  tree against it
- the SRAMs' share of the IR drop, which uses the assumed 8 mW per SRAM.

Signoff derates these instances by 10% instead of 5%. The engine contains no
SRAM. Its timing views are estimates only until it is routed, because they
rest on placement parasitics until then.

Make targets
------------

The targets below serve the hand-off and sign-off. Each reruns a flow stage
only when the content of its inputs has changed, and ``THREADS`` (8 by
default) sets the tool threads.

=============================  ===============================================================
Target                         Result
=============================  ===============================================================
``make congestion-map-top``    a short global route of the placed top (five rounds, congestion
                               allowed), drawn over its cells by unit into
                               ``build/mvc_top/4_place_congestion.png``
``make handoff``               both levels routed to GDS (the engine first, because the top is
                               routed against its views), then the hand-off files copied into
                               ``build/handoff/``
``make checks``                the project's own checks on the final files as they stand
``make signoff``               every build, the sign-off command on each level and the own
                               checks, with a summary of every miss
=============================  ===============================================================

The congestion map judges a floorplan at placement, before the clock tree.
It overflows more than a full route, and its colours show which unit's cells
stand under the overflowing gcells (magenta). The full route runs in the
flow's global route stage.

``make handoff`` copies the GDS and routed netlist of both levels, the
committed SDC of both levels (both modes, chosen by ``SIGNOFF_MODE``), each
level's own final SDC (the flow's mode with propagated clocks), the SPEF of
both levels at the slow, typical and fast corners, and the engine's LEF and
Liberty views. The pin orders and the flat timing reports come from
``make checks``, and the budgets from this note and the engine port budgets.

``make checks`` builds nothing. It runs the floorplan check, the scan shift
simulation, the four-state simulation, the pin orders, the bus latency,
flat timing and the clock tree check, each against the routed files, with a
time-out of two hours (``CHECK_TIMEOUT``). Each check writes its log and a
one-line verdict into ``build/checks/``. A check passes when it exits with 0
and prints a PASS line but no FAIL or OPEN line, and the target fails unless
all seven pass. ``make flat-timing`` and ``make clock-tree`` run one check
each.

``make signoff`` builds the engine and then the top to GDS, runs
``signoff run`` on ``signoff/mvc_engine.toml`` and ``signoff/mvc_top.toml``
(logs in ``build/signoff/``), then ``make checks``. Every step runs after a
failed one, except that the builds stop at the first failure, so one run
lists every miss. ``build/signoff/summary.txt`` gives a PASS or FAIL line
for each build, level and check, and the target fails on any FAIL. The ECO
build adds its target to ``SIGNOFF_BUILDS`` and its configurations to
``SIGNOFF_RUNS``. The whole run takes hours and stays out of CI.

Flat timing
-----------

The top is timed flat in OpenSTA across both levels. Each session links the
routed netlists of ``mvc_top`` and ``mvc_engine``, so that every
``u_engineN`` is the whole engine, and reads the top's SPEF and the engine's
SPEF once for each instance, into one set of parasitics, so that a net that
crosses an engine edge is timed as one network. The session then reads
``sdc/mvc_top.sdc`` with propagated clocks, for one mode (``SIGNOFF_MODE``,
``func`` or ``shift``) at one corner (``CORNER``, ``slow`` or ``fast``).

``python3 scripts/flat_timing.py`` runs the four sessions and writes one log
for each and ``summary.txt`` in ``build/checks/flat_timing/``. A session
reports the parasitic annotation, the mean clock arrival of every level, the
worst setup (slow corner) and hold paths, and for each budget row of the
engine port budgets the top's part of the worst of the four engines against
its budget. A session fails on negative slack, on a top part over its budget
at the slow corner, on any net without parasitics, on a missing file and on
any report or budget row that it cannot read.

``scripts/clock_tree.tcl`` reports, for one corner, the arrival of
``clk_core`` at the clock pin of every register of the top's own logic, of
each engine and at each SRAM clock pin, with the mean, least, greatest and
spread of each group, each engine's insertion delay from its own ``clk_core``
pin, and each engine's and SRAM pin's distance from the top's mean. It fails
beyond 0.3 ns for an engine and 0.5 ns for an SRAM pin, the skews that the
engine port budgets assume. It runs once at each corner.

Figures on the SRAM paths and clock pins rest on the typical SRAM view and
are estimates. Neither script has yet been run on a routed top.
