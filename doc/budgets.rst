Engine port budgets
===================

Every engine port is one end of a register-to-register path that crosses the
engine edge within one 12.5 ns cycle of ``clk_core``. The engine's constraints
give each port an input or output delay, counted from the mean clock arrival
at the registers, that stands for the part of the cycle used at the top. The
engine closes against these figures alone, and the top closes against the
engine's timing views, so the two sides must add up to less than a cycle.

Assumptions
-----------

We derive the top's part from the floorplan of run 15 and from the top's own
registers, and check it against the top placed at f2a9f0d with the routed
engine's views. The figures are for the slow corner with the 5% derate.

- A top register launches in 0.7 to 1.4 ns into its wire (a scan flop with
  enable, ``sedfxtp``, is the slowest), so we take 1.0 ns. It needs 0.3 ns
  of setup.
- Buffered routing costs 2.0 ns per mm. The flow holds every wire to 150 um
  for the antenna rule, so a long net gets a ``buf_6`` stage of 0.21 to
  0.26 ns at least every 150 um, which is 1.4 to 1.7 ns per mm in a straight
  line. The placed top shows 2.1 ns per mm on the longest nets
  (``out_avail`` of engine 0 covers 1.74 mm in 3.64 ns) and 2.3 ns per mm on
  the reset net, which also feeds the top's own registers.
- One logic level (a mux4 or a full adder) takes 1.2 ns.
- Clock skew between a top register and the engine registers at the port is
  0.3 ns. Against an SRAM clock pin we allow 0.5 ns.
- The die is 3,787.64 x 1,515.00 um. The engines (901.60 x 269.28 um) stand
  at y = 489.60 um from x = 30.36 um with 40 um channels, so engine 0 ends
  30.36 um from the west edge and engine 3 ends 30.88 um from the east edge.
  An engine's north pins lie between 264 and 685 um from its west edge, and
  its ``tb_`` pins between 405 and 497 um.
- Every top signal into an engine leaves a top register, and every engine
  output is registered inside the engine.
- The scan chains of both levels end in a lockup latch
  (``sky130_fd_sc_hd__dlxtn``) that launches on the falling edge.

Routes
~~~~~~

The routes are the longest of the four engines.

- The glyph arbiter and the issuer sit in the band near the middle of the
  die. From there the farthest north pin of engine 0 or 3 lies 1.65 mm across
  and 0.28 mm down, and the units spread about 0.25 mm either side, so we take
  2.2 mm.
- The router's FIFOs sit above the engines, but not always above their own
  (FIFO 2 stood above engine 1 in run 15), so the ``pix_`` inputs take 1.3 mm.
  Each FIFO's level registers feed ``src_tready`` at the north pins and the
  fetch scheduler, so ``pix_ready`` runs 2.5 mm.
- The reset synchronizer, the registers and the parser stand below the north
  pins, east of the primitive store. The status register is 2.6 mm and the
  synchronizer's second stage 2.9 mm from engine 0's pins.
- The write-out arbiter sits at the east end, 3.2 mm from engine 0's
  ``out_`` pins.
- The port 1 read registers lie in the south channel. Their data and the
  port 1 requests go round the tile buffer through the 258.50 um gap beside
  it, about 1.0 mm.
- The bus pins of the die face the end engines' bus pins across 30 um, with
  one port buffer (0.26 ns).

Budgets
-------

