Hold 4: first detailed route of the release 1.1 flow
====================================================

Detailed routing of the global-route database of run record Hold 3, and the
start of the ECO stage on it. This shows what routing costs the new flow
before the clean ``make signoff`` of release 1.1 is run.

Detailed route
--------------

The router closed in five passes with no violation, on 8 threads in 2 h 17
min with a peak of 31.5 GB, against 1 h 59 min and 33.6 GB in Closure 3.
Other runs shared the machine for part of this one.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
     - Closure 3
   * - 0
     - 9,309
     - 36:47
     - 9,618 in 33:01
   * - 1
     - 903
     - 53:37
     - 1,123 in 47:52
   * - 2
     - 552
     - 23:33
     - 597 in 19:48
   * - 3
     - 13
     - 11:17
     - 14 in 9:03
   * - 4
     - 0
     - 0:16
     - 0

Timing after routing
--------------------

The ECO stage extracts the routed database as sign-off does and times each
mode at each corner in a session of its own:

.. code-block:: text

   ECO: before, the router's database (ps; counts of endpoints or pins)
     mode  corner setup WNS  setup TNS  hold WNS   hold TNS  holds  slew   cap
     func  slow        24.4        0.0       0.2        0.0      0     0     0
     func  fast       179.7        0.0      -2.6       -2.6      1     0     0
     shift slow       503.0        0.0      30.3        0.0      0     0     0
     shift fast       748.5        0.0       9.2        0.0      0     0     0

Closure 3's router database read +26.8 ps of setup at SS, +10.8 ps of hold
at SS and -0.4 ps at FF on one endpoint. Routing took 12.5 ps of hold at the
worst endpoint from the +9.9 ps of global route, more than the 7.7 ps of
Closure 3, so the 10 ps margin before routing stays.

The +0.2 ps of hold at SS is on a scan input port in the ``func`` mode:
``scan_in[3]`` reaches the first flop of chain 3
(``u_point_buffer.g_slot[0].g_point[5].point[41]``) through its port buffer
and two wire buffers, and that flop is clocked 76 ps after the clock
reference of the port's input delay at SS. The chain's first flop moved away
from the south-edge pins when the chains began to follow their clock-gate
branches (run record Hold 3), so the port wires grew and placement
buffered them. Release 1.0 read +10.8 ps there.

The ECO's hold pass with its 6 ps margin found 13 endpoints, against 57 in
Closure 3, and added 13 HB4xp67 cells, which makes 1,200 hold cells in all:

.. code-block:: text

   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   Hold repair: 1200 cells in the design
     HB4xp67_ASAP7_75t_R        1200
   ECO: 13 cells added, 0 resized or moved, 0 removed, 26 nets to reroute

Not run
-------

Having changed 26 nets, the ECO routes the die again from its guides, which
takes about as long as the main route. That route, fill, the final database
and sign-off were not finished on this database. The figures of release 1.1
come from its clean ``make signoff``.
