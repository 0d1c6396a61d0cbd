15 Top floorplan for routability
================================

Run 13's global route of the top did not converge. This run found the
causes at placement and changed the floorplan, the placement and the scan
stitching of the top before the next clock tree. Each idea was judged on a
short global route of the placed top (five rounds with congestion allowed,
``make congestion-map-top``), which overflows more than a full route but
shows where demand exceeds the tracks. The engine views of the placed
engine stand in for the routed ones, so the timing figures are estimates.

.. image:: 15_congestion_before.png

The map of run 13 (magenta: overflowing gcells; blue: router; red, orange,
purple and pink: the binner's fetch, walk, build and job units; green:
write-out arbiter; cyan: glyph arbiter) showed three causes:

- At a target density of 0.29, near the ratio of cell area to rows, the
  placer spread the router FIFOs over every margin and into the tile
  buffers' channels (2,317 router cells sat in the port 0 channel).
- The scan strips ran across the macro rows, so every 20 um column of a
  strip crossed the engine row between a tile buffer's registers and the
  band. With repair's wire buffers these gave the upright lines over the
  engines.
- The band under the glyph store and the bin lists was 156 um high. 617
  nets crossed its middle in a later placement, against about 700
  horizontal tracks on met1 and met3.

Changes, in the order tried:

=====  ===================================================================  ====================  ==============
Step   Change                                                               Overflow, over        Placed WNS
                                                                            macros / elsewhere    (ns)
=====  ===================================================================  ====================  ==============
13     run 13's placement and tree                                          8,050 / 2,724         +0.144 (run 07)
a      band sized for its logic (200 um), primitive store moved east of    not routed            -0.778
       the bin lists, tile-buffer fences, density 0.5
b      step a with the scan zone walk, density 0.4                          9,031 / 7,905         -0.496
c      soft blockage as a routing corridor in the band                      placer diverged       n/a
                                                                            (GPL-0304)
d      widest engine row (engine 901.60 x 269.28 um), register channels    1,769 / 2,435         -0.185
       20, 40 and 20 um, band 278.96 um, chains stitched after
       legalization, density 0.5
=====  ===================================================================  ====================  ==============

.. image:: 15_congestion_after.png

What each change does:

- Each tile buffer's registers are fenced into the channels above and below
  it during global placement. The detailed placer of this OpenROAD crashes
  in its padding check beside a fence (signal 11 in
  ``PlacementDRC::checkPadding``), so the fences are removed after global
  placement.
- The top is placed at a density of 0.5 without the routability mode. At a
  density of 0.5 with routability, the placer's own congestion estimate
  doubled the cells (+183% inflated area) and the repair after placement
  started at -20 ns.
- The top's chains walk each row between macro rows on its own (south
  channel, port 0 channel, band and engine-row margins, north SRAM row),
  and the walk is cut into four chains. Stitching on legal positions was
  needed, since global placement leaves the tile buffers' registers over
  the engines' edge.
- The port buffer of ``scan_in`` had become a ``clkbuf_16`` in repair, and
  the stitching missed it, which put the lockup latch of chain 0 at the
  north pins, 3 mm from engine 0 (-0.778 ns on ``u_engine0/scan_in[0]`` in
  step a). Clock buffers now count as port buffers.
- The flow's SDC gives ``scan_en`` three cycles, because it changes only
  between shift cycles of 40 ns. Run 13's worst endpoints were its paths at
  12.5 ns.

The engine was rebuilt to the new outline (901.60 x 269.28 um, 69.8% after
routing): setup +0.574 ns at ss and hold +0.067 ns at ff in the flow's final
report. Its whole sign-off run and the top's clock tree follow.

Not done in this run: a full global route of step d, which needs the clock
tree first, and any check of the corridor idea beyond the crash.
