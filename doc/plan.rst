Axim-MVC design specification
=============================

Axim-MVC composes the 1920x1080 output raster of a multiviewer gateway from
16x16 tiles. The block has two levels. The top, ``mvc_top``, holds the
binning unit, the source parser, the pixel router, the memory arbiters, the
write-out arbiter and all seven SRAMs. The partition, ``mvc_engine``, is one
tile engine, hardened once and placed four times (``u_engine0`` to
``u_engine3``). One clock, ``clk_core``, runs both levels at 80 MHz.

Ports, word formats, registers, the job channel and the tile-buffer timing
are defined in the interface specification, and the figures below use its
names.

Frame pipeline
--------------

The raster has 120 x 68 tiles. Tile row 67 holds lines 1072 to 1087, and
lines 1080 to 1087 carry the background colour so that every tile is 16x16.
Tile n in raster order goes to engine n mod 4. Because 120 is a multiple of 4,
engine e always owns the tile columns x with x mod 4 = e.

A frame runs as a pipeline with one tile row of lead:

- The list builder bins row r+1 into one half of the bin lists while the tile
  issuer walks row r from the other half.
- The tile walk reads and clips the next tile's list before the tile's
  engine has a free half, and opens the tile in the cycle after a half is
  freed. The issuer then sends the engine the tile header and queues one
  fetch request per band of two rows of each window that is visible in the
  tile. A window that a higher-layer window covers wholly within the tile is
  not fetched.
- The DMA answers on the source stream. The parser separates pixel beats from
  configuration writes, and the pixel router queues the beats in one FIFO per
  engine.
- The engine writes the window pixels under the layer test. When all
  responses of the tile are in, it asks for the tile's overlay descriptors,
  draws them with alpha blending and marks the tile finished.
- The write-out arbiter takes finished tiles strictly in raster order and
  streams each as 128 beats of two pixels. It announces the frame's first
  tile 1,792 cycles after the frame starts, so that both halves of every
  engine hold a tile when the stream begins.

The issuer keeps a list pointer for each engine and streams descriptors on
that engine's job channel when the engine asks, so a slow engine does not
block the other three. Each open tile's list is read ahead up to word 0 of
its first overlay, and that word is held until the engine asks, so drawing
starts a few cycles after ``job_ask``. A half of the bin lists is rebuilt only when every
tile of the row in it has drawn its overlays.

Units
-----

======  ==========================  ===========================================
Level   Unit                        Function
======  ==========================  ===========================================
top     ``mvc_src_parser``          splits the source stream into pixel beats
                                    and configuration writes
top     ``mvc_regs``                registers, sticky status flags, ``irq``
top     ``mvc_binner``              list builder, tile issuer, fetch requests,
                                    overflow and layer-conflict flags
top     ``mvc_pixel_router``        one FIFO per engine, ``src_tready`` from
                                    registered FIFO levels
top     ``mvc_glyph_arb``           glyph reads of four engines onto the two
                                    read ports of the glyph store
top     ``mvc_tbuf`` (x4)           tile-buffer wrapper with the read
                                    registers beside the macro
top     ``mvc_writeout``            write-out arbiter, raster tile order
top     ``mvc_out_slice`` (x4)      registers of one engine's ``out_`` port,
                                    beside the engine
top     ``mvc_reset_sync``,         the only places that instantiate kit cells
        ``mvc_clock_gate``,         or macros
        SRAM wrappers
engine  ``eng_pixel_in``            window-pixel layer test
engine  ``eng_overlay``             descriptor intake, text, level meter and
                                    border coverage, glyph fetch
engine  ``eng_blend``               one colour channel per lane, 8-bit alpha
        (x ``BLEND_LANES``)
engine  ``eng_rmw``                 tile-buffer port schedule,
                                    read-modify-write pipeline, hazards
engine  ``eng_tile_out``            streams a finished tile at two pixels per
                                    cycle
engine  ``eng_bus_stage``           one stage of the pass-through bus
======  ==========================  ===========================================

``BLEND_LANES`` sizes the engine. It is planned at 3, which blends one pixel
per cycle. With one lane the three channels take turns and an overlay pixel
costs three cycles.

Throughput
----------

An output tile takes 128 cycles at two pixels per cycle. The frame has 8160
tiles, so the output needs 1,044,480 cycles per frame, or 62.67 M cycles per
second at 60 frames per second. The video itself, 1920*1080*60/2, is 62.21 M
pixel pairs per second, and the difference is the eight background lines of
tile row 67. At 80 MHz a frame takes 13.06 ms of its 16.67 ms period, so the
output is busy 78.3% of the time and the clock has a margin of 27.7% over the
62.7 MHz that the rate needs.

The source stream has almost no spare rate. A fully covered frame brings
1,036,800 pixel beats, which is 99.3% of the 1,044,480 output cycles. Only
lines 1080 to 1087 need no fetch, so the source can lose at most 7,680 cycles
per frame to stalls and gaps, and those spare cycles all fall in the last tile
row. A stall of ``src_tready`` anywhere in rows 0 to 66 delays every later
tile.

