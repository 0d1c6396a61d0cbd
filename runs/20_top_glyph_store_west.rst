20 The glyph store over engines 0 and 1
=======================================

Flow commit d093b0e, RTL of 1388a57, with the routed engine of run 19. The
top was built in a scratch folder by the stage scripts, run one after the
other at eight threads, with the floorplan script of this commit (its
floorplan was checked equal to the committed script's). All top figures
rest on the SRAMs' typical-only views and are estimates.

Cause and fix
-------------

In run 19 the three north SRAMs formed one wall from 1,666 to 3,380 um, and
about 800 nets crossed the band under its west end, against about 770
tracks. The placer filled the open area west of the wall with the binner's
walk and job units, whose partners stood under the wall. The bin lists and
the primitive store now stay where they were, and the glyph store moves to
the channel between engines 0 and 1 (x = 724.50 um). The area between the
glyph store and the bin lists, 1,000 um wide, stays open up to the north
edge, and the binner fills it. The channel between the glyph store and the
bin lists is no longer a narrow gap, so it gets no soft blockage.

The repair's incremental route then stopped on a clock net of router FIFO
2 (``GRT-0183``, heap underflow during 3D maze routing). The tree's
non-default rules now come off every net before global routing.

Results
-------

=======================================  ====================  ====================
Figure                                   Run 19 (1388a57,      Run 20 (d093b0e)
                                         adjustment 0)
=======================================  ====================  ====================
buffers added at placement               14,184                13,037
setup after placement (flow)             0.000 ns              0.000 ns
setup after the tree (flow)              -0.392 ns             -0.025 ns
short route at 0.05, ten iterations      345 edges over        108 edges over
global route                             converged, 2:03       converged, 0:39
global-route wire                        4,504,078 um          4,258,686 um
setup endpoints before timing repair     285, worst -1.891     113, worst -1.021
setup at the end of the stage            -1.61 ns              -0.02 ns
hold at the end of the stage             +0.02 ns              +0.05 ns
=======================================  ====================  ====================

::

    met1            890299        212463           23.86%             0 /  0 /  0
    met2            772667        150493           19.48%             0 /  0 /  0
    met3            578882         94431           16.31%             0 /  0 /  0
    met4            381713         14507            3.80%             0 /  0 /  0
    Total          2623561        471894           17.99%             0 /  0 /  0
    [INFO RSZ-0034] Found 1433 slew violations.
    [INFO RSZ-0038] Inserted 319 buffers in 297 nets.
    [INFO RSZ-0032] Inserted 28 hold buffers.
    [INFO ANT-0002] Found 303 net violations.
    worst slack max -0.02
    worst slack min 0.05

Timing repair on the global route's parasitics met setup (+0.021 ns) before
the last incremental routes, which left the worst path at -0.02 ns
(``u_writeout/out_start[0]``, review row 22). Jumpers cut the antenna
violations from 964 to 447, and 303 nets and 309 pins are left for the
detailed route's diodes.

The glyph store is now 2.4 mm from engine 3's centre, against 1.4 mm for the
farthest engine before. The glyph arbiter's paths met timing at global
route, but the engine port budgets (review row 23) were derived with the
glyph store in the middle and were not derived again.

Detailed route (stopped)
------------------------

The flow's routing stage (``route.tcl``) was started on this database and
stopped in its ninth iteration after about 100 minutes, when the session's time for
runs ran out. The violations fell steadily but slowly, mostly shorts on
met1 and met2:

::

    iteration   0        1        2       3       4       5       6       7
    violations  123,496  102,112  97,492  52,618  39,495  35,186  32,457  31,107

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0   3106      0   2299      0    734      0      4
    Short                0  15436     16   7729      0   1555      2    197

The global route takes every track of met1 and met2 (adjustment 0), where
cell pins and rails leave the detailed router fewer, which is the likely
cause. Now that the band's demand is down, a larger adjustment on met1 and
met2 is the next change to judge at global route (the short route at 0.05
left 108 edges over). No eco, final stage, GDS, sign-off or flat timing of
the top was made.
