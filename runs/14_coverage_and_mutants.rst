14 Coverage and mutant survivors
================================

Coverage and mutants of both levels on the RTL to be frozen (e97f780), with
the top's bench, which also tests the engine where it stands.

Coverage
--------

Both levels already passed the bars of 90% of lines and of branches. All
lines were reached. Six branch points of the top were not, and the first two
of them are the engine's:

::

    rtl/engine/eng_overlay.sv:106   cond_then  text length field above 5
    rtl/engine/eng_overlay.sv:338   else       glyph request held by gs_ready
    rtl/top/mvc_glyph_arb.sv:81      else       request queued and not granted
    rtl/top/mvc_glyph_arb.sv:82      cond_then  grant with two requests queued
    rtl/top/mvc_glyph_arb.sv:117     else       a third engine requesting
    rtl/top/mvc_regs.sv:88           cond_then  PRIM_COUNT written above 127

All are reachable. The glyph store serves four engines on two ports, but in
the existing runs no more than two engines asked in one cycle, because the
engines draw their overlays at different points of the output schedule. No
case wrote a text length of 6 or 7, or a ``PRIM_COUNT`` of 128 or more.

We added the ``glyphs`` run (d0595a1). Its case places 128 labels on four
lines in tile rows 0 to 2, two of the lines crossing a tile row, with length
fields from 0 to 7. No window touches these rows, so every tile needs no
fetch and all four engines draw text from the first cycles of the frame. The
first line uses the glyphs of descriptor 0 throughout, and the bench writes
those 40 bytes again, unchanged, 40 times while the first tiles draw, so the
writes take port 0 and meet reads of the same byte. ``PRIM_COUNT`` is
written as 197, which counts as 128. The tiles are checked against the model
as in every run, and the run takes under a second. The run was seen to fail
with each of four one-line changes to a local copy of the RTL: without the
``PRIM_COUNT`` limit (65 tiles wrong), without the text length limit (32),
with a configuration write no longer holding port 0 (7), and without the
hold of a read of the byte being written (the glyph arbiter's port
assertion).

Both levels now reach every line and branch, so no exclusion was needed.

==========================  ==============  ==============  ==============  ==============
Figure                      top before      top after       engine before   engine after
==========================  ==============  ==============  ==============  ==============
lines                       100% (1,726)    100% (1,726)    100% (521)      100% (521)
branches                    99.25%          100%            99.30%          100%
branches reached            792 of 798      798 of 798      283 of 285      285 of 285
mutants, all modules        29 of 30        29 of 30        28 of 30        28 of 30
mutants, control logic      17 of 20        17 of 20        18 of 20        18 of 20
bench runs                  7               8               7               8
==========================  ==============  ==============  ==============  ==============

The engine's control draw had two more mutants proved equivalent, which the
figure leaves out. All bench runs together took 52 s before and 56 s after,
on a loaded machine. The new run alone takes 0.7 to 0.8 s.

Mutant survivors
----------------

The draw did not move, and the new run left the survivors as they were.
Each was read at the RTL:

=======  ======  ==================================================  ==========================================
Level    Number  Mutation                                            Outcome
=======  ======  ==================================================  ==========================================
top      25      closed-list tally, bit 1 of the running sum held    stands: needs three lists of one bin-list
                 at 0 (``mvc_binner_jobs.sv:412``)                   half closed in one cycle, never reached
top      99      ``tile_work`` minus 32, bit 1 held at 0             equivalent: loaded with multiples of 32
                 (``mvc_binner_fetch.sv:434``)                       and lowered by 32, so bit 1 is always 0
top      102     end-of-list word loads ``staged_type``              equivalent: the next word 0 overwrites
                 (``eng_overlay.sv:76``)                             it before any read
top      106     engine 1 stage-0 valid not reset                    unobservable: one stale write after reset,
                 (``eng_rmw.sv:140``)                                into a half that the next header clears
engine   0       ``busy`` in ``eng_tile_out`` always 0               equivalent: the streaming half is in the
                 (``eng_tile_out.sv:59``)                            ``STREAM`` state, so ``out_avail`` stays low
engine   8       stage 6 valid set during reset                      unobservable: as 106
                 (``eng_rmw.sv:173``)
engine   96      ``glyph_offset`` loaded in every state              equivalent: ``left`` changes only in
                 (``eng_overlay.sv:185``)                            ``IDLE`` and the offset is read in ``MASKS``
engine   99      glyph request loaded only on ``gs_ready``           timing only: a request waits one more cycle
                 (``eng_overlay.sv:311``)                            while the engine's arbiter queue is full
=======  ======  ==================================================  ==========================================

Notes on the survivors:

- 25: a local build that counted the tally over the eight runs found two
  lists of one half closed in one cycle 23 times (fetch 16, reset 5,
  overlap 2) and three never. Random scenes of windows and dots in tile
  row 0, 400 at a fixed DMA latency, and in tile rows 0 to 3, 120 with
  shuffled responses at a random latency, gave pairs in 29 scenes and three
  at once in none. Tiles are opened one at a time and each engine asks only
  for its oldest tile, so the closings stay staggered. With three at once
  the row would never be released and the watchdog would fire, but no
  directed case steers there.
- 106 and 8: a stale operation leaves the pipeline within seven cycles of
  the reset's end. The first header of a new frame comes later, after a
  start command and the list build of tile row 0, and it clears the half's
  written map, so the stale word is never output.
- 0: ``eng_control`` already holds ``tile_finished`` low while the oldest
  half streams, so the ``busy`` register of ``eng_tile_out`` changes no
  output and is redundant logic.
- 99 (engine): the mutant only delays a glyph request when the arbiter has
  two of the engine's reads queued and the engine has none to offer. The
  ``glyphs`` run reaches a full queue, and every tile still matches. No port
  figure of the bench measures that delay.

Commands
--------

From the project's root, the before runs at e97f780 (the mutant runs on an
export of it) and the after runs at d0595a1:

::

    signoff run signoff/mvc_top.toml --only lock,design,bench --out build/tb/bench_before
    signoff run signoff/mvc_top.toml --only coverage -j 4 --out build/tb/cov_top_before
    signoff run signoff/mvc_engine.toml --only coverage -j 4 --out build/tb/cov_engine_before
    signoff run signoff/mvc_engine.toml --only mutants -j 4 --out build/tb/mut_engine_before
    signoff run signoff/mvc_top.toml --only mutants -j 4 --out build/tb/mut_top_before
    signoff run signoff/mvc_top.toml --only lock,design,bench -j 4 --out build/tb/bench_top
    signoff run signoff/mvc_engine.toml --only lock,design,bench -j 4 --out build/tb/bench_engine
    signoff run signoff/mvc_top.toml --only coverage -j 4 --out build/tb/cov_top
    signoff run signoff/mvc_engine.toml --only coverage -j 4 --out build/tb/cov_engine
    signoff run signoff/mvc_top.toml --only mutants -j 4 --out build/tb/mut_top
    signoff run signoff/mvc_engine.toml --only mutants -j 4 --out build/tb/mut_engine

Coverage took 37 s for the top and 38 s for the engine, and the mutants
584 s and 522 s. CI now runs coverage of both levels after the function
steps (41a3f37), which adds about 75 s to its 10 minutes.

Not run
-------

- Gate-level runs of the new run, and the whole sign-off of either level.
- The whole CI script. Only its coverage commands were timed, on 4 jobs
  where CI uses 8.
- Survivor 25 stays open. No mutant was removed from the draw and no RTL
  changed.
