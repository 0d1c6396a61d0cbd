13 Clock tree and first global route of the top
===============================================

Flow commit 34fbf56, with the routed engine's views of run 11 and the RTL
of 26a4a99. Placement took 12 minutes. All top figures rest on the SRAMs'
typical-only views and are estimates.

Clock tree
----------

The first tree came from the stock builder with the SRAM clock pins hung on
the nearest register leaf afterwards. The builder put the 64 clock gates and
the four engines on one macro tree, and after it timing repair found 2,270
setup violations. A path from the pixel router showed the cause, at
ss_100C_1v60:

::

    1.590    1.590 ^ clk_core (in)
    ...
    7.032 ^ u_pixel_router/g_fifo[2].read_pointer[0]$_SDFFE_PN0P_/CLK
    ...
    0.528   17.134 ^ u_pixel_router/g_fifo[2].u_head_gate/u_gate/GCLK
            17.958 ^ u_pixel_router/g_fifo[2].head[36]$_DFF_P_/CLK
           -2.577   slack (VIOLATED)

- The pin's own wire to the root, driven by the SDC's ``buf_4``, took
  1.59 ns with a 2.1 ns edge.
- Registers behind clock gates were clocked 1.6 ns before the free ones.
- The engines' pins were clocked at 4.2 ns, so with the 1.60 ns insertion
  of their slow view their registers ran 1.5 ns ahead of the top's.
- Five SRAM pins landed on leaves behind clock gates, because the nearest
  register was a gated FIFO entry.

The top now builds its tree with its own script (``cts_top.tcl``). SRAM and
engine clock pins leave the net before the builder runs. A ``clkbuf_16`` is
put beside the pin after the tree, since the builder skips a net that a clock
buffer drives. Each clock gate is then moved to the ungated tree buffer whose
arrival is the free registers' mean less the gate's own delay to its
registers. Each SRAM pin is hung where the arrival is the registers' mean,
and each engine where it is the mean less 1.60 ns, within 400 um. Unused
branches of the macro tree are removed.

==============================  ==================  ==================
Arrival at ss_100C_1v60         stock tree          hung by hand
==============================  ==================  ==================
Free registers                  about 7.0 ns        6.16 ns mean
All registers                                       6.02 ns mean
Registers behind clock gates    about 5.5 ns        5.88 ns mean
Engine registers (pin + 1.60)   about 5.7 ns        5.64 to 6.15 ns
SRAM clock pins                 up to 7.67 ns       5.89 to 6.30 ns
Setup endpoints before repair   2,270               2,112
==============================  ==================  ==================

After repair with both corners, setup at ss is -1.056 ns (TNS -86 ns) and
hold at ff is +0.042 ns, with 257 hold buffers. The worst endpoints are the
scan enables of ``u_tbuf3/p1_rdata``, which the flow times at 12.5 ns from
the north pin. Sign-off times them only in shift mode at 40 ns. The worst
functional endpoint is ``u_binner/u_walk/empty_sample`` at -1.04 ns.

Global route
------------

Global route did not converge. It ran four rounds of 50 congestion iterations
in 70 minutes and was stopped. A short run with ``-allow_congestion`` and
three iterations gave the picture:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            687927        288104           41.88%             6 /  1 / 4270
    met2            599904        212260           35.38%             0 /  4 / 6560
    met3            453405        113537           25.04%             5 /  1 / 1895
    met4            282387         23794            8.43%             1 /  2 / 1117
    Total          2023623        637695           31.51%            12 /  8 / 13842

Of the 13,842 overflowing edges, 10,600 lie over macros, where signals have
no capacity, because the top routes on met1 to met4 and every engine and SRAM
blocks all four layers. They belong to 273 nets, led by the clock trunks
(``clknet_0_clk_core_regs``), the write-out arbiter and the binner, which
cross the engine row and the north SRAMs in straight lines. The other 2,738
lie mainly in the band between the engine row and the north SRAMs, at x from
1,600 to 2,800 um under the glyph store and the bin lists, where 19 routes
meet 17 or 18 tracks.

With the layer adjustment lowered from 0.2 to 0.1, which returns about 12% of
the tracks where the band needs 10%, global route ran six rounds of 30
iterations in 30 minutes without finishing and was stopped too. The routes
over the macros have nowhere to go, so more tracks in the band alone do not
settle it.

No detailed route, GDS or sign-off run of the top was made. What the next
run needs:

- the binner and the write-out arbiter kept out of the band under the glyph
  store and bin lists, which the out_ buses and the glyph and job nets to the
  engines already fill;
- clock-tree trunks that run in the channels instead of over the macros;
- the scan enable timed at the shift period in the flow, as sign-off does.
