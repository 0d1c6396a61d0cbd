09 Engine global route with stronger layer adjustments
=====================================================

Flow commit 72113a9 with two changes in the working tree. Run 08 spent 17
minutes in detailed routing, mostly on met1 shorts, so this run set the
global-route layer adjustments to 0.45, 0.35, 0.2 and 0.1 on met1
to met4 in place of 0.2 on all four. The placement stage also gained a
``buf_4`` between each scan lockup latch and its ``scan_out`` port, which
sign-off had found unbuffered.

Global route itself had no overflow and moved wires up as intended:

==========  =====================  =====================
Layer       run 08 (0.2)           run 09
==========  =====================  =====================
met1        59.4% of 43,895        70.8% of 28,992
met2        54.8% of 48,820        65.4% of 39,122
met3        46.6% of 37,215        60.9% of 37,215
met4        14.3% of 22,800        27.0% of 26,592
==========  =====================  =====================

The extra met3 wire broke the side-area antenna rule on more nets, and the
repair stopped in its fourth round:

::

    [INFO GRT-0012] Found 189 antenna violations.
    [INFO GRT-0015] Inserted 264 diodes.
    [INFO GRT-0015] Inserted 77 diodes.
    [INFO GRT-0015] Inserted 11 diodes.
    [INFO GRT-0015] Inserted 20 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Run 08 had needed 101 diodes in two rounds. Each round reroutes the nets of
its diodes with the reduced capacities, and the last one found no room.
The adjustments went back to 0.2 on every layer. Detailed routing keeps the
17 minutes of run 08, which the engine can afford. No detailed route,
timing or sign-off figure came from this run.
