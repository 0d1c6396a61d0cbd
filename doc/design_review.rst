Axim-MVC design review
======================

The plan was reviewed against the requirements before any design work. Each
finding was shown with a worked case, and the plan was fixed as its row
states. Rows 1 to 14 are the findings of that review. Rows 15 to 20 come
from a second review of the plan, done by reading only, and their rules are
now part of the specification.

Rows 21 to 26 come from the second review of the floorplan, which covered the
revision of run 15 (the widest engine row, the 279 um band and the tile-buffer
fences). Its cases were worked on the floorplan scripts, the power grid of the
top and the top placed at f2a9f0d against the routed engine's views, timed at
ss_100C_1v60 with placement parasitics and ideal clocks. The outline
(3,787.64 x 1,515.00 um, 2.500:1), the 40.00 um channels between engines, the
148 pins on each side edge of the engine (at least 1.36 um apart on met3), the
register channels (at most 47% filled, in the row margin west of engine 0),
the tile-buffer read path (4 ns or more to spare in every cycle, an estimate
on the typical SRAM view) and the utilization of both levels (51.6% and 45.8%
at the floorplan) held.

Row 27 comes from the timing of run 19's global route, read at
ss_100C_1v60 on the global route's parasitics with the tree built. Row 28
comes from the detailed routes of run 21.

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
- The placement timing of the top at f2a9f0d (WNS -0.333 ns, TNS -3.86 ns,
  estimates) for rows 21 to 23 and 25, and a hand calculation on its met5
  straps for row 24.

- The whole sign-off run of the top on the capped route of run 21
  (SIGNOFF FAIL): its gate-level runs, bench, coverage, mutants, IR and
  power pass; routing, DRC, LVS, antenna, slack, clocks, electrical,
  structure, equiv and rtl fail, each listed in signoff/pending.
- ``make eco-bench`` on the ECO patches: the blend check with its sweep of
  the patched lane over every (a, s, d), and the eight bench runs against
  cases written from the patched model, all passing.
