12 Engine sign-off pass
=======================

A whole ``signoff run signoff/mvc_engine.toml -j 8`` at d5325e1, on the
engine routed in run 11 (flow 62bab07; the engine RTL has not changed since
bac054a). Two items had stayed open after run 11, and both were fixed at
their cause:

- ``structure``: the four scan lockup latches are now listed under
  ``[[allow]]`` with their reason (3275500).
- ``gatesim``: from the all-ones start, the glyph arbiter's assertion fired
  before the top's reset synchroniser had acted. Storing the synchroniser
  active high moved the failure to random start 1 (the write-out arbiter's
  assertion), which showed that no single register tells power-up from reset.
  The top's assertions now wait for an eight-bit code that reset loads in
  ``mvc_check_arm`` (d5325e1). The logic has no load once synthesis removes
  the assertions, so the netlists are unchanged.

::

    PASS  gatesim      14 of 14 items passed, 470 s
    PASS  mutants      2 of 2 items passed, 696 s
    PASS  coverage     3 of 3 items passed, 55 s
    PASS  slack        30 of 30 items passed, 41 s
    PASS  drc          3 of 3 items passed, 178 s
    PASS  lvs          9 of 9 items passed, 135 s
    PASS  ir           2 of 2 items passed, 450 s
    SIGNOFF PASS mvc_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

==========================  ==================
Figure                      run 12
==========================  ==================
Setup WNS, ss_100C_1v60     +0.521 ns
Hold WNS, ff_n40C_1v95      +0.056 ns
Cells (synthesis)           14,874
Cell area, die area         158,129 um2, 241,206 um2
Power (workload)            20.6 mW
Wire length                 541,648 um
==========================  ==================

Four engine mutants survived within the bars (eng_tile_out ``busy`` reset
value, a ``stage_valid`` write constant, the overlay's glyph offset state
condition and its glyph request load). They have not yet been read for a
better test. The IR drop is computed with ideal supplies on the engine's
met4 pins, so it is the engine's own share only. The top has not been
routed or signed off.
