Axim-MVC integration notes
==========================

Axim-MVC is delivered as one top, ``mvc_top``, that contains one hardened
partition, ``mvc_engine``, placed four times. The top owns all seven SRAMs,
the binning and arbitration logic and every chip-level port. The engine is a
hard macro with its own GDS, abstract and timing views. Both levels use one
clock, ``clk_core``, at 80 MHz, and one synchronous reset.

The sizes below are the estimates of the specification (Floorplan). They are
updated when the first synthesis fixes the engine and die size.

Partition placement
-------------------

The engines are placed at R0 in one row with 40 um channels, centred on the
die. Each tile buffer is mirrored about the x axis (MX) and centred under its
engine. Origins are lower-left corners in um, on a die of 3,815 x 1,526 um.

==============  ===============================  ==============  ===========
Instance        Master                           Origin          Orientation
==============  ===============================  ==============  ===========
``u_engine0``   ``mvc_engine`` (832 x 422)       183.5, 516.5    R0
``u_engine1``   ``mvc_engine``                   1055.5, 516.5   R0
``u_engine2``   ``mvc_engine``                   1927.5, 516.5   R0
``u_engine3``   ``mvc_engine``                   2799.5, 516.5   R0
``u_tbuf0``     512x32 SRAM (683.1 x 416.54)     258.0, 40.0     MX
``u_tbuf1``     512x32 SRAM                      1130.0, 40.0    MX
``u_tbuf2``     512x32 SRAM                      2002.0, 40.0    MX
``u_tbuf3``     512x32 SRAM                      2874.0, 40.0    MX
==============  ===============================  ==============  ===========

The primitive store (``u_prim_store``), the bin lists (``u_bin_lists``) and
the glyph store (``u_glyph_store``) stand along the north edge at R0, 30 um
below the core's north edge, with the glyph store centred on the die. The
floorplan script finds every macro by query and computes these origins from
the die size, so the table follows the synthesis figures without edits.

Partition pins
--------------

``tb_`` pins face south towards the tile buffer. The bus and scan inputs are
on the west edge and their outputs on the east edge. Every other pin,
``clk_core`` and ``rst_n`` included, faces north.

The pass-through bus crosses the engine row straight. Each engine has its
bus pins at the same offsets on its west and east edges, and the top's
``bus_in_`` pins on the die's west edge and ``bus_out_`` pins on its east
edge sit at the same heights. Both edges list the 144 pins in the
neighbour's bit order:

- ``bus_*_data[k]`` is bit k and ``bus_*_side[k]`` is bit 128+k of the packet
  bus.
- Bit 0 is at the south end, and the bits rise northwards.

The pin orders of both edges are written by a script from this rule and are
handed over with the layout. The four scan pins of each edge sit north of
the bus pins.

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
Scan                  ``scan_en``, ``scan_in``, ``scan_out``       north, east  by mode
====================  ===========================================  ===========  ==========

The scan ports' delays scale with the mode's period. They are given with
the engine's port budgets in the timing budgets.

Every output of both levels comes from a register, and no path runs from an
input pin to an output pin. The bus has exactly four register stages, one
in each engine, and no other logic. The engine's own port budgets are given
per partition in the timing budgets.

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
latches sit in front of its ``scan_out`` pins, and the top's sit at the end
of its own segments, so every hand-off from one level or engine to the next
passes a latch. ``scan_en`` is held at 0 in the functional mode and at 1 in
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
Liberty            the engine at ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80,
                   each view written in a session with that corner alone
Netlist            both levels after routing, with the scan chains stitched
SPEF               both levels, one file per corner
SDC                both levels, one set for the functional mode and one for the
                   shift mode
Pin orders         both edges of the pass-through bus
Budgets            the engine's port budgets
Timing reports     flat setup and hold across both levels, with every level's
                   extracted parasitics
=================  =============================================================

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
SRAM, so its own timing views are not estimates.