An engine absorbs at most one pixel per cycle and a beat brings two, so at
least two engines must be taking pixels at any time. The fetch schedule below
keeps it so.

The sustained workload prints ``FIGURE tile_cycles``, the cycles from the
first beat of a frame's first tile to the last beat of its last tile divided
by 8160. The goal is at most 128. The workload run also fails when
``src_tready`` holds the source back for more than 1,000 cycles of the frame.

Measured rate
~~~~~~~~~~~~~

The workload frame holds 4 x 4 windows of 480 x 270 pixels on layers 0 to
15. Each window has a 2-pixel border at alpha 255, a five-glyph label at
alpha 255 over a 48 x 12 backing at alpha 160 in its top left corner, and
two level meters, 6 x 222 pixels at alpha 224, near its right edge (96
descriptors).

The goal is not met. All figures below come from the bench at f3d966e,
seed 1, over the whole workload frame:

==========================================  ===============  =============  ================
DMA response start after the request        cycles per tile  source stalls  tile stream idle
==========================================  ===============  =============  ================
exactly 64 cycles (workload run)            129.36           40 cycles      11,077 cycles
drawn from 0 to 64 cycles (spread run)      128.80           10 cycles      6,497 cycles
exactly 32 cycles (workload, +latency=32)   128.87           42 cycles      7,125 cycles
==========================================  ===============  =============  ================

The workload and spread figures stand open as sign-off goals. The source is
hardly held back, so the loss is on the tile stream, which waits for late
tiles. We see three causes:

- Every tile row but the last needs exactly 128 source beats per 128 output
  cycles, so 128 cycles per tile needs a tile stream with no idle cycle, and
  a gap in rows 0 to 66 is never made up.
- A half is freed only when its tile streams, so the two halves per engine
  bound the source's lead over the output to about 580 cycles. The lead
  built during the start hold falls to that bound within tile row 0. A
  later response start takes more of that lead, and the scheduler holds
  back more bands near an output slot, since a band may land as late as
  the bound allows.
- Label and meter tiles draw their overlays after their window pixels, and
  three engines of a label group draw 200 to 300 overlay pixels at once.

Two engine changes are still untried: a header accept path that does not
wait behind a staged descriptor, and an output start without the full
pipeline drain when no compose operation is in flight.

Tile engine
-----------

Port budget
~~~~~~~~~~~

Each engine owns two halves of its tile buffer. One half composes while the
other waits for or streams its output, and both may compose for a while when
a tile finishes early. During its 128-cycle output slot the engine reads even
pixels on port 0 and odd pixels on port 1, and composition pauses from
``out_start`` until the tile's last output read is issued, whatever
``out_ready`` does. The write-out arbiter announces the slot at least 8
cycles ahead, and the engine stops issuing reads at once, so no compose
write meets an output read on port 0.

An engine outputs one tile every 4 x 128 = 512 cycles. That leaves
512 - 128 - 8 = 376 read-modify-write cycles per tile:

- Full window coverage takes 256 of them, one per pixel.
- The other 120 are the overlay allowance, about 120 overlay pixels per tile
  on average with three blend lanes, or 40 with one lane. Glyph pixels that a
  glyph leaves uncovered are skipped and cost nothing.
- Double buffering lends one tile up to 376 cycles more, which the tiles
  after it pay back.

Every window of the workload frame (see "Measured rate") carries a label,
a backing and two meters, so the bench measures this allowance.

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

``eng_rmw`` starts one read-modify-write per cycle, for window pixels and
overlay pixels alike. The read goes to port 1 and the write to port 0. A
window pixel takes the slot before an overlay pixel, so a drawing engine
still drains its router FIFO at one pixel per cycle and does not hold up
the source.

=====  ===============================================================
Stage  Work
=====  ===============================================================
0      read request register (``tb_p1_*``)
1      the macro latches the read
2      read data registered beside the macro in ``mvc_tbuf``
3      engine input register, merge of forwarded data
4      layer test, or blend products
5      blend sum
6      blend normalize
7      write request register (``tb_p0_*``)
=====  ===============================================================

The macro latches a write at the start of cycle 8. A read issued k cycles
after a write to the same address therefore finds:

- for k up to 6, the old word, because the read is latched first
- for k = 7, a write to the same address on the other port in the same cycle
- for k of 8 or more, the new word.

The rule that verification checks is that operations on one pixel give the
same result as doing them one at a time in issue order. Only the newest
older operation on the same pixel matters, because its result already
contains every operation before it. With k the issue spacing to that
operation, the engine keeps the rule as follows:

- At k = 1 the new operation is held at issue, whatever the older one is,
  because no result exists in time for the merge. At k = 2 and 3 it is held
  only behind a blend, whose result exists from stage 7 on. A window pixel's
  layer-test result exists from stage 5 on. Nothing issues in a held cycle.
- From k = 2 to 7 the new operation does not read the macro. At the merge in
  stage 3 it takes the older result from stage 5 or 6 (k = 2, 3), from the
  write request register (k = 4), or from the last three words written to
  port 0, which the engine keeps (k = 5 to 7).
