36 Unit bench of the bin-list row release
=========================================

The top's mutant check leaves survivor 27 (survivor 25 in run 14's draw),
bit 1 of the running count of closed lists held at 0 in
``mvc_binner_jobs.sv`` line 412. It changes the count only when three or
four lists of one bin-list half close in the same cycle, which the
top-level bench never reaches (run 14). The RTL is frozen, so the survivor
gets a test of its own: a Verilator bench of ``mvc_binner_jobs`` alone in
``tests/binner_release/``, driven at its ports. CI runs it after the
function steps.

Bench
-----

Memory models return bin-list and descriptor reads after 4 cycles with
random grant gaps, and engine models take the job words and report their
halves done. Tiles open in raster order, tile n on engine n mod 4, at most
two open per engine. Each scenario counts the closings of one half per
cycle and fails unless they match its plan, so the stimulus is seen to
reach three and four at once. The checks cover every job word, the
half-busy flags, the header echo, list reads in turn and never after a
release, idle outputs during reset, a tile opened in the first cycle after
reset, and the release itself: a half is released once the 120 lists of
its row have closed, never before, and in the cycle after the row's last
end-of-list word is taken wherever ``job_ready`` stays high.

Three and four lists close together in two ways. Empty and window-only
lists wait in their close state until the bench asks on all engines of a
group in one cycle. Lists that end on an overlay are held with
``job_ready`` low on word 2 of the last overlay until every engine of the
group holds it, and are then released together. Groups that cross a row
boundary close lists of both halves in one cycle.

Results
-------

``python3 tests/binner_release/run.py`` at 131aab1, seed 1, on the frozen RTL
(the runner took one seed then)::

    PASS  staggered: 3 rows, 3 releases, closings of one half per cycle 1:360 2:0 3:0 4:0, both halves 0, 11168 cycles
    PASS  pairs: 2 rows, 2 releases, closings of one half per cycle 1:0 2:120 3:0 4:0, both halves 0, 2533 cycles
    PASS  triples: 2 rows, 2 releases, closings of one half per cycle 1:0 2:0 3:80 4:0, both halves 0, 3081 cycles
    PASS  quads: 2 rows, 2 releases, closings of one half per cycle 1:0 2:0 3:0 4:60, both halves 0, 2746 cycles
    PASS  both_halves: 5 rows, 5 releases, closings of one half per cycle 1:6 2:3 3:196 4:0, both halves 4, 7528 cycles
    PASS  held_back: 2 rows, 2 releases, closings of one half per cycle 1:1 2:2 3:1 4:58, both halves 1, 5531 cycles
    PASS  mid_row_reset: 2 rows, 2 releases, closings of one half per cycle 1:240 2:0 3:0 4:0, both halves 0, 8072 cycles
    binner release: PASS on mvc_binner_jobs.sv, 7 of 7 scenarios passed, seed 1, 10 s

Seeds 2 to 12 also pass, and since a6e221d CI runs seeds 1 to 12 on one
build (12 s). With survivor 27 written into a copy of the RTL
outside the repository (``--rtl-file``), four scenarios fail::

    ERROR triples cycle 1522: half 0 not released in the cycle after the last end-of-list word of row 0
    FAIL  triples: 2 rows, 0 releases, closings of one half per cycle 1:0 2:0 3:80 4:0, both halves 0, 3081 cycles, 3 errors
    FAIL  quads: 2 rows, 0 releases, closings of one half per cycle 1:0 2:0 3:0 4:60, both halves 0, 2746 cycles, 3 errors
    FAIL  both_halves: 5 rows, 1 releases, closings of one half per cycle 1:5 2:3 3:193 4:0, both halves 4, 50021 cycles, 10 errors
    FAIL  held_back: 2 rows, 0 releases, closings of one half per cycle 1:1 2:2 3:1 4:58, both halves 1, 5597 cycles, 3 errors
    binner release: FAIL on mvc_binner_jobs_mutant27.sv, 17 failing lines, 9 s

With seeds 1 to 12 the mutant fails the same four scenarios at every seed
(``3 of 7 scenarios passed`` twelve times, 204 failing lines), and a
missing RTL file fails the build.

Copies with the mutation on engine 2's or engine 3's adder alone fail the
same four scenarios. The run takes about 10 s, nearly all of it the
Verilator build. Icarus does not elaborate the module's loop-indexed
packed arrays.

Open and noticed
----------------

- Survivor 27 still survives ``signoff``'s own draw, which runs only the
  top-level bench. The unit bench kills it, but it is not part of that
  check. Survivors 99 and 102 (equivalent) and 107 (a stale write into a
  half that the next header clears) lie outside the module, so the bench
  cannot reach them.
- The memory models answer in exactly 4 cycles and a released half is
  written again at once. The staggered scenario runs one list at a time.
  Verilator is two-state, so unknown values are not seen here (the
  four-state check covers reset).
- The RTL releases at most one half a cycle. If both halves reached 120 in
  one cycle, half 0's release would be lost. Each engine closes its lists
  in order, so row r ends at least a cycle before row r + 1, and the bench
  does not try it.
- The compare is exact (``total == ROW_TILES``), so a count past 120 would
  never release and the frame would stop until the watchdog fires.
- An end-of-list word is counted when it enters the engine's output
  register, not when the engine takes it. With ``job_ready`` low the
  release came while the last word still waited, 3 times over seeds 1 to
  8. The specification ("Frame pipeline") rebuilds a half only when every
  tile of its row has drawn its overlays; the RTL releases it once the
  row's lists have been read out. The words that remain carry no bin-list
  data, so nothing is lost, but the two statements differ.
