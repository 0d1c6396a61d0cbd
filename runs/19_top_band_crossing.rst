19 The band under the glyph store
================================

Commit 1388a57, built from an empty ``build/`` on a new machine. The
engine was built again first; the top was then taken through the clock tree
and global routing was started. All top figures rest on the SRAMs'
typical-only views and are estimates.

Engine
------

``make final-engine`` and ``make abstract-engine`` took 40 minutes at eight
threads, synthesis of both levels included. The engine's sign-off run gave the same figures as run 18 to the
last digit, and the record check passed:

::

    SIGNOFF PASS mvc_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    setup_slack_func_ss_100C_1v60_ns 0.583276   hold_slack_func_ff_n40C_1v95_ns 0.066399
    power_mw 21.094   wire_length_um 623187.77   utilisation_pct 71.45   drc_violations 0

Top through the clock tree
--------------------------

The top's netlist holds 30,268 cells without buffers, and its floorplan
reads 45.8% utilization over the core less the engines. The tree balanced
the registers to the engine view's insertion delay as before:

::

    CTS mean register arrival 4.967 ns, engine insertion delay 1.633 ns
    CTS registers 5.008 ns on average, 5.171 ns behind no gate

Repair after the tree left setup at -0.392 ns in the flow's mode (ss, with
placement parasitics), on seven clock-gate enables of router FIFO 0. The
worst path runs from ``u_src_parser/beat_data[56]`` at the north-east pins
through 25 buffers to engine 0's FIFO, and ends in a ``nor2_1`` that
drives the gate's ``GATE`` pin with a 1.45 ns slew (1.24 ns of delay). The
clock gate's own clock arrives 1.75 ns before the launching register's. Hold
was repaired to the 0.05 ns margin with 308 buffers.

Global route
------------

Global route at a layer adjustment of 0.05 (``grt_top.tcl``) ran 190 extra
iterations in four rounds over 65 minutes without converging, and was
stopped. A route of the same database with congestion allowed and ten
iterations (a copy of the project's congestion map script set to the same
adjustment)
left 345 gcell edges over capacity, 266 of them by one track and 79 by two
to seven, and nearly all in one column: x = 1,640 to 1,860 um, y = 740 to
1,080 um. That is where the band above the engines enters under the glyph
store, whose west edge stands at 1,666 um. Under the glyph store the band
is 265 um high and holds 245 um of rows.

The crossing was counted from the post-tree database, as nets whose pins lie
on both sides of a vertical line and at least one pin below the glyph store:

::

    x (um)       1,500  1,620  1,660  1,700  1,780  1,860  1,900  2,020  2,100  2,300  2,660
    nets           516    633    773    792    731    767    888    739    712    613    485

The figure at 1,900 um holds the 144 pass-through nets between engines 1
and 2, which cross in the engine row. Against this stand about 770
horizontal tracks across the band where cells stand (the router's capacity
of 11 to 24 per gcell on met1 and met3 together). Of the 871 nets that
spanned x = 1,662 um, 282 joined parts of one binner unit or one write-out
unit that the placer had spread across that line (the job unit 89, the walk
unit 55, the build unit 44, the fetch unit 37, the write-out arbiter 57).
Counted on the unbuffered netlist, the walk and build units share 248 nets,
and the placer had put the walk unit at x = 600 to 1,000 um, north-west of
the glyph store, and the build unit under it.

Attempts
--------

Each was taken through placement in a scratch build and judged there.

* A fence for the binner, the source parser and the register file, as an
  L east of the glyph store (under the bin lists and the primitive store,
  and the north-east corner). The placer spreads a region's cells over the
  region's bounding box, which here held both SRAMs. Five cells stayed over
  them, more than 100 rows from a free site, and legalisation failed. With
  legalisation allowed to move a cell 600 um, the legalisation after the
  placement repair failed on more than 1,000 cells, whose repair buffers
  found no room next to the crowded fence.
