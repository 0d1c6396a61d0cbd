01 Sustained workload with four-row fetch bands
===============================================

The first run of the whole design on the workload case (a 4x4 grid of
480x270 windows with borders, meters and a row of labels), at cc840d1. Every
tile matched the reference model, and the rate missed the goal by 16%.

::

    source stalled by src_tready 170313 cycles, idle with requests open 4601 cycles
    FIGURE tile_cycles 148.96
    tile stream held by tile_tready 0 cycles, idle inside a frame 171057 cycles

Cause. A fetch band of four rows is up to 32 beats, delivered at one beat per
cycle to one engine, which drains half a beat per cycle. Its 16-beat router
FIFO climbs to 14 or 15, past the room rule of 13, and ``src_tready`` falls
for about 5 cycles a band, for all four engines. That gives about
37/32 x 128 = 148 cycles per tile, as measured. A private copy with a 19-beat
FIFO gave 131.55, so the FIFO was the main loss but not the only one.

Fix. Bands of two rows (at most 16 beats), so one response fills a FIFO by at
most half while its engine drains it. This keeps the plan's FIFO of 32 pixels
per engine and changes the fetch word and the header's response count
(run 02).

=================  ===========  ===========
Figure             run 01       run 02
=================  ===========  ===========
tile_cycles        148.96       129.92
source stalls      170,313      15,457
tile stream idle   171,057      15,627
=================  ===========  ===========

Not checked here: the spread run, whose figure at this commit was 149.90.
