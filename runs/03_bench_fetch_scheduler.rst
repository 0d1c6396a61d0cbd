03 Fetch scheduler and window-pixel priority
============================================

At bea70b9. Six runs passed and every tile matched the model. The spread run
(DMA start latency random over 0 to 64 cycles, first 2040 tiles) failed its
goal, and the workload figure stayed over 128.

::

    source stalled by src_tready 161 cycles, idle with requests open 11979 cycles
    FIGURE tile_cycles 129.06
    tile stream held by tile_tready 0 cycles, idle inside a frame 8685 cycles
    BENCH FAIL 129.47 cycles per tile over the first 2040 tiles with a DMA latency of 0 to 64 cycles, goal 128

=================  ===========  ===========  =============================
Figure             run 02       run 03       spread run (02 to 03)
=================  ===========  ===========  =============================
tile_cycles        129.92       129.06       129.63 to 129.47
source stalls      15,457       161          3,201 to 23
tile stream idle   15,627       8,685        3,330 to 2,995
=================  ===========  ===========  =============================

Diagnosis. The source no longer stalls, and the tile stream now waits for
late tiles. Every tile row but the last needs exactly 128 source beats per
128 output cycles, so a gap is never made up. About 3,100 idle cycles fall in
the label rows (a label tile holds about 256 overlay pixels and needs about
510 engine cycles against 376), about 4,600 in the meter rows (385 to 415
cycles) and about 960 where two windows meet under a border. On average an
engine uses about 265 of its 376 cycles per tile, so the time exists but is
not lent to the heavy tiles.

Measured and dropped: overlay pixels first (130.44), holding a tile's last
band until its list ends (131.74), reserving engine time for overlays
(131.87), reading the tile list before its half is free and issuing fetches
72 beats ahead instead of 96 (no change), and holding the frame's first
``out_start`` until all four engines were ready (no change, cause not found).

The miss stays open in the list of open items with these figures.
