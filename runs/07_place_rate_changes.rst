07 Placement after the rate changes
===================================

Both levels placed again at 81cc7e7, after the narrower tile-buffer data
ports and the binning and write-out changes of runs 03 and 06. The engine's
synthesis was unchanged, so its floorplan was rebuilt to the same content and
its later stages were kept.

::

    mvc_engine 4_place: setup WNS 0.488 ns, TNS 0.00 ns, hold WNS 0.030 ns, utilization 60.7%
    mvc_top 4_place: setup WNS 0.144 ns, TNS 0.00 ns, hold WNS 0.053 ns, utilization 49.8%

==========  ================  =================  ===========
Figure      run 05 (b27647a)  run 07 (81cc7e7)   change
==========  ================  =================  ===========
engine      14,183 cells      14,259 cells       +76
top (own)   30,007 cells      30,198 cells       +191
engine WNS  +0.474 ns         +0.488 ns          
top WNS     +0.067 ns         +0.144 ns          
top hold    +0.112 ns         +0.053 ns          
==========  ================  =================  ===========

The top's utilization by the plan's definition is 45.8% at the floorplan
(2,133,488 um2 of own cells and SRAMs over 4,660,958 um2), the engine's
51.8%. The pictures in this folder are from this run. The floorplan check
judged the engine's floorplan alone here, because it compares file dates and
the unchanged placement database is older than the rebuilt floorplan; a
clean build, as in CI, judges the placement. Timing is with ideal clocks and
placement parasitics, and the top's figures rest on the engine's placement
views and the SRAMs' typical-only views, so they are estimates.
