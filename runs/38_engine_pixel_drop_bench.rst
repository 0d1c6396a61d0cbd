38 Stray pixel beats and the engine's beat buffer
=================================================

A stray pixel beat (one for a half that holds no tile awaiting pixels) that
transferred into the engine while its beat buffer held a beat of the other
half was judged only when it reached the buffer's head. If a tile header
for its half transferred meanwhile, the stray was taken into the new tile:
its pixel replaced a window pixel, its ``pix_last`` counted as one of the
tile's responses, so ``job_ask`` came one response early, and no
``stat_drop`` pulsed. The top's bench never sends a stray beat, so it could
not see this.

069dc6a gives each of the two buffer entries a stale flag, set when a
header opens the entry's half while the beat waits there; a stale beat is
dropped with ``stat_drop`` at the head. A beat that transfers on the
header's own edge belongs to the new tile.

Bench
-----

``tests/engine_pixel_drop/`` is a Verilator bench of ``mvc_engine`` at its
ports, built with three and with one blend lane. Its models give the tile
buffer's read timing with random data outside reads, a glyph store with
random grant and 3 to 6 cycles of latency, an issuer that answers
``job_ask``, a pixel source that cuts responses into bands in random order
with occasional empty beats, and an output slot with random ``out_ready``.
Every scenario checks the ``stat_drop`` count, that each ``job_ask`` comes
only after the oldest open tile's last expected ``pix_last``, and every
output pixel against the bench's own model of the layer test, background
and blends.

===========================  ====================================================
Scenario                     Case
===========================  ====================================================
normal_tiles                 three tiles with overlays, no stray beat
free_half_stray              strays into an idle engine, each dropped
stray_pixel_taken            a stray with one pixel behind a beat of the other
                             half, header for its half on the next edge
stray_count_taken            an empty stray with ``pix_last``, same timing
stray_behind_stalled_beat    a stray in the second buffer entry across the
                             header edge
header_edge                  beats that transfer on their own header's edge
===========================  ====================================================

The stray scenarios check that the stray transferred one edge before the
header with no beat between them and that ``pix_ready`` was low at the
header edge, so a pass cannot come from a timing that misses the buffer.

Results
-------

On the RTL before the mend (4c03952's ``rtl/``), seeds 1 to 8, both lane
counts: 3 of 6 scenarios pass in every run. The stray scenarios fail with an
early ask and the stray's pixel in the new tile::

    job_ask for tile 2 with 7 of its 8 responses in
    tile 2 pixels 178 and 179 are 78aec3 b23015, expected fa1bd3 b23015
    engine pixel drop: FAIL on .../rtl_before, 348 failing lines, 3 and 1 blend lanes, 17 s

On the mended RTL (2c094e1)::

    engine pixel drop: PASS on /work/main/rtl, 3 and 1 blend lanes, 8 seeds (1 2 3 4 5 6 7 8), last: 6 of 6 scenarios passed, seed 8, 1 blend lanes, 21 s

A copy of the mended RTL without the stale term of the second entry passed
every scenario but ``stray_behind_stalled_beat``, which was added for it.
CI runs seeds 1 to 4 (15 s).

Mutants
-------

The engine's sign-off draws its mutants from the new RTL as well (run 39,
27 of 30 caught, 17 of 20 in control logic). Two survivors lie in the stale
flags, which the top's bench never sets:

- Survivor 0, ``!head_valid`` held at 1 in the head's next stale flag, lets
  a stale beat in the second entry mark a live beat at the head. The unit
  bench fails on it (40 failing lines at seeds 1 to 4, written into a copy
  of the RTL outside the repository).
- Survivor 101, ``open_half == head.half`` held at 0, removes the marking of
  a beat that stays at the head across a header edge. The unit bench passes
  on it. A beat stays at the head only while its half awaits pixels, since a
  beat of any other half is dropped at once, and a header for a half that
  awaits pixels breaks the interface ("Job words": the issuer sends a header
  only for a half freed by ``stat_done``). The survivor changes the outcome
  only for such a header, so no legal stimulus can kill it.

Open
----

At the top, nothing judges a beat before it reaches its engine. A stray
that still waits in the pixel router when the issuer sends its half's
header reaches the engine after the header and is taken by the new tile;
the interface states this. Each scenario reaches its condition by one fixed
recipe, with at most one overlay per tile and no reset in mid-traffic.
