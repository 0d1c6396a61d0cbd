Axim-MVC design review
======================

The plan was reviewed against the requirements before any design work. Each
finding was shown with a worked case, and the plan was fixed as its row
states. Rows 1 to 14 are the findings of that review. Rows 15 to 20 come
from a second review of the plan, done by reading only, and their rules are
now part of the specification.

A high finding breaks the output or the rate in ordinary operation, a medium
one in a particular case or configuration, and a low one costs margin or
clarity. A status of "not yet run" means that the covering run has not been
made.

The statuses come from these runs:

- The seven runs of the RTL bench (workload, spread, fetch, overflow,
  overlap, reset and bus) under Verilator with the RTL's assertions compiled
  in, by ``signoff run --only design,bench`` on the RTL and bench of
  ccea8a2. Every run passes its tile, status and port checks, and no
  assertion fires. The rates of the workload and spread runs are judged as
  two sign-off goals, and both are open (run 06).
- The mutants of the top's bench (run 10). The bench catches 29 of 30
  mutants over all modules and 17 of 20 in control logic. Survivors 25, 99,
  102 and 106 change nothing at the ports or need a cycle that no directed
  test reaches, and the rows they touch give the reason.
- The project's own checks on the placed netlists of run 07: the scan shift
  through every chain of both levels, the pin orders of both bus edges and
  the bus latency. The four-state check runs on the RTL top for 2,300
  cycles, past the first tile of a frame. All four pass.
- The floorplan check on the databases of run 07.
- The blend check of the reference model.

- The whole sign-off run of the routed engine (run 12): gate-level runs of
  every bench run from all ones and three random starts on the synthesized
  and routed engine netlists, coverage, and timing at both corners, all
  passing.

