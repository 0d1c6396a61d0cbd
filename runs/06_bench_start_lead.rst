06 Start lead, list read-ahead and early tile walk
=================================================

The third attempt at the rate goal, at bbf1242. The hypothesis was that the
plan's double-buffering credit needs the source to run several tiles ahead of
the output, and that the lead must be built at frame start because the
source cannot gain it later. The run was instrumented first (lead in beats,
and what each idle output cycle waits for); the probes stayed outside the
repository.

Of the 8,685 idle cycles of run 03, 4,527 waited for a tile still drawing
overlays while its engine served the next tile's window pixels, 2,758 were the
engine's 12 to 14 cycle restart after a late tile, 1,045 the pipeline drain
at the end of a draw and 355 the register stage before the arbiter. No gap
waited for missing window pixels. An earlier start hold was neutral because
the lead it built (896 beats) fell to about 700 within the first tiles: a half
is freed only when its tile streams, and every idle source cycle in a full row
is lost for good.

Changes, each measured on its own:

- Each open tile's overlay list is read ahead up to the first overlay's word
  0, so drawing starts about 22 cycles sooner (50ab853).
- The tile walk reads and clips the next tile's list before a half is free and
  opens the tile in the cycle after (18e71ef).
- The write-out arbiter announces the frame's first tile 1,792 cycles after the
  start, and until then every engine takes bands for both halves (bbf1242).

::

    FIGURE tile_cycles 128.69
    FIGURE tile_cycles_spread 129.14

==============================  ============  ============
Figure                          run 03        run 06
==============================  ============  ============
workload tile_cycles            129.06        128.69
spread tile_cycles (seed 1)     129.47        129.14
spread, mean of seeds 1 to 8    129.56        128.84
source stalls (workload)        161           34
tile stream idle (workload)     8,685         5,626
lead in rows 0 to 66 (beats)    523 mean      470 mean, 896 max
start latency (cycles)          834           1,807
==============================  ============  ============

Measured and dropped: holding the next tile's bands until the older list
closes (131.68), overlays before window pixels (129.75), overlays and pixels
in turn (128.80), other fetch look-ahead depths (132.36 at 64 beats).

This is the third well-founded attempt, so the goal stays open at 128.69 with
this cause: a full row needs exactly 128 source beats per 128 output cycles,
the two halves per engine bound the lead to about 580 cycles, and a label
group has three engines drawing 200 to 300 overlay pixels at once. Two engine
changes remain untried: a header accept path that does not wait behind a
staged descriptor, and an output start without the full pipeline drain when
no compose operation is in flight (2,087 of the 5,626 idle cycles).
