02 Two-row fetch bands
======================

The band change of run 01 at 035eed3 (band field [23:21], half [24], layer
[28:25], response count [22:15]), with the model, the cases and the bench's
DMA model changed to match. All runs but spread passed.

::

    source stalled by src_tready 15457 cycles, idle with requests open 4034 cycles
    FIGURE tile_cycles 129.92
    tile stream held by tile_tready 0 cycles, idle inside a frame 15627 cycles

Diagnosis. About half of the remaining stalls came while an engine drew the
overlays of its previous tile, because overlay and window pixels took the
read-modify-write slot in turn and the FIFO then drained at a quarter beat
per cycle. The rest came from the fetch scheduler: it waited for an empty
FIFO before sending a band, its model of the DMA assumed the full 64-cycle
latency and fell up to 63 beats behind a faster DMA, and for one cycle at
each slot announcement the new slot engine was paired with the old count.

Fix, in run 03: window pixels take the slot before overlay pixels, and the
scheduler predicts the FIFO level each band meets, keeps its DMA model within
4 beats of the DMA, serves bands by least slack and sends no new band to an
engine that is reading its overlay list.
