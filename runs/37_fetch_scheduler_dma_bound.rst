37 Fetch scheduler at the DMA's latency bound
=============================================

The documents size the design for a DMA that starts each response within
64 cycles of its request, but the workload run started every response 32
cycles after its request, and it was the only run that held the source back
to at most 1,000 stall cycles. The spread run drew starts from 0 to 64
cycles over the first 2,040 tiles only. We moved the workload to a fixed
64-cycle start and gave the spread run the whole frame and the same stall
limit. On the RTL of 2c094e1 both then failed that limit.

Measurements
------------

Bench under Verilator, seed 1 unless stated, whole workload frame. The
figures are cycles per tile, then source stall cycles.

========================================  ==============  ==============
Run                                       2c094e1         700ff94 (fix)
========================================  ==============  ==============
workload, fixed 64-cycle start            129.78, 5,698   129.36, 40
workload, fixed 32-cycle start            128.64, 125     128.87, 42
spread run, seed 1                        128.96, 1,178   128.80, 10
spread run, seed 2                        128.94, 2,426   128.96, 40
spread run, seed 3                        129.12, 1,992   128.77, 79
spread run, seed 4                        129.00, 1,542   128.86, 30
========================================  ==============  ==============

Cause
-----

An instrumented copy of the workload at 64 showed 5,314 of the 5,698 stall
cycles with the full FIFO belonging to the engine in its output slot, in
episodes of 117 to 129 cycles, the rest of that slot. Three faults in
``mvc_binner_fetch`` let bands land in their engine's slot:

- The model took a FIFO level that rose while a request waited as the
  DMA answering early, and started that request. The popped request's own
  last beats reach ``fifo_level`` two to three cycles after the pop, so
  the model started requests early. At cycle 1,347 it popped a request,
  engine 0's level rose from 6 to 7 with a beat of that same response at
  1,348, and the next request was started at age 33. By 1,364 the model's
  backlog was 97 beats against 112 really outstanding, and it stayed
  ahead while beats kept arriving. A band of engine 0 issued at 6,298 was
  predicted to finish landing within 116 cycles, just inside its window,
  but its last beat arrived at 6,432, after engine 0's announce at 6,420,
  and ``src_tready`` stayed low for 127 cycles.
- With that mended, the latest landing still took the backlog or 64
  cycles, which misses the cycles in which the DMA waits out the latency
  of a request sent after its queue ran dry. A band issued at 214,499 with
  96 beats of backlog was predicted to end at 116 cycles, but its head
  request could start only at 214,529, and the band's first beat landed 12
  cycles after its engine's announce (123 stall cycles).
- The 8-bit request ages wrapped after long stalls, in which requests
  waited up to 318 cycles, so the model waited out a latency that the DMA
  did not, and fell 5, 16 and then 28 beats behind.

Fix
---

700ff94: a level rise in the 4 cycles after a pop starts nothing; a new
count, ``queue_end``, runs down the cycles until a DMA at the 64-cycle
bound has sent every requested beat (it stops only while the model is held
by the room rule), and the latest landing uses it; the time stamps and ages
are 10 bits. Every bench run passes at f3d966e. The fix costs rate at a
fixed 32 (128.64 to 128.87), since bands are held back for a later landing.
A trial with the 4-cycle slot margin at 0 gave 129.04 at 64 but 307 stall
cycles on spread seed 4, and was not taken.

The top's synthesis grows from 311,053 to 313,030 um2 of its own cells; the
die and the engine's floorplan stay as they are (the floorplan database
written with the new synthesis is identical to the one before).

Open
----

Both rates miss the goal of 128 and stand in ``signoff/pending``. The
plan's claim that the model trails the DMA by at most 4 beats did not hold:
at a fixed 32 it trails by 8 to 18 beats on the old RTL and by about 9 with
the fix, and the plan now says a few beats. Coverage, mutants and timing of
the new logic are judged in CI and the layout run, not here.