The top has not been routed, so its gate-level runs and sign-off timing have
not been run, and the ECO bench has not been run.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A one-bit tile generation in the pixel flags aliases every second tile
       of a half, so lines 1080 to 1087 of tile row 67, a background gutter
       and random power-up SRAM words show old video.
     - high
     - A written map of 256 bits per half in engine flip-flops, cleared when
       the half takes a tile. A pixel whose bit is clear is empty in the
       layer test and background at the output.
     - reset run (gutter case after the reset), gate-level runs from random starts
     - passed in the bench and in the engine's gate-level runs (run 12). Mutant 106 (no
       reset of engine 1's stage-0 valid bit) survives, because its one stale
       write after reset lands in a half whose written map the next header
       clears.
   * - 2
     - The compose budget was given as 768 port cycles per tile. An engine
       has 376 when sustained, so a label bar (256 window and 256 box pixels)
       misses its slot and the frame mean rises to about 130 cycles.
     - high
     - Budget of 376 cycles per tile with an overlay allowance of 120 pixels
       on average. Uncovered glyph pixels are skipped, and one tile may borrow
       up to 376 cycles.
     - workload run with a row of labels (``tile_cycles`` at most 128)
     - open, 128.69 cycles per tile (run 06)
   * - 3
     - A pixel beat names no half, so with both halves composing, tile n+4's
       beats land in tile n. The engine cannot tell when a tile's pixels are
       complete, nor mark a lone pixel at an odd window edge.
     - high
     - Each beat echoes the request's engine, half and layer. ``src_tlast``
       ends each response, the tile header gives the response count, and
       ``src_tuser`` marks the valid pixels.
     - fetch run (responses out of order across both halves, odd-edged
       windows)
     - passed
   * - 4
     - Strict rotation of bands over the engines fills the FIFO of the engine
       in its output slot, and ``src_tready`` then stalls all four, giving
       144 to 176 cycles per tile.
     - high
     - Bands of two rows, each sent only when the FIFO level it meets
       stays within the router's room rule (13 of 16 beats). A band is held
       back when it could land in its engine's output slot, and the band
       with the least slack goes first.
     - workload run on a fully covered frame (source stalls at most 1,000
       cycles, ``tile_cycles`` at most 128)
     - source stalls passed (34 cycles), rate open at 128.69 (run 06).
       Mutant 99 survives, because bit 1 of the slack's work count is
       always zero.
   * - 5
     - A blend result exists only at stage 7, so an overlay on the same pixel
       one or two cycles later (two borders meeting at a tile corner) blends
       over the old pixel. A read seven cycles after a write meets it on the
       other port in the same cycle.
     - high
     - Issue interlock on a matching blend and forwarding at the merge. The
       port 1 read that meets a same-address write is suppressed and takes
       the forwarded data. One lane passes a pixel's three channels inside
       one read-modify-write.
     - overlap run, assertion in the RTL (no cycle reads and writes one
       address on the two ports)
     - passed
   * - 6
     - Compose writes still in flight reach port 0 in the first seven cycles
       of an output slot, when port 0 reads even pixels, and seven pixels of
       every tile are lost.
     - medium
     - The write-out arbiter announces the slot 8 cycles ahead, and the
       engine stops issuing reads at once.
     - assertion in the RTL (no write and output read on port 0 in one
       cycle), whole-tile compare in every run
     - passed
   * - 7
     - Windows hidden by a higher window are fetched. A full-screen window
       with a 480x270 inset needs 1,101,600 beats, about 135 cycles per tile.
     - medium
     - A window covered wholly within the tile by a higher-layer window is
       not fetched. Partly hidden windows are fetched in full, which the
       specification states as a limit.
     - fetch run, fetched beats against the model
     - passed
   * - 8
     - The divide-by-255 change cannot live in the normalize stage alone. At
       a = 128 the frozen sum is the same for (s, d) = (1, 0) and (0, 1), but
       the new results differ, and rounding needs low sum bits that synthesis
       removes.
     - medium
     - The frozen lane computes ``(a*s + (255-a)*d + d) >> 8``. The ECO
       removes the ``+ d`` term and adds the low sum bits and two adders, so
       the engine keeps whitespace beside the lanes and 4 ns of slack in the
       normalize stage.
     - blend check of both formulas over every (a, s, d), ECO bench against
       the updated model, signoff timing
     - blend check passed, ECO bench and timing not yet run
   * - 9
     - With an asynchronously asserted reset, ``src_tready`` is still 1 at
       the first edge of reset, so the DMA counts a beat delivered that the
       parser drops.
     - medium
     - The internal reset asserts and releases on clock edges, and every
       valid and ready at a port is gated with it.
     - reset run (reset in mid-traffic, access in the first cycle after
       it), four-state check
     - passed
   * - 10
     - The engine cannot hold a job of up to 65 words while its window
       pixels arrive. It would need two 2,080-bit buffers, or a raster-order
       issuer stalled for up to 384 cycles.
     - medium
     - The issuer keeps a list pointer per engine and streams descriptors
       when the engine asks. A bin-list half is reused only after every tile
       of its row has drawn its overlays.
     - workload run (16 primitives in some tiles), overflow run
     - passed. Mutant 25 needs three engines to close lists of one half in
       the same cycle, which no run reaches. Mutant 102 loads the staged
       type from an end-of-list word, which the next descriptor overwrites
       before use.
   * - 11
     - Overlapping windows of equal layer give a result that depends on
       arrival order.
     - low
     - Flagged as ``LAYER_CONFLICT``. Either window's pixel may appear.
     - overlap run
     - passed
   * - 12
     - With ``src_tready`` taken from the current beat's target FIFO, the
       path from ``src_tvalid`` to ``src_tready`` has 2.1 ns at the slow
       corner.
     - low
     - Every port output comes from a register, and ``src_tready`` from
       registered FIFO levels.
     - sign-off timing
     - not yet run. Placement timing of run 07 met (+0.144 ns, an
       estimate).
   * - 13
     - The SRAM views are typical only (TT, 1.8 V, 25 C), so every slow- and
       fast-corner figure of an SRAM path rests on them.
     - low
     - None possible with the kit's views. Such figures are marked as
       estimates in the documents and run records.
     - integration notes, run records
     - done
   * - 14
     - The stacked heights leave about 87 um of a 1.52 mm die for margins,
       halos and the band that carries the ``out_`` buses.
     - low
     - The band is sized from the 159 ``out_`` wires over engine 3
       (108.8 um), and the engine's aspect follows from the stack. Every
       synthesis sets both again.
     - floorplan check in CI
     - passed at the top on run 07 (band 156.36 um against 108.8 um). The
       engine's placement was not judged, because its database is older
       than its rebuilt floorplan.
   * - 15
     - Repeated blends of one pixel at spacings 1, 2 and 6 use the old
       pixel, because reads are held only behind blends in stages 4 and 5 and
       forwarded only from writes still in the pipeline.
     - high
     - Only the newest older operation on the pixel counts. The new one is
       held at issue one cycle behind any operation and up to three cycles
       behind a blend. Up to seven cycles behind, it skips the macro read and
       takes the result at the merge, from stages 5 to 7 or from the last
       three words written, which the engine keeps.
     - overlap run (repeated blends at distances 1, 2, 3 and 7), assertion in the RTL
     - passed at distances 1, 2, 3 and 7
   * - 16
     - A DMA whose response times spread without bound lands a late band in
       its engine's output slot. That engine's FIFO fills and stalls the
       whole source, which has no spare rate over tile rows 0 to 66.
     - high
     - Each response starts within 64 cycles of its request and then
       delivers a beat per cycle while ``src_tready`` is high. The issuer
       predicts the FIFO level each band meets and keeps bands out of their
       engine's output slot.
     - spread run (response starts from 0 to 64 cycles, rate at most 128
       cycles per tile over the first 2,040 tiles)
     - open, 129.14 cycles per tile (128.84 over seeds 1 to 8, run 06)
   * - 17
     - The host cannot read the status, because no port reads a register and
       ``irq`` rises only at the end of a frame.
     - medium
     - The status flags and the frame count leave on the last tile beat of
       every frame (``tile_tdata[63:48]``).
     - overflow run, last-beat compare in every run
     - passed
   * - 18
     - An overlay over pixels that no window wrote has no defined
       destination and blends with whatever the tile-buffer word holds.
     - medium
     - Where the written bit is clear, the destination is the background
       colour.
     - reset run (gutter case after the reset)
     - passed
   * - 19
     - When tile n+4's window pixels complete before tile n's on one engine,
       the engine asks for n+4's overlays while the issuer's list pointer
       stands at tile n.
     - medium
     - Each engine draws its tiles' overlays in raster order, and a later
       tile whose pixels are complete waits.
     - fetch run (a response completes before an older one of the other
       half)
     - passed
   * - 20
     - Two windows of equal layer side by side in one tile column, sharing
       no pixel, are flagged because the list builder compares tile boxes.
     - low
     - The tile issuer compares pixel rectangles clipped to the tile.
     - reset run (gutter case, side-by-side windows), overlap run
     - passed
