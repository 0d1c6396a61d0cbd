Axim-MVC integration notes
==========================

Axim-MVC is delivered as one top, ``mvc_top``, that contains one hardened
partition, ``mvc_engine``, placed four times. The top owns all seven SRAMs,
the binning and arbitration logic and every chip-level port. The engine is a
hard macro with its own GDS, abstract and timing views. Both levels use one
clock, ``clk_core``, at 80 MHz, and one synchronous reset.

The sizes below come from run 07, the placement of both levels at 81cc7e7.
The floorplan scripts derive them from the synthesized netlists by the rules
of the specification (Floorplan), so they move with every synthesis until
RTL freeze.

Partition placement
-------------------

The engines are placed at R0 in one row with 40 um channels, centred on the
die. Each tile buffer is mirrored about the x axis (MX) and centred under its
engine. The north SRAMs stand at R0 along the north channel. Origins are
lower-left corners in um, on a die of 3,787.64 x 1,515.00 um, as read from
the placed top of run 07.

==============================  ==================================  =================  ===========
Instance                        Master                              Origin             Orientation
==============================  ==================================  =================  ===========
``u_engine0``                   ``mvc_engine`` (703.80 x 342.72)    425.96, 524.96     R0
``u_engine1``                   ``mvc_engine``                      1169.76, 524.96    R0
``u_engine2``                   ``mvc_engine``                      1913.56, 524.96    R0
``u_engine3``                   ``mvc_engine``                      2657.36, 524.96    R0
``u_tbuf0/u_sram/u_macro``      512x32 SRAM (683.1 x 416.54)        436.54, 46.56      MX
``u_tbuf1/u_sram/u_macro``      512x32 SRAM                         1179.90, 46.56     MX
``u_tbuf2/u_sram/u_macro``      512x32 SRAM                         1923.72, 46.56     MX
``u_tbuf3/u_sram/u_macro``      512x32 SRAM                         2667.54, 46.56     MX
``u_prim_store/u_macro``        512x32 SRAM                         923.22, 1053.96    R0
``u_glyph_store/u_macro``       1024x8 SRAM (455.3 x 446.46)        1666.12, 1024.04   R0
``u_bin_lists/u_macro``         1024x8 SRAM                         2181.32, 1024.04   R0
==============================  ==================================  =================  ===========

The floorplan script finds every macro by query and places it from these
rules, so the table follows a new synthesis without edits to the script.

Partition pins
--------------

``tb_`` pins face south towards the tile buffer. The bus and scan inputs are
on the west edge and their outputs on the east edge. Every other pin,
``clk_core``, ``rst_n`` and ``scan_en`` included, faces north.

The pass-through bus crosses the engine row straight. Each engine has its
bus pins at the same offsets on its west and east edges, and the top's
``bus_in_`` pins on the die's west edge and ``bus_out_`` pins on its east
edge sit at the same heights. Both edges list the 144 pins in the
neighbour's bit order:

- ``bus_*_data[k]`` is bit k and ``bus_*_side[k]`` is bit 128+k of the packet
  bus.
- Bit 0 is at the south end, and the bits rise northwards.

The pins stand on met3, evenly spread over the engine's core height. The
four scan pins of each edge take the slots at the quarter heights among the
bus pins, so that ``scan_in[i]`` and ``scan_out[i]`` also face each other.
The pin orders are written from the placed databases by
``scripts/pin_order.py`` into ``build/checks/pin_order/``, one file per edge
and level (``mvc_top_west.pins``, ``mvc_top_east.pins``,
``mvc_engine_west.pins`` and ``mvc_engine_east.pins``). Each line gives the
bus bit, the pin, its layer and its position. The script fails when a bit of
an engine does not stand at the height of the die's pin of that bit. On the
databases of run 07 the bus pins of the die run from 531.42 um (bit 0) to
861.22 um (bit 143) on both edges.

On the north edge the pins run west to east in the order of their partners
in the top: ``pix_``, ``job_``, ``gs_``, then ``clk_core``, ``rst_n`` and
``scan_en``, then ``stat_`` and ``out_`` at the east end.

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
``u_reset_sync``. The internal reset drives the top's control registers and
the ``rst_n`` pin of every engine as an ordinary synchronous path. The clock
must run during reset. The pass-through bus is not reset.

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

Both levels have been placed (run 07) but not given a clock tree or routed,
so most of the views above do not exist yet:

- The engine's LEF abstract and its Liberty views at the slow, typical and
  fast corners are written from its placed database. They rest on
  placement parasitics and ideal clocks, so they are estimates.
- The SDC of both levels and both modes exists and is used by every run.
- Netlists of both levels are written from the placed databases, and the
  scan shift and bus latency checks run on them. They are not the routed
  netlists of the hand-off.
- The pin orders of both bus edges exist at both levels.
- GDS, SPEF, routed netlists and the flat timing reports do not exist yet.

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