- From k = 8 on the read goes to port 1 and finds the new word.

A read that matches an operation in flight never reaches the macro, so port 1
never reads the address that port 0 writes in the same cycle. An assertion
in ``eng_rmw`` checks this.

With one blend lane the three channels of a pixel pass the lane in turn
inside one read-modify-write, so each pixel is still read and written once.
Each extra turn moves the write one stage later, to stage 9 with one lane.
Blends then hold up to k = 5, forwarding covers k = 2 to 9, the output slot
waits 10 cycles after its announcement instead of 8, and the port budget is
374 cycles per tile.

Written map and blend
~~~~~~~~~~~~~~~~~~~~~

Each engine keeps a written map of 256 bits per half in flip-flops, cleared
when a tile header opens the half. A pixel whose bit is clear counts as empty
in the layer test and leaves as the background colour, and every write of a
window pixel or a blend sets it. The tile buffer is
therefore never cleared, and neither a previous tile nor the power-up content
of the SRAM can show through.

The frozen blend lane computes ``(a*s + (255-a)*d + d) >> 8`` in three
stages (products, sum, normalize). This equals ``(a*s + (256-a)*d) >> 8``.
Where the written bit of a pixel is clear, the destination d is the frame's
background colour, so an overlay outside every window blends with the
background.

Overlay order
~~~~~~~~~~~~~

An engine asks for the overlays of its oldest open tile only. Each engine
therefore draws its tiles' overlays in raster order, and a later tile whose
window pixels are complete waits until the earlier tile's overlays are drawn.
This matches the issuer's list pointer, which walks each engine's tiles in
the same order. Within a tile, overlays are drawn in descriptor order after
every window pixel of the tile is written.

Write-out
~~~~~~~~~

The write-out arbiter stands at the east end of the engine row, up to
3.2 mm from engine 0's ``out_`` pins. Every ``out_`` port therefore ends in
a slice of registers beside its engine (``mvc_out_slice``), which registers
the beats and drives ``out_start``, and the arbiter sees only the slice's
registers. Each crossing of the die takes a whole cycle, and no path runs
from an engine output to the arbiter and back. The slice and the arbiter
exchange 53 wires per engine, as many as the ``out_`` port has.

- The arbiter gives the next engine its turn when 110 beats of the current
  tile have arrived, which is one cycle after they leave the engine. The
  slice holds the turn until ``out_avail`` is high and pulses ``out_start``
  on the next edge. The engine is thus announced 16 beats before the
  current tile ends, and a late tile is announced on the edge after it is
  finished.
- The arbiter counts a tile as started when the slice's ``out_start`` comes
  back, and no other turn is given until then. The schedule hints to the
  fetch scheduler change one edge after ``out_start``.
- ``out_ready`` stays a register in the arbiter. It moves to the next engine
  in the cycle in which the current tile's last beat is granted, because
  the beat itself arrives a cycle later. This relies on the engine keeping
  ``out_valid`` high from its first beat to its last, which an assertion in
  the slice checks.
- The skid buffer holds two beats, since two can still arrive after
  ``out_ready`` falls. A beat granted in the current cycle counts against
  its room, so the tile stream loses no cycle when a stall of
  ``tile_tready`` ends.

The turn register and the beat registers add two cycles before the frame's
first beat, and one cycle where a late tile restarts a stream that has run
dry. Tiles that are ready in time keep their timing.

Binning and fetch
-----------------

The list builder reads word 0 of every descriptor in use and writes the
entries of row r+1 into its half of the bin lists. It sets
``TILE_OVERFLOW`` for more than 16 primitives in a tile and ``ROW_OVERFLOW``
for more than 512 entries in a row.

Windows of equal layer are checked in the tile issuer, which compares the
windows kept in each tile's list as pixel rectangles clipped to the tile
(and to the raster). Two windows of equal layer whose clipped rectangles
intersect set ``LAYER_CONFLICT``. Windows side by side that share a tile column but no
pixel are not flagged, because the tile boxes of word 0 are not used for
this test.

Fetch schedule
~~~~~~~~~~~~~~

The design is sized for a DMA that starts each response within 64 cycles of
its request and then delivers one beat per cycle while ``src_tready`` is
high. The router lowers ``src_tready`` for all four engines when any of its
16-beat FIFOs holds more than 13 beats (the room rule), and the source
cannot make up the lost cycles. The parser stands at the north pins, up to
3 mm from the FIFOs, so no FIFO clock-gate enable depends on the decoded
push. The entry at the write pointer loads the push word in every cycle
unless the store is full, and the head register in every cycle that it is
free, because neither counts a word that was not pushed. A band of two
rows holds at most 32 pixels, so one response fills a FIFO by at most half
while its engine drains it.

