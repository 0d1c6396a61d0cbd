04 Undriven bits after engine synthesis
=======================================

The first flow synthesis of the engine (ORFS with read_slang, at b27647a)
passed, but its log held a warning that no RTL simulation could show:

::

    Warning: Wire eng_overlay$mvc_engine.u_overlay.$225 [30] is used but has no driver.
    ...
    Warning: Wire eng_overlay$mvc_engine.u_overlay.$225 [24] is used but has no driver.

Bits 30:24 of the third staged descriptor word are the fifth glyph code of a
text primitive. The words were held in an unpacked array indexed by the word
count, and the front end dropped the driver of that slice. The netlist would
have drawn a wrong fifth glyph in every five-glyph label, which only a
gate-level run would catch.

Fix (40c5ccc): the staged words are a packed array. ``check -assert`` after
``proc``, ``memory`` and ``opt`` then passes on the unit, and no other
module of either level shows the warning. The gate-level runs of the bench
have not been made yet.
