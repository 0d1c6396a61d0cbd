11 Engine routed with buffered scan outputs
===========================================

Flow commit 62bab07: the flow of run 08 with a ``buf_4`` between each lockup
latch and its ``scan_out`` port, and the stock layer adjustments after run 09.
The engine RTL is unchanged, and sign-off ran the bench of ccea8a2.

The engine routed with no marker. Global route needed 118 diodes and 39
jumpers, and six more diodes after the first detailed route took one more
pass of the router. The ``scan_out`` ports now pass the electrical check:

::

    PASS  electrical   13 of 13 items passed, 131 s

============================  ==================  ==================
Engine                        run 08              run 10
============================  ==================  ==================
Setup WNS ss_100C_1v60        +0.631 ns           +0.521 ns
Setup WNS ff_n40C_1v95        +1.201 ns           +1.188 ns
Hold WNS ff_n40C_1v95         +0.054 ns           +0.056 ns
Hold WNS ss_100C_1v60         +0.398 ns           +0.393 ns
TNS                           0                   0
Overflow, router markers      0, 0                0, 0
DRC, LVS                      passed              passed
Utilization                   70.5%               70.5%
Clock skew, latency at ss     0.268, 1.85 ns      0.239, 1.81 ns
Power, IR drop                20.7 mW, 0.008%     20.6 mW, 0.008%
Sign-off failures             6 checks            2 checks
============================  ==================  ==================

The setup slack moved with the new placement. The worst path at ss runs
from ``scan_lockup_2``, which opens on the falling edge, to ``scan_out[2]``
against its output budget.

The view insertion delays on ``clk_core`` are 1.48 ns at ss_100C_1v60,
0.84 ns at tt_025C_1v80 and 0.57 ns at ff_n40C_1v95, which the top's tree
balances against.

Run times on 8 threads: placement 1.5 min, clock tree and repair 2 min,
global route with antenna repair 3 min, detailed route 15.5 min and 2 min
for the antenna pass, fill, GDS and reports 0.5 min, sign-off 11 min.

Sign-off ended with ``SIGNOFF FAIL`` on two checks, both listed as open:

- ``structure``: the lockup latches need an ``[[allow]]`` entry in the
  engine's configuration.
- ``gatesim``: every run from the all-ones start stops on the assertion at
  ``mvc_glyph_arb.sv`` line 226, which fires in the first cycle while the
  top's reset synchronizer still holds ones. The random starts pass.

The figures went to ``runs/signoff.csv`` with ``--record``.
