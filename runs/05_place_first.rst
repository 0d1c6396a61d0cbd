05 First placement of both levels
=================================

Flow commit b27647a: ORFS synthesis (SYNTH_HIERARCHICAL, ABC_AREA, no adder
map, -noabc), then the project's floorplan, power grid and placement stages
with scan flops swapped and stitched into four chains per level. The RTL was
the working tree of that time, with the fetch-scheduler changes of run 03
not yet committed.

Sizes from the synthesized areas:

::

    SIZES engine core at 52%         229181 um2
    SIZES top own core at 46%       4629871 um2
    SIZES die 5:2, margin 10.0       3787.64 x 1515.00 um
    SIZES out_ band               159 wires / 1.47 per um = 108.80 um needed, 156.36 um given
    SIZES engine                  703.80 x 342.72 um, core 692.76 x 331.84 um

Timing at ss_100C_1v60 after detailed placement, ideal clocks:

::

    mvc_engine 4_place: setup WNS 0.488 ns, TNS 0.00 ns, hold WNS 0.028 ns, utilization 60.4%
    mvc_top 4_place: setup WNS 0.038 ns, TNS 0.00 ns, hold WNS 0.056 ns, utilization 50.3%

==========  ===========  =========  ========  ===========  ========
Level       Cells        WNS (ns)   TNS (ns)  Hold (ns)    Util.
==========  ===========  =========  ========  ===========  ========
engine      14,183       +0.474     0         +0.029       60.4%
top         30,007 own   +0.067     0         +0.112       49.8%
==========  ===========  =========  ========  ===========  ========

The engine's worst paths are its ``scan_out`` ports, launched by the lockup
latches on the falling edge against the shift-mode share of the cycle. The
top's worst is the glyph arbiter's grant logic (about 25 levels, +0.07 ns)
and the engine's worst register path is the blend products stage (+3.2 ns).
The top's figures rest on the engine's placement views and on the SRAMs'
typical-only views, so they are estimates.

The engine is 14,183 cells against the plan's 17,000, and the top's own logic
30,007 against 15,000, mainly the pixel router's storage (4 x 16 beats of 63
bits) and the binning unit. No clock tree, routing or IR-drop analysis was
run. The early sign-off of the placed top failed on 16 unconstrained SRAM data
pins fed by constant engine outputs, fixed in cb1835d.