The fetch scheduler (``mvc_binner_fetch``) keeps a model of the DMA's queue.
It counts the beats requested and not yet delivered and applies the room
rule to the registered FIFO levels, so it advances exactly when the source
moves a beat. A request is taken to start 64 cycles after it was sent, or
earlier when a FIFO level rises first. A rise in the 4 cycles after a
request ends comes from that request's own last beats and starts nothing.
From then on the model trails the DMA by a few beats. A second count runs
down the cycles until a DMA at the 64-cycle bound has sent every requested
beat, including the cycles in which it waits out the latency of a request
sent after its queue ran dry. From the model the scheduler:

- sends another request only while at most 96 beats are still to come and
  fewer than seven requests are open
- predicts, in half beats, the level that each band meets in its engine's
  FIFO, from the engine's last band still to come or from ``fifo_level``,
  and sends the band only if that level plus the band stays within the room
  rule, because an engine drains half a beat per cycle
- holds back a band when any cycle from its earliest landing (after the
  backlog) to its latest (after the larger of the bound's count and 64
  cycles, then the band and a 4-cycle margin) could fall in its engine's
  output slot, which ends 12 cycles after the next
  announce, and never holds back a band of the next tile to stream
- gives no new band to an engine that is reading its overlay list, unless
  its tile is the next to stream
- among the bands left, sends the one with the least slack.

The slack of a band is the cycles until its tile is announced, less 144 when
the engine streams its other half first, less 32 per band still to fetch
and 64 per overlay in the tile's list.

At frame start no tile streams until the write-out arbiter's first announce,
1,792 cycles after the start. Until 192 cycles before it, every engine takes
bands for both halves. From then on, and whenever no tile streams, the next
engine to stream takes only the bands of that tile, because a band issued
then can land as late as 64 cycles plus the backlog (about 176 cycles) and
must not land in its output slot.

The bench's workload run starts every response exactly 64 cycles after its
request, and its spread run draws each start from 0 to 64 cycles. Both run
the whole workload frame, fail when ``src_tready`` holds the source back for
more than 1,000 cycles of it, and give a rate (``tile_cycles`` and
``tile_cycles_spread``) that a sign-off goal holds to 128 cycles per tile.

Status and interrupt
--------------------

No port reads a register. ``irq`` rises only when a frame ends, and the
status flags and the frame count leave on the last beat of every frame
(``tile_tdata[63:48]``), so the host learns the cause of an error from that
beat.

Memories
--------

All seven SRAMs are sky130 OpenRAM macros at the top, with one read/write
port (0) and one read port (1).

=================  ==  ==========  ===============================  ===========================
Memory             n   Macro       Port 0                           Port 1
=================  ==  ==========  ===============================  ===========================
Tile buffer        4   512x32      compose write, output read of    compose read, output read
                                   even pixels                      of odd pixels
Primitive store    1   512x32      configuration write, issuer      list builder read
                                   descriptor read
Bin lists          1   1024x8      list builder write               issuer read
Glyph store        1   1024x8      configuration write, glyph read  glyph read
=================  ==  ==========  ===============================  ===========================

The 512x32 macro is ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.54 um)
and the 1024x8 macro is ``sky130_sram_1kbyte_1rw1r_8x1024_8``
(455.3 x 446.46 um). A tile-buffer word is one pixel (RGB, layer and
flags), and each half holds one 256-pixel tile. Only the bits that the
engine uses cross its edge. It writes bits 27:0 and reads bits 23:0 on
port 0 and bits 27:0 on port 1, and ``mvc_tbuf`` writes the flag bits 31:28
as zero. The primitive store holds
128 descriptors of four words, and the glyph store 128 glyphs of eight
bytes. The bin lists hold two tile rows of 512 entries.

Read timing is the same for every SRAM. The request register launches in
cycle 0, the macro latches in cycle 1, its data leaves after the falling edge
and is registered beside the macro in cycle 2, and the consumer registers it
in cycle 3. Cycle 4 is spare for a retiming stage on the longest return path,
so tile-buffer data reaches the engine within 4 cycles of its request
register.

Each line of a text primitive within a tile reads up to three glyph bytes,
because a 16-pixel line meets at most three 8-pixel glyphs. The two read
ports of the glyph store serve the four engines round-robin, and a
configuration write takes port 0 in its cycle.

Clocking and reset
------------------

====== =========== ======= ===============
Mode   Clock       Period  Case analysis
====== =========== ======= ===============
func   clk_core    12.5 ns ``scan_en`` = 0
shift  clk_core    40 ns   ``scan_en`` = 1
====== =========== ======= ===============

Both modes use 375 ps of setup and 50 ps of hold uncertainty with 5% OCV.
Setup is signed off at ss_100C_1v60, and hold at ff_n40C_1v95 as well. There
are no other clocks and no divided or asynchronous clocks. Every register
uses the rising edge. The SRAM clock pins hang on the register tree, and the
top's tree is balanced to the insertion delay that the engines' timing views
give.

