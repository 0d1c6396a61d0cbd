Axim-MVC interface
==================

Axim-MVC composes the 1920x1080 output raster of a multiviewer gateway in
16x16 tiles. This note gives everything that can be seen at the ports of the
two levels, ``mvc_top`` and ``mvc_engine``, and the formats of the words that
cross them. A testbench written from this note and a reference model written
from it and from the plan must agree bit for bit with the RTL.

All ports are synchronous to the rising edge of ``clk_core``. Every output
port of both levels is driven from a register. Pixels are 24-bit RGB with red
in bits 23:16, green in 15:8 and blue in 7:0.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - north
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - reset, active low, synchronised inside
   * - ``src_tdata``
     - in
     - 64
     - north
     - source beat, pixel or configuration
   * - ``src_tuser``
     - in
     - 3
     - north
     - bit 2: configuration beat; bits 1:0: valid mask of a pixel beat
   * - ``src_tlast``
     - in
     - 1
     - north
     - last beat of a fetch response
   * - ``src_tvalid``, ``src_tready``
     - in, out
     - 1, 1
     - north
     - source handshake
   * - ``fetch_data``
     - out
     - 32
     - north
     - fetch request word
   * - ``fetch_valid``, ``fetch_ready``
     - out, in
     - 1, 1
     - north
     - fetch handshake
   * - ``tile_tdata``
     - out
     - 64
     - east
     - two output pixels, status on the last beat of a frame
   * - ``tile_tuser``
     - out
     - 1
     - east
     - first beat of a frame
   * - ``tile_tlast``
     - out
     - 1
     - east
     - last beat of a tile
   * - ``tile_tvalid``, ``tile_tready``
     - out, in
     - 1, 1
     - east
     - tile stream handshake
   * - ``bus_in_data``, ``bus_in_side``
     - in
     - 128, 16
     - west
     - pass-through packet bus in
   * - ``bus_out_data``, ``bus_out_side``
     - out
     - 128, 16
     - east
     - pass-through packet bus out, 4 cycles later
   * - ``irq``
     - out
     - 1
     - north
     - frame-done interrupt, level
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - east
     - scan chain outputs

A transfer on an AXI4-Stream or valid/ready port takes place on a rising edge
at which both valid and ready are high. A valid, once raised, is held with its
data until the transfer.

Source stream
-------------

The source stream carries window pixels from the scaled-source DMA and
configuration writes from the host, interleaved beat by beat in any order.
``src_tuser[2]`` tells them apart.

