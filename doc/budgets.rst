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

We derive the top's part from the floorplan in the plan and from the top's
own registers. The figures are for the slow corner with the 5% derate.

- A top register launches in 0.8 ns (``dfxtp_1`` into 20 fF) and needs
  0.3 ns of setup.
- Buffered routing costs 1.0 ns per mm. Two ``buf_4`` stages at 250 um of met3
  each take 0.41 ns, and longer segments with larger buffers reach about
  0.6 ns per mm, so the figure leaves room for detours and met2 legs.
- One logic level (a mux4 or a full adder) takes 1.2 ns.
- Clock skew between a top register and the engine registers at the port is
  0.3 ns. Against an SRAM clock pin we allow 0.5 ns.
- Run 07 gives an engine of 703.80 x 342.72 um on a die of
  3,787.64 x 1,515.00 um. The engines sit in a row with 40 um channels,
  centred on the die, so the row runs from x = 425.96 um to 3,361.16 um and
  ends 426.48 um from the east edge. We budget 433 um of wire between each
  end engine and its die edge, which covers both gaps.
- Every top signal into an engine leaves a top register, and every engine
  output is registered inside the engine. The engine's own part is then at
  most 1.5 ns for an output (launch and 0.7 mm inside the engine) and 1.0 ns
  plus its input logic for an input.
- The scan chains of both levels end in a lockup latch
  (``sky130_fd_sc_hd__dlxtn``) that launches on the falling edge.

Budgets
-------

The top's part is the sum of the launch or setup, the route, the logic and the
skew in each row. The budget rounds it up, and the engine keeps
12.5 - 0.375 - budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Top end
     - Route (mm)
     - Top logic
     - Top part (ns)
     - Budget (ns)
     - Engine keeps (ns)
   * - ``rst_n``
     - in
     - second stage of the reset synchroniser
     - 2.0
     - none
     - 3.1
     - 4.0
     - 8.1
   * - ``pix_`` inputs
     - in
     - router FIFO head register, north band
     - 2.0
     - none
     - 3.1
     - 4.0
     - 8.1
   * - ``pix_ready``
     - out
     - router pop, pointers and head clock gate
     - 2.0
     - 3 levels
     - 6.2
     - 7.0
     - 5.1
   * - ``job_`` inputs
     - in
     - issuer skid register, north band
     - 2.0
     - none
     - 3.1
     - 4.0
     - 8.1
   * - ``job_ready``, ``job_ask``
     - out
     - issuer credit and list state
     - 2.0
     - 3 levels
     - 6.2
     - 7.0
     - 5.1
   * - ``gs_`` inputs
     - in
     - glyph arbiter ready and read registers, north centre
     - 2.0
     - none
     - 3.1
     - 4.0
     - 8.1
   * - ``gs_valid``, ``gs_addr``
     - out
     - glyph arbiter request queue
     - 2.0
     - 2 levels
     - 5.0
     - 7.0
     - 5.1
   * - ``tb_p0_rdata``, ``tb_p1_rdata``
     - in
     - read register beside the macro
     - 1.3
     - none
     - 2.4
     - 3.0
     - 9.1
   * - ``tb_`` outputs
     - out
     - SRAM pins (setup 0.11 ns)
     - 0.8
     - inverter and pin buffer
     - 1.7
     - 4.0
     - 8.1
   * - ``out_start``, ``out_ready``
     - in
     - write-out arbiter registers, east end
     - 3.5
     - none
     - 4.6
     - 5.0
     - 7.1
   * - ``out_`` outputs
     - out
     - write-out arbiter skid buffer and announce
     - 3.5
     - 4 levels
     - 8.9
     - 9.0
     - 3.1
   * - ``stat_`` outputs
     - out
     - issuer half flags, status register
     - 2.0
     - 1 level
     - 3.8
     - 7.0
     - 5.1
   * - ``bus_in_``
     - in
     - neighbour engine, or the west pin at 6.8 ns
     - 0.43
     - none
     - 7.5
     - 7.5
     - 4.6
   * - ``bus_out_``
     - out
     - neighbour engine, or the east pin at 6.8 ns
     - 0.43
     - none
     - 7.5
     - 7.5
     - 4.6

The routes are the longest of the four engines. Units of the north band sit
near the middle of the die, so a route to engine 0 or 3 runs 1.1 mm across to
the engine's centre, up to 0.4 mm along its edge and 0.3 mm down, which we
round up to 2.0 mm. The write-out arbiter sits at the east end of the engine
row, at most 3.5 mm from engine 0's north pins along the band that carries the
``out_`` buses, so the ``out_`` outputs take the largest budget and leave the
engine 3.1 ns, twice what its output register needs. The port 1 read
registers lie in the south channel, and their data climbs through the gap
between tile buffers (60.70 um in run 07).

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
bound. The top's far-neighbour budget is 6.8 ns at each edge, and up to
433 um of wire with a buffer at the pin (0.63 ns) lies between the die edge and
engine 0 or 3, so ``I`` and ``O`` must each be at least 7.43 ns. With 7.5 ns
on both sides the engine keeps 4.6 ns on each side of its register, a
register in the middle of the engine needs about 1.2 ns of it, and an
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
     - 50%
     - 20.0
     - 6.25

The shares add to the whole cycle, which meets the abutment rule above with
0.3 ns to spare. At the top, the tester takes a quarter of the cycle on each
side of the scan ports (10 ns in shift mode). Engine 3's ``scan_out`` then
reaches the east pin by 26.3 ns against a required 29.6 ns, and ``scan_en``
reaches the north pin of every engine by 12.5 ns after crossing 2.5 mm of the
top. In the functional mode the same shares keep the chain ends bound, and
the latch output, which opens at 6.25 ns, leaves the engine by 7.5 ns against
the 7.75 ns that its 35% share allows and reaches the top's ``scan_out`` by
8.4 ns against 9.0 ns.

What is not checked
-------------------

The flat timing across both levels is the check of these budgets. Until it
has run on a routed top, the routes above are estimates from the plan, and
every SRAM figure rests on the typical view.