At the top, the tree builder's tree serves the top's own registers and
clock gates above the engine row. The engines block met1 to met4, so no net
of the builder's tree crosses their row. A register that the builder hangs
on a net that also drives its clock buffers moves to the nearest of those
buffers, because such nets are long and their edges slow. Where the tree's
nets run far to distant loads, a clock buffer is placed half way to each
distant group of them, and a leaf net whose loads spread over 250 um is
split in two, so that no clock pin sees more than the 0.5 ns slew limit at
ss or a register clock pin more than 150 ps at tt; a clock buffer whose net
still reads over 0.35 ns at global route is resized to the largest clock
buffer. Registers on port paths move to a tree buffer near the registers'
mean arrival when they are over 0.25 ns from it, and other registers when
they are over 0.4 ns late, each only where its own slack pays for the
shift, so that port registers keep within the 0.5 ns that sign-off allows.
The SRAM clock pins, the engines' ``clk_core`` pins, the lockup latches,
the tile buffers' read registers below the engine row and the port
registers that find no tree buffer near the mean get feeds of their own:
chains of clock buffers from a tree buffer whose arrival suits them. A feed
to pins below the engine row runs down one of the corridors between and
beside the engines, with a buffer at each corner. An SRAM pin, a latch or a
register is aimed at the registers' mean arrival, and an engine pin at
that arrival less the engine's mean insertion delay, taken half way
between the shortest and the longest that its slow timing view states.

The block has one clock domain and one reset. ``rst_n`` passes the two-stage
synchronizer in ``mvc_reset_sync``, so the internal reset asserts and
releases on ``clk_core`` edges while the clock runs. The top's control
registers are reset from a register after the second stage, and each engine
from a copy of that register beside its ``rst_n`` pin, so the top and the
engines enter and leave reset at the same edges and the route across the die
ends at a register instead of inside an engine's input budget. The port
handshakes are gated with the second stage as well, which closes them one
edge earlier. Only control state is reset. Every valid and ready at a top
port is gated with the internal reset, so no transfer completes while the
logic behind the port is in reset. The outcome of a reset at the ports is
given in the interface specification (Reset).

Floorplan
---------

Utilization
~~~~~~~~~~~

We define utilization separately for the two levels:

- The engine's utilization is its standard-cell area over its core. It
  starts at 52%.
- The top's utilization is its own standard-cell area plus the SRAM area,
  over its core less the four engine outlines. It starts at 46%.

Counted over the whole die like signoff's ``utilisation_pct``, 46% of the
standard-cell area alone could not hold seven SRAMs in a 5:2 outline. The
floorplan check in CI therefore measures these two figures.

Sizes
~~~~~

The floorplan scripts derive every size from the two synthesized netlists
with the rules below, so a new synthesis moves the outlines without edits.

- The engine core is the engine's cell area over 0.52. The core sits two
  sites (5.52 um) inside the outline on the west and east and two rows
  (5.44 um) on the south and north.
- The top's core less the engines is the top's own cell area plus the SRAM
  area (5 x 284,538 + 2 x 203,273 = 1,829,239 um2), over 0.46. With the four
  engine outlines added and a 10 um core margin, this gives a 5:2 die.
- The engines take the widest row that the die allows, with 40 um channels
  and a 20 um margin at each end of the row for the bus's port buffers. The
  engine's core area then gives its height, and the band above the engines
  takes the height that is left in the stack below.
- The tile buffers must stand at least 60 um apart, so the engine is at
  least 683.1 + 60 - 40 = 703.1 um wide.

The register channels are kept to what their registers and pins need. Each
tile buffer's registers take about 2,300 um2, which a 40 um channel above it
and a 20 um channel below it hold several times over. The north SRAMs get a
20 um register channel of their own because their port 1 pins face north.
Every SRAM's top edge lies 0.8 um above a multiple of 6.9 um, and the engine
row lies on the row grid, so the channels grow by a few microns over their
minimum.

The band above the engines is the top's main routing resource, since the
top routes on met1 to met4 and every macro blocks all four. It carries the
``out_`` buses east to the write-out arbiter (over engine 3 the buses of
engines 0 to 2, 3 x 53 = 159 wires) and every net between the west and east
halves of the die, and it holds the logic that serves the engines' north
pins: the router's four FIFOs, the glyph arbiter and the write-out arbiter.
The buses alone need 108.1 um (with half of the met3 tracks and a quarter of
the met1 tracks free, 1.47 wires per micron), and that logic at the top's
46% adds 78.6 um. In run 15, with a band of 200 um, 617 nets crossed its
middle under the glyph store against about 700 horizontal tracks, so the
band gets all the height that the widest engine row leaves, 278.96 um.

===============================================  ===========  ===============
Row, south to north                              Minimum      Run 15
                                                 (um)         (um)
===============================================  ===========  ===============
core margin                                      10           10
port 1 read registers of the tile buffers        20           22.76
tile buffers TB0 to TB3                          416.54       416.54
port 0 registers of the tile buffers             40           40.30
engine row                                                    269.28
band above the engines                           186.7        278.96
primitive store, bin lists, glyph store          446.46       446.46
port 1 read registers of the north SRAMs         20           20.70
core margin                                      10           10
**die height**                                                **1515.00**
===============================================  ===========  ===============