The top's part is the sum of the launch or setup, the route, the logic and the
skew in each row. The budget rounds it up, and the engine keeps
12.5 - 0.375 - budget. The placed column is the worst top part of the four
engines in the top placed at f2a9f0d, with the skew added, and the engine
uses what its timing view takes of the cycle in that placement.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Top end
     - Route (mm)
     - Top logic
     - Top part (ns)
     - Placed (ns)
     - Budget (ns)
     - Engine keeps (ns)
     - Engine uses (ns)
   * - ``rst_n``
     - in
     - second stage of the reset synchronizer, east
     - 2.9
     - none
     - 7.1
     - 7.6
     - 4.0, open
     - 8.1
     - 5.1
   * - ``pix_`` inputs
     - in
     - router FIFO head register, band
     - 1.3
     - none
     - 3.9
     - 3.6
     - 4.0
     - 8.1
     - 3.5
   * - ``pix_ready``
     - out
     - router pop and FIFO level registers
     - 2.5
     - 2 levels
     - 8.0
     - 7.9
     - 8.5
     - 3.6
     - 1.2
   * - ``job_`` inputs
     - in
     - issuer skid register, band
     - 2.2
     - none
     - 5.7
     - 4.9
     - 6.0
     - 6.1
     - 4.9
   * - ``job_ready``, ``job_ask``
     - out
     - issuer credit and list state
     - 2.2
     - 3 levels
     - 8.6
     - 6.2
     - 9.0
     - 3.1
     - 1.4
   * - ``gs_`` inputs
     - in
     - glyph arbiter ready and read registers, band
     - 2.2
     - none
     - 5.7
     - 5.6
     - 6.0
     - 6.1
     - 3.4
   * - ``gs_valid``, ``gs_addr``
     - out
     - glyph arbiter request queue
     - 2.2
     - 2 levels
     - 7.4
     - 6.5
     - 7.5
     - 4.6
     - 1.5
   * - ``tb_p0_rdata``, ``tb_p1_rdata``
     - in
     - read register beside the macro
     - 1.0
     - none
     - 3.3
     - 3.2
     - 3.5
     - 8.6
     - 1.9
   * - ``tb_`` outputs
     - out
     - SRAM pins (setup 0.11 ns)
     - 1.0
     - inverter and pin buffer
     - 2.9
     - 3.6
     - 4.0
     - 8.1
     - 2.0
   * - ``out_start``, ``out_ready``
     - in
     - write-out arbiter registers, east end
     - 3.2
     - none
     - 7.7
     - 5.1
     - 5.0, open
     - 7.1
     - 5.8
   * - ``out_`` outputs
     - out
     - write-out arbiter skid buffer and announce, east end
     - 3.2
     - 4 levels
     - 11.8
     - 11.2
     - 9.0, open
     - 3.1
     - 1.8
   * - ``stat_`` outputs
     - out
     - issuer half flags, status register
     - 2.6
     - 1 level
     - 7.0
     - 7.2
     - 7.5
     - 4.6
     - 1.7
   * - ``bus_in_``
     - in
     - neighbour engine, or the west pin at 6.8 ns
     - 0.03
     - port buffer
     - 7.4
     - 7.4
     - 7.5
     - 4.6
     - 2.9
   * - ``bus_out_``
     - out
     - neighbour engine, or the east pin at 6.8 ns
     - 0.03
     - port buffer
     - 7.4
     - 7.4
     - 7.5
     - 4.6
     - 3.6

Run 15 moved the end engines to the die edges and the units of the band away
from them, and the routes now cost twice what the earlier budgets assumed, so
these figures replace those of the constraints:

==========================  ===========  ===========
Ports                       Earlier      Run 15
==========================  ===========  ===========
``pix_ready``               7.0          8.5
``job_`` inputs             4.0          6.0
``job_ready``, ``job_ask``  7.0          9.0
``gs_`` inputs              4.0          6.0
``gs_valid``, ``gs_addr``   7.0          7.5
``tb_`` inputs              3.0          3.5
``stat_`` outputs           7.0          7.5
``scan_en`` (share)         50%          60%
==========================  ===========  ===========

Every new figure leaves the engine more than it uses in the routed engine's
timing views, the ``job_`` inputs with the least room (4.9 of 6.1 ns).

Two rows cannot close by a budget. The reset path of engine 0 takes 7.6 ns at
the top and 5.1 ns inside the engine, and the announce path of engine 0 runs
from ``out_avail`` to the arbiter at the east end and back to its
``out_start`` register beside the engine, 11.2 ns. Both fail in the placed top
(-0.333 and -0.035 ns with ideal clocks). With a top register beside each
engine on these ports, which the design review asks for, the top's part falls
to about 1.5 ns for the inputs and 2.0 ns for the outputs, and the present
budgets of 4.0, 5.0 and 9.0 ns hold.