* The same fence as one rectangle under the two SRAMs (271,609 um2). The
  placer counted 376,960 um2 of fixed area against each region, about the
  area of the five soft blockages between SRAMs, so the region's target
  density came out negative and its cells overflowed it 3.5 times.
* A hard placement blockage over the empty area west of the glyph store
  above a 110 um strip. The fixed area counted against each tile buffer's
  fence grew by about the blockage's area, and the placer stopped at its
  first iteration (GPL-0304).
* The rectangle fence again, with the gaps between tile buffers held by
  their fences instead of soft blockages. Placement converged, but the
  binner in a 170 um strip made the whole band east of the glyph store
  overflow (13,150 gcell edges in ten iterations), and the router FIFOs
  moved west of engine 2.
* The rows under the whole glyph store cut out before placement. The placer
  diverged at an overflow of 0.11 and went back to its snapshot of
  iteration 12, before any spreading; with the return to that snapshot
  turned off, it stopped with GPL-0307.
* On the post-tree database, a hard blockage over the column from 1,641 to
  1,870 um and legalisation. 3,955 cells moved out of the column, on
  average 215 um, and the placement's wire length rose by 22%.
* The rows cut only from 1,641 to 1,870 um. Placement converged and ended
  at -0.563 ns of setup after its repair (FIFO 0's write pointer), against
  0.000 ns without the cut, and the clock-tree stage met setup (+0.002 ns)
  and hold. With every track taken (below), its global route had not
  converged after 50 extra iterations and was stopped in the second round.

Every track (0c78fc9)
---------------------

The top's layer adjustment went from 0.05 to 0, on the same post-tree
database. A short route with congestion allowed left 20 gcell edges over
(12 by one track); that run's log ends without the router's closing line,
and only its congestion report was read. The flow's global route
(``make .../mvc_top/5_grt.odb``, ``grt_top.tcl``) then converged with no
overflow in 2 minutes 3 seconds:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            889589        231327           26.00%             0 /  0 /  0
    met2            772212        158910           20.58%             0 /  0 /  0
    met3            578226        101895           17.62%             0 /  0 /  0
    met4            381452         15260            4.00%             0 /  0 /  0
    Total          2621479        507392           19.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4504078 um

The repair of slew and capacitance on placement parasitics then found 1,469
slew and 53 capacitance violations, resized 1,348 cells and inserted 324
buffers. On the global route's parasitics, 285 endpoints missed setup, by up
to 1.891 ns (TNS -191.9 ns), first at ``u_pixel_router/g_fifo[0].head[22]``.
Timing repair closed them in about 1,200 iterations (+0.003 ns), and hold
repair reached +0.018 ns against its 0.05 ns margin (RSZ-0064). Jumpers then
cut the antenna violations from 989 to 434, and check_antennas counts 268
nets and 278 pins left for the detailed route's diodes. But after the last
incremental route the stage ends far from closure:

::

    worst slack max -1.61
    worst slack min 0.02
    SLEW 721 CAP 13        (global-route parasitics, 5_grt.odb)
    u_binner/u_fetch/wire19018/A            0.500    2.902   -2.402 (VIOLATED)

The worst path runs from ``u_src_parser/beat_data[0]`` to the glyph
arbiter. One of its nets (``net24365``) joins two buffers 139 um apart, at
(1,738, 968) and (1,599, 979) um, in the crowded column, and carries
0.464 pF, the load of about 2.5 mm of wire: with every track taken there,
the last incremental routes send such nets round the column.
The fetch unit's worst path has a net of 0.395 pF in the same place. So the
adjustment of 0 makes the route converge, but not the timing, and the cause
stays the demand across the column. The flow's entry check for detailed
routing asks for setup within 0.1 ns of closure at global route, so no
detailed route was started.

The placed source paths are long as well: the placed path from
``beat_data[50]`` to ``u_regs/background[19]`` runs through 25 buffers and
takes 7.3 ns of wire from the parser to the register file's decode, with no
register on the way (review row 27).

No detailed route, GDS, sign-off or flat timing of the top was made.