.. note::

   The figures of run 15 (placement of both levels) replace the estimates
   below. They change with every synthesis until RTL freeze, and this table
   is brought up to date at each synthesis that moves an outline.
   Utilization is by the definitions above, at the floorplan.

   ==========================  =====================  =====================
   Figure                      Estimate               Run 15
   ==========================  =====================  =====================
   engine cells                17,000 (170,000 um2)   14,288 (118,854 um2)
   top's own cells             15,000 (150,000 um2)   30,258 (304,324 um2)
   engine outline              858.4 x 397.1 um       901.60 x 269.28 um
   die                         3,805.1 x 1,521.9 um   3,787.64 x 1,515.00 um
   band height                 108.8 um               278.96 um
   engine utilization          52%                    51.7%
   top utilization             46%                    45.8%
   ==========================  =====================  =====================

With run 15's synthesis the rules give a die of 3,787.64 x 1,515.00 um, an
area of 5,738,275 um2. The height is the root of the 5:2 equation for the
core area (the top's own cells and SRAMs over 0.46, plus the four engine
outlines), snapped so that the north SRAMs' top edge lies on the 6.9 um
pitch, and the width is 2.5 times the height on the site grid. This area
becomes the ``die_area_um2`` goal when the RTL is frozen.

RTL freeze and die area
~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 8c349d2 (the pixel router's FIFO clock-gate
enables). After it, an RTL change needs a reason from a report, a review or
a failing test. Two changes have come since, each with its failing test:
the engine's pixel intake drops a beat held in its buffer when a header
opens its half (069dc6a, the engine's pixel intake bench), and the fetch
scheduler's model of the DMA no longer runs ahead of it (700ff94, the
workload at the DMA's 64-cycle bound). The late blend change stays outside
the sources, as patches in ``eco/`` (see "ECO provisions" below).

The floorplan stage applies the rules above to the synthesis
(``build/*/1_synth_stat.txt``, printed by ``flow/scripts/sizes.tcl`` in the
floorplan log):

=================================  =======================  =======================
Figure                             Frozen design (8c349d2)  Current RTL (700ff94)
=================================  =======================  =======================
engine cell area                   118,854 um2              118,606 um2
engine core at 52%                 228,565 um2              228,089 um2
top's own cell area                311,053 um2              313,030 um2
SRAM area                          1,829,239 um2            1,829,239 um2
top's own core at 46%              4,652,809 um2            4,657,107 um2
four engine outlines               971,131 um2              971,131 um2
die at 5:2, 10 um margin           3,787.64 x 1,515.00 um   3,787.64 x 1,515.00 um
die area                           5,738,274.6 um2          5,738,274.6 um2
=================================  =======================  =======================

The die height H solves (H - 20)(2.5 H - 20) = core area, the top's own
core plus the four engine outlines inside a 10 um margin, and is then
raised so that the core's top edge lies on the SRAMs' 6.9 um pitch; the
width is 2.5 H on the site grid. The engine's width and the die are solved
together in six passes, since the engine footprints enter the core. Neither
RTL change moved a snapped edge, so the outline is still run 15's, and the
engine's floorplan database is the same as before the changes.
The top's sign-off configuration holds ``die_area_um2`` to 5,738,274 to
5,738,275 um2 as a goal.

The top's own logic came out at twice its estimate, mostly in the binning
unit (157,000 um2) and the router FIFOs (118,000 um2), while the engine came
out smaller. The die therefore hardly moved. The plan's first guess of
0.73 x 0.48 mm for the engine would have left only 37 um for the band.

Placement
~~~~~~~~~

- The tile buffers are mirrored about the x axis so that port 0 faces north
  towards the engine, and each is centred under its engine.
- The four engines sit at R0 with 40 um channels, centred on the die. The
  pass-through bus crosses this row through the engines.
- The north SRAMs stand at R0 along the north channel. The bin lists and the
  primitive store stand 60 um apart east of the middle of the die, and the
  binner, which reads both, beside and below them. The glyph store stands
  over the channel between engines 0 and 1, and the area between it and the
  bin lists stays open to the north edge. With the glyph store in the
  middle, next to the bin lists, the three made one wall, and about 800
  nets crossed the band under its west edge against about 770 tracks
  (run 19).
- The parser, registers and binner sit below and beside the bin lists and
  the primitive store. The north pins stand east of the primitive store.
  The write-out arbiter sits at the east end of the engine row, and the tile
  and ``scan_out`` pins leave on the east edge above it. Each engine's
  ``out_`` slice and reset register are set in the rows over the engine's
  ``out_`` and ``rst_n`` pins and held there during global placement.
- Each tile buffer's registers are fenced into the channels above and below
  it, and no other logic enters them, because the top cannot route across
  the engine row. The fences serve global placement only.
- Soft blockages keep logic out of the channels between the tile buffers
  and between the bin lists and the primitive store, and rows stop 5 um
  short of every macro.
- In the engine, each output port's buffer is set in the rows at its pin and
  held there during global placement. The wire from that buffer to the pin
  is what the engine's timing view states as the pin's capacitance, and
  the top's 0.5 ns slew limit applies at the pin.
- The top's cells are placed at a density of 0.5 although its rows could
  hold them at half that, so that the logic gathers near the pins that it
  serves instead of spreading over every channel.

Partitions route on met1 to met4. Top signals use met1 to met4, and met5
carries only power.

After detailed routing each level repairs slew, capacitance and hold on
extracted parasitics and routes only the nets whose pins changed. The engine
runs the resizer's own repair. The top resizes a driver only where the
larger cell fits in the free sites beside it, adds hold buffers, and leaves
the cells and nets in the 100 um of rows under the bin lists' pin edge as
they are, because every reroute in those rows has stalled (run 26).

Pass-through bus
----------------

The 144-bit packet bus enters on the west edge and leaves on the east edge.
It is fed through the engines with one register stage in each, so the four
instances give exactly four cycles pin to pin and every instance uses its
feedthrough. The stages have no reset and no enable, so neither a reset nor
any other input of this block stalls or clears the bus. Pin placement and bit
order are given in the integration notes.

Power
-----

VPWR and VGND are the supply nets of both levels, and the SRAMs' vccd1 and
vssd1 join them. The engine has met1 rails and met4 straps, and its met4
straps are its power pins. The top has met5 straps over the whole die, met4
straps in its own standard-cell areas, and macro grids that join met5 to the
met4 pins of the engines and SRAMs. The top is fed at both ends of its met5
straps, on the west and east edges.

Static IR drop is limited to 3% per rail in total. Because the drops of the
two levels add, we split the budget:

- The top gets 2.0%. Its straps carry all four engines and 56 mW of SRAM
  (8 mW per SRAM) up to 1.9 mm from the nearest feed.
- The engine gets 1.0%, measured from its own met4 pins, which are at most
  about 0.2 mm from any of its cells.

Scan
----

Clock gates use ``sky130_fd_sc_hd__sdlclkp`` through ``mvc_clock_gate``,
with ``scan_en`` on the test enable. Shift runs at 25 MHz in the shift mode.

- Each engine has four chains, entering at ``scan_in[3:0]`` on its west edge
  and leaving at ``scan_out[3:0]`` on its east edge.
- The top has four chains. Chain i starts at the top's ``scan_in[i]``, runs
  through the top's own segment i and then through chain i of engines 0 to 3
  in turn, and ends at ``scan_out[i]``.
- Every segment ends in a lockup latch (``sky130_fd_sc_hd__dlxtn``) clocked
  from ``clk_core``. The engine's latches stand beside its ``scan_out`` pins,
  and the top's beside engine 0's ``scan_in`` pins. A chain therefore passes
  a latch wherever it leaves the top's segment for engine 0 or one engine for
  the next.

In the RTL both levels drive ``scan_out`` low. The chains are stitched by
location after placement, and no chain ends on the first stage of the reset
synchronizer. A scan shift simulation flushes every chain of both levels.

ECO provisions
--------------

The late change replaces the normalize step with a rounded division by 255,
``round((a*s + (255-a)*d) / 255)``. It removes the ``+ d`` term from the sum,
restores the eight low sum bits that synthesis removes from the frozen lane,
and adds two adders (``t = sum + 128`` and ``(t + (t >> 8)) >> 8``, exact for
every sum up to 65,025). The pipeline depth and the hazard rules stay as they
are.

The frozen engine is built to take this change in place:

- Each lane gains about 850 um2 (8 scan flip-flops and two 16-bit adders),
  2,550 um2 for three lanes. We keep about 5,000 um2 free beside the lanes.
- The normalize stage runs from each lane's sum register to the write data
  register (``tb_p0_wdata``). Every path through it keeps at least 4 ns of
  setup slack at ss_100C_1v60.

Function of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO lane drops the ``+ d`` term, so the sum register holds
``n = a*s + (255-a)*d``, at most 65,025, in all 16 bits. The normalize
stage then computes ``t = n + 128`` and ``(t + (t >> 8)) >> 8``, which
equals ``(n + 127) // 255`` for every (a, s, d) with no carry out of 16
bits. This is the reference model's rounded blend. Because 255 is odd, no
quotient falls halfway between two integers, so no tie rule is needed. An
opaque overlay (alpha 255) now gives its own colour exactly, and alpha 0
leaves the destination unchanged.

The destination's delay register goes with the ``+ d`` term, so the lane
keeps 48 flip-flops, as many as the frozen lane has once synthesis has
removed its low sum bits. A Yosys synthesis of the lane alone at
ss_100C_1v60 gives 5,654 um2 against 5,579 um2 for the frozen lane, so the
change needs far less than the 850 um2 per lane kept for it.

The frozen RTL and cases stay as they are. The change is kept in ``eco/``
as two patches for ``patch -p1``:

- ``eng_blend.patch`` changes the lane.
- ``model.patch`` sets the model's ``BLEND`` switch to ``rounded``.

The bench reads its expected tile signatures from the generated cases, so
the cases are not patched but written again from the patched model.
``make eco-bench`` copies the sources to ``build/eco/src``, applies the
patches, writes the cases there and runs two checks in the copy:

- The blend check with ``--rtl``. It proves both lane forms against the
  model over every (a, s, d) and within 16 bits, and it simulates the
  patched ``eng_blend`` in Verilator over all 2^24 inputs against the
  model's selected blend.
- The bench under the engine's configuration, by
  ``signoff run signoff/mvc_engine.toml --only design,bench``.

The target fails when either check fails. ``ECO_PATCHES`` names another set
of patches for a trial. We ran the target three ways, and only the
committed patches pass:

=================================  ============================  ==============
Patches                            RTL sweep against the model   Bench runs
=================================  ============================  ==============
both patches in ``eco/``           0 mismatches                  8 of 8 pass
truncating lane (``t = n``)        8,611,560 mismatches          0 of 8 pass
model patch only, frozen lane      8,285,719 mismatches          0 of 8 pass
=================================  ============================  ==============

Every case changes under the rounded blend, from 12 tiles in the overlap
case to 1,252 in the workload, so each bench run compares some blended
tiles. The workload, fetch, reset and glyphs cases draw opaque text at
alpha 255.

Layout of the ECO
~~~~~~~~~~~~~~~~~

The ECO is a script on the frozen engine's routed database
(``build/mvc_engine/6_final.odb``). The frozen RTL, constraints and flow
scripts are not edited, so ``make final-engine`` still rebuilds that
database. ``make eco-layout`` builds the ECO engine in ``build/eco/mvc_engine``
in these steps:

1. The patched copy of the sources is synthesised by the flow's own
   synthesis, with the engine's settings. Only the three lane modules come
   out different from the frozen netlist.
2. ``flow/scripts/eco_lane.py`` takes from each lane module the gates in
   the fan-in of the sum registers and of the ``result`` outputs, with their
   connections to the registers.
3. ``flow/scripts/eco_blend.tcl`` loads the frozen database and removes its
   fill. In each lane it removes the old sum gates and the eight
   destination delay registers, creates the new gates, and connects them to
   the frozen product and sum registers by register name. The eight low sum
   registers are scan flip-flops (``sdfxtp``) that take the place, clock leaf
   and chain slot of the removed registers, so every chain keeps its length.
   Gates left without loads are swept. The new gates start at the centre of
   the cells that they connect to. A global placement of the new gates alone,
   at a target density of 0.70 with every other cell locked, spreads them
   into the room that the old gates left, and the detailed placer legalizes
   them. The nets whose pins changed lose their wires and the incremental
   global route routes them, with congestion allowed, so that it reroutes
   only those nets.
4. On the global route's parasitics, ``repair_design`` with a 20% margin
   sizes the new cells and buffers their output nets, with every other net
   held. The cells that change are legalized and their nets routed again.
   The detailed route then runs for up to 30 iterations.
5. ``flow/scripts/eco_route.tcl`` mends any violations left in rounds,
   puts a diode at each pin that ``check_antennas`` reports, and checks slew
   and capacitance on the extracted parasitics. It fails on a route
   violation, an antenna pin or a pin over a limit. The level's own
   post-route repair (``eco.tcl``) is not run, because it repairs the whole
   engine and would change frozen cells.
6. The final stage (``final.tcl``) runs on the result as it does on the
   frozen engine, followed by the GDS and the three timing views, one corner
   a session.

A database is written after each stage: ``5_patch.odb`` (edited and placed),
``5_grt.odb``, ``6_route_first.odb``, ``6_eco.odb`` and ``6_final.odb``.
``ECO_START`` can name a frozen database held in another build folder.

The ECO build is signed off as the variant ``eco`` of the engine's
configuration (``signoff/mvc_engine_eco.toml``), with the same locked
limits. ``make eco-signoff`` runs it inside the patched copy, so that the
bench, gate simulation and the rtl check use the patched RTL and the cases
of the patched model, and runs the lock check from the project's root,
since the copy has no lock to compare with. Its ``[frozen]`` table holds the
ports, pins, pin order and outline to the frozen database exactly. It also
holds placement, the clock tree and the logic, except for the lane cells, the
write data register that takes the lanes' results, and the four registers
that follow removed ones in the scan chains. The copy takes ``runs/`` as well, so
that the record check compares with the variant's row in
``runs/signoff.csv``. The equivalence check compares the ECO layout with the
synthesised patched RTL. The own checks of the ECO build read the frozen
top with the ECO engine. ``make check-eco_scan_shift`` flushes the four
chains of the ECO netlist, ``check-eco_bus_latency``,
``check-eco_flat_timing`` and ``check-eco_clock_tree`` read the top's final
netlist with the ECO engine's netlist and SPEF, and ``check-eco_four_state``
simulates the patched RTL.

The top's ECO variant keeps the top's routed database and takes the engine's
GDS and views from the ECO build. ``make eco-top-gds`` streams the top's GDS
again from its DEF with the ECO engine's GDS.