The ``out_`` outputs and ``out_start`` now end at the ``out_`` slice beside
each engine. ``out_ready`` is still launched by the arbiter at the east end,
so its row keeps its 3.2 mm route. The figures above come from the placement
at f2a9f0d and stand until the top is placed with the slices.

The ``tb_`` outputs get more than the top needs. The SRAM views are typical
only and carry a 10% derate, and every address pin needs a buffer next to it
to hold its edge, so the spare time stays with the top.

Pass-through bus
----------------

The stage register in each engine is the only register on the bus, so the
wire out of one engine and into the next share a cycle. With ``I`` the input
budget, ``O`` the output budget, ``T`` the period, ``u`` the setup
uncertainty and ``c`` the delay of the channel wire, engine e can take
``T - u - O`` from its register to its east pin, and engine e+1 expects the
data at ``I``. Abutting engines therefore close when

``T - u - O + c <= I``, that is ``I + O >= T - u + c = 12.225 ns``

for a 40 um channel with ``c`` up to 0.1 ns. The end engines set a stronger
bound. The top's far-neighbour budget is 6.8 ns at each edge, and between the
die edge and engine 0 or 3 lie about 30 um of wire and a port buffer
(0.26 ns), so with the skew ``I`` and ``O`` must each be at least 7.36 ns.
The placed top gives 7.44 ns at engine 0's inputs and 7.40 ns at engine 3's
outputs. With 7.5 ns on both sides the engine keeps 4.6 ns on each side of its
register and uses 2.9 ns on the way in and 3.6 ns on the way out, and an
engine-to-engine hop leaves 2.8 ns of slack even when both engines use their
whole budget.

Scan
----

Scan budgets are shares of the mode's period, since the shift clock runs at
40 ns. The lockup latch at the end of each engine chain launches on the
falling edge, so its data reaches the next engine's ``scan_in`` at about
21.4 ns in shift mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Share
     - Shift (ns)
     - Func (ns)
   * - ``scan_in``
     - 65%
     - 26.0
     - 8.125
   * - ``scan_out``
     - 35%
     - 14.0
     - 4.375
   * - ``scan_en``
     - 60%
     - 24.0
     - 7.5

The ``scan_in`` and ``scan_out`` shares add to the whole cycle, which meets
the abutment rule above with 0.3 ns to spare. At the top, the tester takes a
quarter of the cycle on each side of the scan ports (10 ns in shift mode).

- Engine 3's ``scan_out`` reaches the east pin by 22.3 ns against a required
  29.6 ns.
- The top's lockup latches stand beside engine 0's ``scan_in`` pins. Until
  the top's ECO stage connected them to those pins (run 34), each drove the
  first repeater of the old route from the north ``scan_in`` pins, and flat
  timing read 29.018 ns at engine 0 against the 26.0 ns share. With the
  latch driving the pin it reads 21.200 ns in shift mode and 8.064 ns in
  func mode against 8.125.
- ``scan_en`` enters 3.6 mm from engine 0's pin and feeds every scan flop of
  the top on its way. In the placed top its tree reaches engine 0 11.9 ns
  after the pin, 22.2 ns into the shift cycle with the skew, so it takes 60%
  of the cycle. The engine's own ``scan_en`` tree takes 4.1 ns, which leaves
  it 11.5 ns of slack in shift mode and 0.5 ns at the flow's 12.5 ns.

In the functional mode the same shares keep the chain ends bound, and the
latch output, which opens at 6.25 ns, leaves the engine by 7.4 ns against the
7.75 ns that its 35% share allows and reaches the top's ``scan_out`` by
8.5 ns against 9.0 ns.

What is not checked
-------------------

The flat timing across both levels is the check of these budgets. Until it
has run on a routed top, the routes and placed figures above come from
placement parasitics with ideal clocks, and every SRAM figure rests on the
typical view. The engine's constraints and its signed-off run still carry the
earlier figures of the table above.
