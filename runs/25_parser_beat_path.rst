25 Parser beat path, top flow changes and engine output buffers
================================================================

Run 24 left the top with a setup miss of 0.119 ns on the path from the
source parser's beat registers to the clock-gate enables of router FIFO 1
(review row 27), hold at -0.025 ns at ff, 3 register clock pins over the
clock slew limit at tt and 284 pins over the 0.5 ns slew limit at ss. This
run tried two fixes for the beat path, took changes to the top's tree and
global route, and tried holding the engine's output buffers at their pins.
No top was routed in this run, so the signed-off state is still run 24's
(aadd684). Every top figure below rests on the SRAMs' typical-only views and
is an estimate. Trial placements and global routes ran in scratch folders
from the committed scripts named below, at 3 to 6 threads.

Beat path
---------

The failing path, from run 24's sign-off at ss::

    6.4879 ^ u_src_parser/beat_data[56]$_DFF_P_/CLK
    16.8488 ^ u_pixel_router/g_fifo[1].g_entry[11].u_gate/u_gate/GATE
    17.2727 ^ u_pixel_router/g_fifo[1].g_entry[11].u_gate/u_gate/CLK
    -0.1185   slack (VIOLATED)

About 4 ns of the data path is wire from the north-east pins to FIFO 1, and
the clock gate is clocked 1.7 ns before the parser's register, because the
gate's own delay to its registers is taken off its tap.

First a register stage on the beat bus (84eedc3): the FIFO levels counted a
beat as it entered the stage, so the room rule kept its timing. The bench
passed (11 of 11 items, ``tile_cycles`` 128.69 and 128.52 on the spread
run, coverage 100%, mutants pass), but the placement moved. With the stage
placed freely the fetch unit's mean went from (2,253, 1,066) to
(2,755, 955) um and the router's from x = 1,722 to 1,344 um, and the first
global route ended with 3,053 overflowed edges, over the bin lists and
along the north channel::

    met1  33.04%  overflow 1073
    met3  25.09%  overflow 738
    [ERROR GRT-0116] Global routing finished with congestion.

Held in rows under the channel between the bin lists and the primitive
store, the stage still left 812 (776 on met3, in the band over engine 2).
The stage was dropped.

The fix that stands (8c349d2) takes the push out of every FIFO clock-gate
enable. The entry at the write pointer loads the push word in every cycle
unless the store is full, and the head in every cycle that it is free,
since neither counts a word that was not pushed. Bench 11 of 11 items,
``tile_cycles`` 128.64 and 128.62 (unchanged), coverage 100%, mutants pass
(survivors 27, 99, 102 and 107), four-state pass.

The same flow on run 24's RTL gave a global route without overflow, so the
scratch placement repeats run 24's. With 8c349d2 the fetch unit stands at
(2,231, 1,040) um and the router at x = 1,652 um, as in run 24.

Top flow changes
----------------

- cts_top.tcl moves registers that the tree builder hangs on nets that also
  drive its clock buffers to the nearest of those buffers (run 24: 3 clock
  pins at 245 ps against 150 at tt).
- grt_top.tcl repairs slew with a 30% margin in its second repair (10%
  before) and hold with 0.1 ns (0.05 before).
- Strips under the north SRAMs' pin edges held to 50% and 60% during global
  placement made the placer diverge at its first iteration (GPL-0304), and
  were taken out (3a5beb7).

Global route of the placed top at 8c349d2 (scratch, engine views of run 24)::

    CTS 1 registers moved from upper tree nets to their nearest clock buffer
    CTS 46 clock buffers on long tree nets
    GRT before the second repair: 309 pins over the slew limit, 4 over the capacitance limit
    worst slack max -0.03
    worst slack min 0.10
    GRT end: 63 pins over the slew limit, 2 over the capacitance limit

===========================  ===============  ===========================
At global route              run 24           run 25 trial (8c349d2)
===========================  ===============  ===========================
overflow                     0                0
setup WNS                    +0.01 ns         -0.03 ns
hold WNS                     +0.05 ns         +0.10 ns
pins over the slew limit     68               63
FIFO clock-gate enables      -0.119 ns        +3.50 ns (placement
                             (sign-off)       parasitics)
===========================  ===============  ===========================

On placement parasitics the worst setup endpoints of the trial are the
write-out arbiter's skid registers (+0.61 ns). The global route's -0.03 ns
was not traced to its path. The detailed route, the top's ECO stage and
sign-off were not run.

Engine output buffers
---------------------

The engine's view gives each ``out_data`` pin up to 0.134 pF of its own,
the routed wire from its output buffer to the pin round the crowded north
edge (``out_data[46]``: buffer 121 um from the pin), and the top reads a
0.6 ns edge there against its 0.5 ns limit. A trial (branch
``port-buffers``) sets each output buffer in the rows at its pin and holds
it there during global placement: 261 buffers, 16.6 um from their pins on
average and 45.7 um at most (158 um before).

The engine was rebuilt with it in ``build/`` at 8 threads. Its route was
clean. The ECO stage's repair resized 7 cells in the pixel input unit, and
the reroute of their 20 nets opened 4,156 violations, which came down to 2
(one met1 short at a spare cell's net) and stayed there for about 40
iterations before the route finished clean::

    ECO before: 45 pins over the slew limit, 6 over the capacitance limit, setup WNS 0.042 ns, hold WNS 0.004 ns
    ECO after: 0 pins over the slew limit, 0 over the capacitance limit, setup WNS 0.122 ns, hold WNS 0.002 ns
    REPORT mvc_engine 6_final: setup WNS 0.122 ns, TNS 0.00 ns, hold WNS 0.002 ns, utilization 70.5%

In its slow view the largest output pin capacitance is now 0.0157 pF
(``out_data[8]``), against 0.134 pF. A whole sign-off run of this engine
(-j 8) passed 27 checks and failed only the record, whose wire length it
found 4% over the recorded one, as a new layout would::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 6.6253e+05, recorded as 6.3657e+05 (within 1.27e+04)
    figures: ... setup_slack_ns=0.081039 hold_slack_ns=0.0161 ...

The change was not kept on main: the
ECO build and both of its sign-offs, and the top, would all have to be built
again on it, which this run had no time for. Main builds run 24's engine.

Not run
-------

The top's detailed route and sign-off with these changes, the top's ECO
variant, and the ECO build on the trial engine.