Pixel beat (``src_tuser[2]`` = 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - pixel at the even column (tile column 2k)
   * - 47:24
     - pixel at the odd column (2k+1)
   * - 54:48
     - pair index within the tile, row * 8 + k
   * - 55
     - tile-buffer half (echoed from the fetch request)
   * - 57:56
     - engine (tile column modulo 4, echoed)
   * - 61:58
     - window layer (echoed)
   * - 63:62
     - zero

``src_tuser[0]`` marks the even pixel valid and ``src_tuser[1]`` the odd one.
A beat with neither bit set writes no pixel but counts its ``src_tlast``,
and ``PIXEL_DROP`` applies to it as to any other beat. ``src_tlast`` marks
the last beat of one fetch response. Beats of one response may come in
any order, and responses may be interleaved and may complete in any order.

Configuration beat (``src_tuser[2]`` = 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each configuration beat is one complete write. ``src_tlast`` and
``src_tuser[1:0]`` are ignored on it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - write data
   * - 47:32
     - zero
   * - 57:48
     - address
   * - 61:58
     - zero
   * - 63:62
     - target: 0 register, 1 primitive-store word, 2 glyph-store byte,
       3 reserved (the beat is dropped)

A primitive-store write puts ``data`` at word ``address[8:0]``. A glyph-store
write puts ``data[7:0]`` at byte ``address[9:0]``. Descriptor and glyph writes
take effect when they land, so the host writes them between frames, after the
frame-done interrupt. A write that lands during a frame is seen by the list
builder, the issuer or the engines from the moment it lands, so tiles issued
after it may use the new content and tiles issued before it the old one.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0
     - ``CONTROL``
     - 0
     - 0
     - write 1: start a frame. A frame runs until its last beat transfers.
       A start whose beat transfers on or before that edge is ignored, with
       ``START_IGNORED`` set, and one on a later edge starts a frame. Reads
       as nothing (write only)
   * - 1
     - ``BACKGROUND``
     - 23:0
     - 0
     - background colour. Sampled at frame start for the whole frame
   * - 2
     - ``PRIM_COUNT``
     - 7:0
     - 0
     - number of descriptors in use, 0 to 128 (larger values count as 128).
       Sampled at frame start
   * - 3
     - ``STATUS_CLEAR``
     - 7:0
     - n/a
     - write 1 to a bit to clear that status flag
   * - 4
     - ``IRQ_ENABLE``
     - 0
     - 1
     - enables ``irq`` from ``FRAME_DONE``

A register write takes effect on the edge after its beat transfers. Writes
to other addresses are dropped. No port reads a register. The status
flags leave the block on the last beat of every frame (see the tile stream).

Status flags, all sticky until cleared by ``STATUS_CLEAR``:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``FRAME_DONE``
     - the last beat of a frame's last tile is transferred
   * - 1
     - ``TILE_OVERFLOW``
     - more than 16 primitives touch one tile
   * - 2
     - ``ROW_OVERFLOW``
     - more than 512 list entries fall in one tile row
   * - 3
     - ``LAYER_CONFLICT``
     - two windows of equal layer share a pixel
   * - 4
     - ``PIXEL_DROP``
     - a pixel beat names a half that holds no tile awaiting pixels, as
       judged in the engine (see Job words)
   * - 5
     - ``START_IGNORED``
     - a start command arrived while a frame ran
   * - 7:6
     - reserved
     - always 0

``irq`` is a register holding ``FRAME_DONE`` and ``IRQ_ENABLE[0]``, and it
follows every change of either on the same edge. ``FRAME_DONE`` is set, and
``irq`` rises, on the edge after the frame's last beat transfers, so ``irq``
never rises in mid-frame and the host reads the cause of an error from the
status on that beat. Note that setting ``IRQ_ENABLE[0]`` while an old
``FRAME_DONE`` is still set raises ``irq`` at once. A flag that is set and
cleared in one cycle stays set. ``TILE_OVERFLOW``, ``ROW_OVERFLOW`` and
``LAYER_CONFLICT`` are set while the frame's rows are binned and walked, so
a ``STATUS_CLEAR`` written during a frame may or may not clear those that
the frame raises. Only bits 7:0 of ``PRIM_COUNT`` are kept.

Descriptors
-----------

The primitive store holds 128 descriptors of four 32-bit words, descriptor i
at words 4i to 4i+3. Descriptors 0 to ``PRIM_COUNT``-1 are in use. Pixel
coordinates are absolute raster coordinates, and every rectangle includes both
bounds. The 11-bit fields may reach past the raster (x above 1919, y above
1079), and the part outside is never drawn or fetched. A primitive is clipped to the
raster and to the tile box in word 0, which the host writes to cover the
rectangle (tile column of x0 to tile column of x1, likewise for rows).

Word 0, common to all types:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - first tile column tx0
   * - 13:7
     - last tile column tx1
   * - 20:14
     - first tile row ty0
   * - 27:21
     - last tile row ty1
   * - 29:28
     - type: 0 window, 1 text, 2 level meter, 3 border
   * - 31:30
     - zero

Words 1 to 3 by type:

.. list-table::
   :header-rows: 1

   * - Type
     - Word 1
     - Word 2
     - Word 3
   * - window
     - x0 [10:0], x1 [21:11]
     - y0 [10:0], y1 [21:11], layer [25:22]
     - free for the DMA (source selection)
   * - text
     - x0 [10:0], y0 [21:11], alpha [29:22]
     - glyph codes g0 [6:0], g1 [13:7], g2 [20:14], g3 [27:21], length [30:28]
     - colour [23:0], glyph code g4 [30:24]
   * - level meter
     - x0 [10:0], x1 [21:11], alpha [29:22]
     - y0 [10:0], y1 [21:11], level [31:22]
     - colour [23:0]
   * - border
     - x0 [10:0], x1 [21:11], alpha [29:22]
     - y0 [10:0], y1 [21:11], width-1 [25:22]
     - colour [23:0]

Coverage, for a pixel (x, y) inside the primitive's clipped rectangle:

- text: glyph k (k below the length, a length above 5 counts as 5) covers
  x0+8k to x0+8k+7 and y0 to y0+7. The pixel is covered when bit
  7-(x-x0-8k) of glyph-store byte 8*gk+(y-y0) is 1.
- level meter: the pixel is covered when y > y1-level, so the bottom
  ``level`` lines of the rectangle are drawn.
- border: the pixel is covered when it lies within ``width`` pixels of any
  edge of the rectangle.

Window pixels come only from the DMA and are never drawn from a descriptor.

The list builder lists, for each tile, the primitives whose tile box in word 0
holds the tile, in ascending descriptor order. A tile keeps at most 16
entries, the first 16 in that order, and ``TILE_OVERFLOW`` is set when more
than 16 primitives touch it. A tile row keeps at most 512 entries, counted
over the kept entries of its tiles in column order, and ``ROW_OVERFLOW`` is set
when one more would be needed. Entries past the limit are dropped, so the
tiles at the end of such a row lose primitives.

Blend
-----

An overlay pixel replaces each channel d of the destination with the
result below, where s is the primitive's colour channel and a its alpha.

=========  ===================================================================
Build      Result
=========  ===================================================================
frozen     ``(a*s + (255-a)*d + d) >> 8``
ECO        ``round((a*s + (255-a)*d) / 255)``, which is ``(n + 127) div 255``
           for ``n = a*s + (255-a)*d``
=========  ===================================================================

The destination of a pixel whose written bit is clear is the frame's
background colour, and the blend's write sets the written bit. Overlays are
drawn in descriptor order, each over the result of the ones
before it, after all window pixels of the tile have been written.

Window pixels and the layer test
--------------------------------

A valid window pixel is written when its tile position is still empty
(written bit clear) or its layer is greater than the stored layer. On an equal
layer the pixel already stored is kept. The stored word is the pixel in bits
23:0, its layer in bits 27:24 and zero in bits 31:28.

A window that a window of higher layer covers wholly within a tile is not
fetched for that tile. A window that is only partly covered is fetched in
full and loses the hidden pixels in the layer test.

Two windows of equal layer that share a pixel make that pixel's value depend
on arrival order. Either window's pixel may appear, and ``LAYER_CONFLICT`` is
set during the frame. Only windows kept in the tile's list are compared, so a
window dropped by an overflow raises no conflict.

Fetch requests
--------------

The tile issuer sends one request for each band of two rows (rows 2b and
2b+1 of the tile) in which a fetched window has a visible row. A band holds
at most 32 pixels, so one response fills an engine's router FIFO by at most
half while the engine drains it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - descriptor index of the window
   * - 13:7
     - tile column
   * - 20:14
     - tile row
   * - 23:21
     - band b
   * - 24
     - tile-buffer half, chosen by the issuer, to be echoed
   * - 28:25
     - window layer, to be echoed
   * - 31:29
     - zero

The DMA answers each request with one response: every pixel of the window
that lies in the band, the tile and the raster, in pixel beats whose engine
field is the tile column modulo 4 and whose half and layer are the request's.
A pair that the window covers only in part has the other pixel masked off.
Every response holds at least one beat and ends with ``src_tlast``.

The sustained rate needs the DMA to answer with no gaps. We plan with a DMA
that starts each response within 64 cycles of its request and then delivers
one beat per cycle while ``src_tready`` is high.

Tile stream
-----------

Tiles leave in raster order, tile 0 at the top left to tile 8159 at the
bottom right, each as 128 beats. Beat k of a tile holds pixels 2k and 2k+1 of
the tile in row-major order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - pixel at the even column
   * - 47:24
     - pixel at the odd column
   * - 63:48
     - zero, except on the last beat of a frame: status flags in 55:48
       (``FRAME_DONE`` set) and, in 63:56, the number of frames finished
       since reset, this one included, modulo 256

``tile_tuser`` is high on the first beat of a frame and ``tile_tlast`` on the
last beat of each tile. Lines 1080 to 1087 of tile row 67 carry the
background colour alone, and every other pixel that no window wrote carries
it blended with any overlay that covers it.

Pass-through bus
----------------

``bus_out_data`` and ``bus_out_side`` equal ``bus_in_data`` and
``bus_in_side`` exactly four rising edges earlier, in every cycle. The bus has
no reset, no enable and no stall, and neither reset nor any other input
affects it.

Reset
-----

``rst_n`` passes a two-stage synchroniser, so the internal reset asserts on
the second rising edge after ``rst_n`` falls and releases on the third rising
edge after it rises. The top's logic and the engines enter reset one edge
after the ports close and leave it together at that third edge, so ``rst_n``
may be low at a single rising edge. The clock runs during reset. ``src_tready``,
``fetch_valid``, ``tile_tvalid`` and ``irq`` are registers gated with the
internal reset, so they are low from the first edge at which the internal
reset is asserted to the first edge after it releases, and no transfer takes
place in that time. The first transfer after a reset can complete on the
second edge after the internal reset releases. Reset aborts a frame: the binning unit, the engines and
the write-out arbiter return to idle and the status flags and registers take
their reset values. A configuration write whose beat transfers before the
ports close takes effect. The memories keep their contents, and the written
maps make their old pixels invisible. The DMA is reset with this block, so
responses in flight at reset are not resumed. The pass-through bus runs
through a reset unchanged. The block has one clock domain, so this is the
only reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - tile-buffer port 0
     - compose write and output read
     - never meet: the engine stops issuing compose reads W+1 cycles before
       its first output read, so the last compose write precedes it
   * - tile-buffer ports 0 and 1
     - write and read of one address in one cycle
     - never issued: the read is suppressed and takes the write's data
   * - one tile pixel
     - two operations in flight
     - the result equals doing them one at a time in issue order
   * - glyph store
     - four engines on two read ports, and configuration writes on port 0
     - a configuration write takes port 0 in its cycle. Engine reads are
       granted round-robin, and an engine's reads return in request order.
       A read of the byte that a write changes in the same cycle returns
       the new value
   * - primitive store port 0
     - configuration write and issuer read
     - the configuration write goes first, and the issuer read waits one
       cycle
   * - bin-list halves
     - list builder (row r+1) and issuer (row r)
     - a half is rebuilt only after the overlay lists of every tile of the
       row in it have been read out to the engines
   * - window pixels of equal layer
     - two windows on one pixel
     - either pixel, with ``LAYER_CONFLICT``
   * - configuration during a frame
     - any write
     - takes effect as it lands (see the source stream)
   * - start during a frame
     - ``CONTROL`` write
     - ignored, with ``START_IGNORED``
   * - reset in mid-transfer
     - any port
     - no transfer completes while the internal reset is asserted

Partition ports
---------------

``mvc_engine`` has the ports below. ``tb_`` pins face south, ``bus_in_`` and
``scan_in`` face west, ``bus_out_`` and ``scan_out`` face east, and the rest,
``scan_en`` among them, face north.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_n``
     - in
     - 1, 1
     - clock; synchronous reset from the top, active low. After each edge
       with ``rst_n`` low, ``pix_ready``, ``job_ready``, ``job_ask``,
       ``gs_valid``, ``tb_p0_en``, ``tb_p0_we``, ``tb_p1_en``,
       ``out_avail``, ``out_valid``, ``stat_done`` and ``stat_drop`` are
       low. ``job_ready`` and ``pix_ready`` rise on the first edge with
       ``rst_n`` high
   * - ``pix_valid``, ``pix_ready``
     - in, out
     - 1, 1
     - pixel beat handshake from the router
   * - ``pix_data``
     - in
     - 48
     - two pixels, even column in 23:0
   * - ``pix_mask``
     - in
     - 2
     - valid pixels
   * - ``pix_pos``
     - in
     - 7
     - pair index
   * - ``pix_half``, ``pix_layer``, ``pix_last``
     - in
     - 1, 4, 1
     - half, window layer, last beat of a response
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1, 1
     - job handshake from the tile issuer
   * - ``job_data``, ``job_kind``
     - in
     - 32, 2
     - job word and its kind
   * - ``job_ask``
     - out
     - 1
     - one-cycle request for the overlays of the oldest open tile
   * - ``gs_valid``, ``gs_ready``, ``gs_addr``
     - out, in, out
     - 1, 1, 10
     - glyph read request
   * - ``gs_rvalid``, ``gs_rdata``
     - in
     - 1, 8
     - glyph read data, in request order. The top raises ``gs_rvalid`` on
       the fourth edge after the request transfers at the earliest, and the
       engine takes any longer delay
   * - ``tb_p0_en``, ``tb_p0_we``, ``tb_p0_addr``, ``tb_p0_wdata``
     - out
     - 1, 1, 9, 28
     - tile-buffer port 0 request register; the word's bits 27:0
   * - ``tb_p0_rdata``
     - in
     - 24
     - port 0 read data (pixel bits 23:0) from the register beside the macro
   * - ``tb_p1_en``, ``tb_p1_addr``
     - out
     - 1, 9
     - tile-buffer port 1 request register
   * - ``tb_p1_rdata``
     - in
     - 28
     - port 1 read data (bits 27:0) from the register beside the macro
   * - ``out_avail``
     - out
     - 1
     - the oldest finished tile is ready to stream
   * - ``out_start``
     - in
     - 1
     - one-cycle slot announcement, from a register beside the engine
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - tile beat handshake
   * - ``out_data``, ``out_last``
     - out
     - 48, 1
     - two pixels, last beat of the tile
   * - ``stat_done``, ``stat_done_half``
     - out
     - 1, 1
     - one-cycle pulse: the tile in this half has left, the half is free
   * - ``stat_drop``
     - out
     - 1
     - high for one cycle per dropped pixel beat, on the edge after the
       beat reaches the head of the engine's two-beat buffer (the edge after
       its transfer when the buffer is empty). The delay has no fixed bound.
       The beat ahead of it leaves only once its pixels enter the two-entry
       pixel queue, which drains only while the engine composes, so a drop
       can wait until the last output read of a slot that ``out_ready``
       holds up
   * - ``bus_in_data``, ``bus_in_side``
     - in
     - 128, 16
     - pass-through bus from the west
   * - ``bus_out_data``, ``bus_out_side``
     - out
     - 128, 16
     - pass-through bus to the east, one cycle later
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan; ``scan_out`` is driven low in the RTL and stitched later

Job words
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``job_kind``
     - Word
     - Fields
   * - 0
     - tile header
     - tile column [6:0], tile row [13:7], half [14], responses to expect
       [22:15] (0 to 128)
   * - 1
     - background
     - colour [23:0]; always the word after a tile header
   * - 2
     - descriptor word
     - words 0 to 3 of one overlay primitive, in order
   * - 3
     - end of list
     - no fields; closes the overlay list of one tile

A tile header opens the named half and clears its written map. The engine
writes the tile's window pixels as they come. When it has counted the
expected number of ``pix_last`` beats for its oldest open tile, it pulses
``job_ask``, and the issuer answers with that tile's overlay descriptors, in
descriptor order, and an end-of-list word. A tile header, with its background
word right after it, may come between two descriptors of an older tile's
list, never inside one descriptor. The background word applies to the half of
the latest header. Each engine draws its tiles' overlays in raster order, so
a later tile whose pixels are complete waits for the earlier one. The engine
asks for a tile's overlays only when no other tile is drawing, that is after
the previous tile's end-of-list word and last blend write, at the earliest on
the third edge after that write is loaded into ``tb_p0_*``. After the
end-of-list word and the last blend write, the tile is finished and
``out_avail`` rises when it is the oldest finished tile. The issuer never sends a header for a half that has not been freed by
``stat_done``.

The top judges no pixel beat at the source port. The engine applies the
rules of the pixel beat to each beat on ``pix_*`` and drops a beat when a
tile header opens its half after the beat has transferred into the engine,
or when its half holds no tile awaiting pixels as the beat reaches the head
of the engine's two-beat buffer. A beat that transfers on the header's own
edge belongs to the new tile. The router queues up to 16 beats per engine,
so a beat for a free half that still waits there when the issuer sends that
half's header reaches the engine after the header and is taken by the new
tile. The issuer sends fetch requests for a tile only after its header.

Tile-buffer timing
~~~~~~~~~~~~~~~~~~

The engine's ``tb_`` outputs are its request registers (cycle 0). The macro
latches them at the next edge (cycle 1), its data appears after the falling
edge and is registered beside the macro in ``mvc_tbuf`` (cycle 2), and the
engine registers ``tb_p0_rdata`` or ``tb_p1_rdata`` at the edge that ends
cycle 2 (cycle 3). The other memories follow the same timing, with the
register beside the macro in ``mvc_top`` and the consumer's register in the
binning unit or the glyph arbiter. Port 0 carries compose writes and output reads of even
pixels, and port 1 compose reads and output reads of odd pixels. Address bit 8
is the half and bits 7:0 the pixel index. The reserved flag bits 31:28 of a
stored word are written as zero in ``mvc_tbuf`` and never cross the engine
edge. ``tb_p0_rdata`` and ``tb_p1_rdata`` may hold any value in cycles that
carry no read's data.

Output slot
~~~~~~~~~~~

The write-out arbiter serves engines in the order of tiles, engine n mod 4
for tile n. It gives the next engine its turn 16 beats before the current
tile ends, and the engine's ``out_start`` register in the top pulses on the
first edge at which the engine holds ``out_avail`` and has its turn. The
first tile of a frame is announced no earlier than 1,792 cycles after the
frame starts, so that every engine holds two tiles with their pixels in
before the stream begins. When the first tile is finished in time, as in an
empty frame, ``tile_tvalid`` first rises on the 1,810th edge after the edge on
which the ``CONTROL`` beat transfers (1,811 with two blend lanes, 1,812 with
one). ``out_avail`` falls on the edge after ``out_start``. An ``out_start``
while ``out_avail`` is low starts no slot and holds compose reads for that
cycle only. On an ``out_start`` that starts a slot, the engine stops
issuing compose reads at once and starts its output reads once its last
compose write has left, W+1 cycles later, where W is the write stage (7 with
three blend lanes, 8 with two, 9 with one). Its first ``out_valid`` comes
12, 13 or 14 cycles after ``out_start``, and it then offers the tile's 128
beats on ``out_`` in order. From its first ``out_valid`` to its last beat,
``out_valid`` stays high, so a beat is offered in every cycle after one in
which a beat left. The arbiter relies on this to hand ``out_ready`` to the
next engine in the cycle in which the last beat leaves, and an assertion in
the top checks it. The arbiter forwards the beats to the tile stream with
back-pressure. After the last beat the engine pulses ``stat_done``.

Every ``out_`` port ends at registers in the top beside its engine, in
``mvc_out_slice``. The engine's beats reach the arbiter one cycle after they
leave the engine. ``out_ready`` is a register in the arbiter, so up to two
beats arrive after it falls, and the arbiter's skid buffer holds two beats
besides its output register.