- For row 22, the eight runs of the RTL bench, coverage and mutants of the
  top and the four-state check on the RTL of a9f1431, all passing.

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
     - workload run (``tile_cycles`` at most 128)
     - open, 129.36 cycles per tile with every response starting 64 cycles
       after its request (run 37)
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
     - source stalls passed (40 cycles with every response starting 64
       cycles after its request), rate open at 129.36 (run 37).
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
     - blend check, lane sweep and ECO bench passed; the ECO engine signs
       off (SIGNOFF PASS, runs 32 and 35)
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
     - passed. Mutant 27 (25 in run 14's draw) needs three engines to close
       lists of one half in the same cycle, which no top-level run reaches.
       The unit bench of the row release closes three and four in one cycle
       and kills it (run 36). Mutant 102 loads the staged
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
     - passed. Every setup path of the routed top is met at sign-off
       (runs 30 and 35, estimates).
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
     - spread run (response starts from 0 to 64 cycles over the whole
       frame, source stalls at most 1,000 cycles, rate at most 128 cycles
       per tile)
     - source stalls passed (10 cycles), rate open at 128.80 cycles per
       tile (run 37)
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
   * - 21
     - The reset of engine 0 misses its budget and fails flat. The second
       stage of the reset synchronizer stands in the band above engine 3,
       2.85 mm from engine 0's ``rst_n`` pin, and its net also feeds the
       top's own registers, so the reset reaches engine 0 at 7.3 ns against a
       budget of 4.0 ns. The engine's own reset path takes 5.1 ns.
     - high
     - A reset register in the top beside each engine's ``rst_n`` pin and
       one more after the second synchronizer stage for the top's own logic,
       so that both levels enter and leave reset at the same edges and a
       one-cycle ``rst_n`` pulse stays a complete reset. The port handshakes
       are also gated with the second stage and close at its edge as before.
       No budget can close the row, because the engine keeps at most 7.0 ns.
       The bench at both levels, coverage (100% of lines and branches) and
       mutants (29 of 30, 17 of 20) pass with it. The reset run with its
       pulse cut to one cycle passes 39 of 40 seeds, and the one miss found
       no cycle to reset into. The four-state check now starts at cycle 5,
       one edge after the top's later reset, and passes. The placer is not
       told where the engines' reset registers go; they are judged on the
       top's placement timing.
     - the top's placement timing, flat timing, reset run
     - made (4b46543); the routed top meets setup and hold at sign-off
       and in flat timing (run 39, estimates)
   * - 22
     - Engine 0's announce path runs from ``out_avail`` 1.9 mm east to the
       write-out arbiter's decision logic and back to its ``out_start``
       register beside engine 0. It takes 10.9 ns at the top against the
       9.0 ns budget of the ``out_`` outputs. Engine 0's ``out_valid`` and
       ``out_last`` reach the arbiter's skid buffer, 3.1 mm away, at 10.1
       and 9.6 ns with the skew.
     - high
     - Each engine's ``out_`` port ends in a slice of registers beside it
       (``mvc_out_slice``, a9f1431). The slice registers the beats and pulses
       ``out_start`` on the edge after ``out_avail``, once the arbiter's
       registered turn has come. Turns go out at beat 110 instead of 112, so
       the announce still leads by 16 beats, and the skid holds two beats.
       ``out_ready`` stays a register in the arbiter and passes to the next
       engine in the cycle in which the last beat is granted, which relies
       on the engine keeping ``out_valid`` high through a tile.
     - the top's placement timing, flat timing, workload run, assertions in
       the RTL (``out_valid`` held through a tile, one slice beat per cycle,
       no skid overflow)
     - made; the bench passes with ``tile_cycles`` at 128.64 before and
       after (workload then at a fixed 32-cycle DMA start; spread run over
       the first 2,040 tiles 128.80 before, 128.62 after). Coverage is 100% of
       lines and branches, mutants 29 of 30 and 17 of 20 with the same
       survivors, and the four-state check passes. Each slice and its
       engine's reset register are held in the rows over the engine's pins
       while the placer runs (cc0e350). On the routed top of run 24 every
       ``out_`` budget holds in flat timing
   * - 23
     - The engine port budgets assumed 1.0 ns per mm of buffered route and
       433 um from the end engines to the die edges. The flow puts a buffer
       every 150 um, which costs 1.4 to 2.3 ns per mm, and run 15 moved the
       end engines 1.6 to 3.2 mm from the units that serve them. The top's
       part then exceeds the budget on ``pix_ready`` (7.9 against 7.0 ns),
       the ``job_`` inputs (4.9 against 4.0), the ``gs_`` inputs (5.6
       against 4.0), the ``tb_`` read data (3.2 against 3.0), ``stat_drop``
       (7.2 against 7.0) and ``scan_en`` in shift mode (22.2 against 20.0).
       Flat timing holds only because the routed engine uses less than its
       share.
     - medium
     - Budgets derived again from the run 15 floorplan at 2.0 ns per mm.
       Eight figures change, and the routed engine's timing views fit each
       of them. The bus budgets of 7.5 ns still hold (7.44 and 7.40 ns at
       the top).
     - engine sign-off on the new figures, flat timing
     - made (9b8a487); the engine rebuilt with them signs off (run 22,
       setup +0.179 ns). The flow's 12.5 ns mode keeps the earlier 50% for
       ``scan_en``, which the engine's own tree cannot meet at 60%. Flat
       timing of run 22 still puts 3 ``out_`` pins over their 9.0 ns
       (row 22) and engine 0's ``scan_in`` over its share
   * - 24
     - The top's 2.0% of IR drop fails with the feeds that the plan states.
       The engines' 20.6 mW each (run 12) hang on the 10 VPWR and 9 VGND met5
       straps over the engine row, 4.6 and 5.1 mA per strap. A 1.6 um strap
       across the die is 67.5 ohm, and fed only at its west and east ends it
       drops 38.7 mV (2.15%) on VPWR and 43.0 mV (2.39%) on VGND near the
       middle, before vias and the top's own cells. The top's sign-off check
       cannot show it, because the met5 straps are the top's supply pins and
       sign-off feeds a net over the whole of its pins.
     - medium
     - Met5 straps of 3.2 um in the top's grid, which halves the drop to
       about 1.1% and 1.2%, and the strap ends on the west and east edges
       named as the supply sources of the top's sign-off run (3b312ba,
       ``make power-sources``).
     - the top's sign-off IR check with those sources
     - made; the top's IR check passes (run 21, 2 of 2 items, an estimate
       on the SRAMs' typical-only views)
   * - 25
     - The top's four lockup latches stand 2.6 to 4.0 mm from engine 0's
       ``scan_in`` pins, near the north edge, instead of beside them. The
       stitching places each latch at the first load of the ``scan_in`` net,
       which is now a repeater that global placement left on the way. The
       latch's half cycle then carries the whole wire, so engine 0's
       ``scan_in`` is reached at 24.5 ns in shift mode against 26.0 ns, and
       three chains miss by up to 0.268 ns at the flow's 12.5 ns, which
       repair then chases.
     - low
     - The stitching follows the ``scan_in`` net through its repeaters to
       engine 0's pin and places the latch there (3b312ba). The hop from the
       top's last flop to the latch then carries the wire, so the flow's
       constraints time scan data at three cycles, as shift mode does at
       40 ns.
     - the top's placement timing, shift-mode timing at sign-off, scan shift
       simulation
     - made; the latches' enables now hang on the register tree
       (7110869) and sign-off's clocks check passes (run 22). The engines'
       timing views time ``scan_in`` in func mode as well, where nothing is
       sampled, so the top's func mode gives those pins three cycles, as
       the flow does, with the engine's rtl check as the proof. The fix was
       only half made: the latch stood beside engine 0 but still drove the
       route's first repeater beside the north pins, and the data came back
       along the route (26 buffers, flat ``scan_in`` budget missed, run 33).
       The top's ECO stage now connects each latch to engine 0's pin and
       removes the route (run 34). In run 39 engine 0's ``scan_in[3]``
       misses the flat budget again in func mode (8.644 ns against 8.125),
       which was not traced
   * - 26
     - The plan places the binner east of the glyph store, the write-out
       arbiter at the east end and each router FIFO above its engine, but only
       the tile buffers' registers are fenced. In the placed top the list
       builder, walk and job units lie at x = 736 to 1,948 um (the glyph
       store spans 1,666 to 2,121 um), the write-out arbiter is strung along
       the band from 937 to 3,506 um, and FIFO 2 stands above engine 1,
       1.25 mm from engine 2's ``pix_`` pins. Budgets derived from the stated
       positions do not hold.
     - low
     - The engine port budgets now take their routes from the placed top.
       The plan's floorplan section is to state what the placer keeps, or the
       units that the budgets rely on get fences. Run 19 tried a fence for
       the binner, the source parser and the register file east of the glyph
       store: as an L around the SRAMs it could not be legalised, and as a
       rectangle under them it made the band east of the glyph store
       overflow.
     - floorplan check, flat timing
     - open; the ``out_`` slices and the engines' reset registers are held
       over their engines' pins in placement (run 24), the other units are
       not
   * - 27
     - The source parser's beat registers stand at the north-east pins and
       drive router FIFO 0, 3 mm west, and the register file, through about
       25 buffers each, with no register on the way. After the clock tree
       the worst such path (``beat_data[56]`` to a clock-gate enable of FIFO
       0) misses by 0.392 ns in the flow's mode, and on the global route's
       parasitics 285 endpoints miss by up to 1.891 ns before repair. Repair
       closes them only with many resized cells and buffers on these paths,
       and the route round the crowded column under the glyph store then
       undoes it (run 19).
     - high
     - The FIFO clock gates' enables no longer wait for the push decode
       (8c349d2). The entry at the write pointer loads the push word in
       every cycle unless the store is full, and the head in every cycle
       that it is free. The beat wires then end only at data pins of gated
       registers and at the level counters. A register stage on the beat
       bus (84eedc3) was tried first and dropped: it moved the top's
       placement, and global routing overflowed (3,053 edges, and 812 with
       the stage held under the SRAM channel).
     - the top's global-route timing, workload run
     - made; bench 11 of 11 items, coverage 100%, ``tile_cycles`` 128.64
       and 128.62 unchanged (the workload and spread runs of that time, at a
       fixed 32-cycle DMA start and over the first 2,040 tiles). In run 24 the path ``beat_data[56]`` to a
       clock-gate enable of FIFO 1 missed setup by 0.119 ns at sign-off;
       the routed top of run 26, the first with the change, meets setup at
       sign-off
   * - 28
     - The job queues' parked and skid words and the router FIFOs sit
       packed west of the bin lists (x = 1,800 to 2,100 um, y = 780 to
       900 um), above engines 1 and 2. Padded by one site (run 21), the
       densest 50 um square still holds 0.68 of the rows; an unlimited
       detailed route came down to 489 violations in 17 iterations and
       then stalled there, and the capped route leaves 6,489.
     - high
     - The crowding came mostly from repeaters. The placement stage held
       every top wire to 150 um, as the engine needs for its pass-through
       bits, and so put 13,655 buffers on the long nets, 8,501 of them in
       the band and about 150 in each 100 x 80 um window of the stall. The
       top's wires are now held to 300 um, which leaves about 6,000, and a
       partial blockage holds the band over the inner halves of engines 1
       and 2 to 70% while the global placer runs (560a7a3). The FIFOs are
       still not fenced (row 26).
     - the top's detailed route, sign-off routing, DRC and LVS
     - made; the top's first route was clean after 23 iterations (run 22)

