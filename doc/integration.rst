Integration notes
=================

Azolla-PCU is the position-pass cull and factor unit of a geometry engine. It
is delivered as one flat hard macro, ``azolla_pcu``, in ASAP7 at 1.0 GHz,
with a die of 207.36 x 172.80 um and eight SRAM macros inside. The GPU places
eight identical copies, one per geometry engine, and only the
``ring_node_id`` strap tells them apart. You receive the GDS, the LEF
abstract, the netlist, Liberty models at SS and FF, SPEF, the SDC of the
``func`` and ``shift`` modes and the run records. The Azolla-PCU interface
specification gives what the ports do, cycle by cycle.

The block is signed off, and release 1.1 ships the views of its database.
The figures below come from the run record Release 1.1, one ``make
signoff`` on a clean checkout at commit 007e213, and each table names its
run and the script or report that gives it. Release 1.1 keeps release
1.0's outline, pin edges and limits.

Views
-----

``make views`` builds every view into ``build/views/`` from the final routed
database and checks each one. Note these points when you read them:

* The LEF blocks M1 to M7 over the whole die. On M8 it blocks the SRAM
  straps and a 0.188 um column under every M9 strap, where the via stacks
  land, so no M8 wire can cross the block either. M9 holds the supply pins.
* The Liberty models leave out the block's OCV derates and clock
  uncertainty, so your constraints must apply them.
* The SDC files are the block's own constraints with the port budgets
  written as numbers, so plain OpenSTA reads them without the sign-off
  tool's helper. Set ``azolla_pcu_corner`` to ``ss`` or ``ff`` before you
  read one, because each budget counts from that corner's clock arrival.
  The arrival written in is the derated arrival at the register that the
  sign-off tool takes as its reference, late for maximum delays and early
  for minimum delays, so that your port slacks equal sign-off's (see Port
  budgets).
* Time with recovery, removal and clock-gating checks enabled, as sign-off
  does. In the ``shift`` mode the kit's sequential Liberty passes no clock
  edge through a clock gate whose enable is held high. ``make views`` writes
  a copy without that condition on the gates' arc into
  ``build/views/work``, which you need for shift timing.
* The two SPEF files hold the same parasitics, because the kit has one set
  of extraction rules. Only the cell delays differ between the corners.
* Release 1.1's sign-off run passed every check on this GDS and database,
  DRC, LVS, the routing check, setup, hold, slew and fanout included.
* Hold inside the block keeps at least 9.1 ps at FF and 15.6 ps at SS in
  ``func``, and 10.0 ps at FF in ``shift``. The specification asks for
  6 ps, because hold inside a block reads 4 to 6 ps worse in flat timing at
  the top than in the block alone.

Pins
----

Each group of signal pins sits on the edge that faces the unit it connects
to, and the clock, reset, ring and scan pins are on the south edge. The
positions below are the span of each group along its edge, in um from the
die's south-west corner (y on the west and east edges, x on the north and
south edges). The bits of a bus are ordered by placement, not by index, so
take each pin's position from the LEF. The flow fixes the region of each
group on its edge and places the pins inside it by the netlist, so the
positions move when the netlist changes. Release 1.1's positions differ
from release 1.0's, on the same edges.

.. list-table:: Signal pins by edge (Release 1.1, ``scripts/pin_map.py``)
   :header-rows: 1

   * - edge
     - ports
     - layers
     - span (um)
   * - west
     - ``hdr_id``, ``hdr_edge``, ``hdr_inside``, ``hdr_bound``
     - M4, M6
     - 53.96 to 67.60
   * - west
     - ``pt_valid``, ``pt_ready``, ``hdr_valid``, ``hdr_ready``
     - M4
     - 66.06 to 66.35
   * - west
     - ``pt_x``, ``pt_y``, ``pt_z``, ``pt_w``
     - M4
     - 106.57 to 118.76
   * - north
     - ``st_valid``
     - M5
     - 103.69
   * - north
     - ``st_id``, ``st_survive``
     - M5
     - 145.74 to 146.70
   * - east
     - ``rec_req_valid``, ``rec_req_ready``, ``rec_req_id``,
       ``rec_rsp_valid``
     - M6
     - 106.00 to 112.40
   * - east
     - ``rec_rsp_data``
     - M4, M6
     - 112.02 to 123.56
   * - south
     - ``scan_out``, ``scan_en``, ``scan_in``
     - M5
     - 40.43 to 46.57
   * - south
     - ``clk``
     - M5
     - 107.34
   * - south
     - ``ring_node_id``, ``ring_in_*``, ``ring_out_*``
     - M5
     - 109.36 to 119.34
   * - south
     - ``rst_n``, ``rst_ring_n``
     - M5
     - 112.04 to 114.35
   * - south
     - ``ring_clk``
     - M5
     - 119.44

.. list-table:: Pin shapes and least pitch (Release 1.1, ``scripts/pin_map.py``)
   :header-rows: 1

   * - layer
     - edges
     - pins
     - shape, width x depth (um)
     - least pitch (um)
   * - M4
     - west, east
     - 316
     - 0.024 x 0.084
     - 0.096
   * - M6
     - west, east
     - 127
     - 0.032 x 0.069
     - 0.128
   * - M5
     - north, south
     - 184
     - 0.024 x 0.084
     - 0.096

Power and grid
--------------

``VDD`` and ``VSS`` are pins on M9 only. Each is a set of vertical straps
that run the height of the core, and the two nets alternate 3.6 um apart.
You connect to them from above or by continuing the straps in your own grid
at the same pitch and offset.

.. list-table:: Supply pins (Release 1.1, ``scripts/pin_map.py``)
   :header-rows: 1

   * - net
     - straps
     - width (um)
     - pitch (um)
     - first and last centre, x (um)
     - y (um)
   * - ``VDD``
     - 28
     - 1.2
     - 7.2
     - 6.96 and 201.36
     - 2.15 to 170.65
   * - ``VSS``
     - 29
     - 1.2
     - 7.2
     - 3.36 and 204.96
     - 2.12 to 170.68

Inside the block, the standard-cell rows have M1 and M2 rails on a 0.54 um
pitch, joined to the M9 straps by via stacks. There are no M8 straps over
the rows. Each SRAM has its own grid of M5 straps (0.216 um wide, 2.16 um
pitch) on its M4 supply pins and M8 straps (1.6 um wide, 10.8 um pitch) that
join the M9 straps above it. The 7.2 um pitch of the M9 straps puts a whole
strap of each net over every SRAM, the narrowest included.

Clocks
------

``clk`` is the 1.0 GHz main clock, divided from the 2.0 GHz command clock
before it reaches the block. Drive it from the same tree as the port
registers of the west, north and east neighbours. ``ring_clk`` is the
250 MHz ring clock, asynchronous to ``clk``, and comes from the ring
master's clock. Both clocks run at 10 ns in scan shift.

Each clock has one tree from its pin. The table gives the arrival at the
register clock pins after the clock edge at the pin, under the block's
functional constraints and taken midway between early and late arrival with
their 5% derates. The SRAM clock pins are not counted. From release 1.1
each SRAM is clocked early by the hold that its inputs need, from a stage
of the register tree chosen by the flow (specification, SRAM clock offset),
so the SRAMs take no part in the balance with your side. ``make own-checks``
runs ``scripts/check_port_skew.tcl`` at both corners with the final SPEF and
prints these figures. To balance the block against its neighbours, make a
clock edge reach the neighbours' port registers when it reaches the block's
registers, that is, one mean arrival after it reaches the block's clock pin.

.. list-table:: Clock arrival (Release 1.1, ``scripts/check_port_skew.tcl``)
   :header-rows: 1

   * - clock
     - corner
     - registers
     - min (ps)
     - mean (ps)
     - max (ps)
     - port registers, min to max (ps)
   * - ``clk``
     - SS
     - 11,245
     - 278.7
     - 325.5
     - 399.6
     - 316.0 to 340.6
   * - ``clk``
     - FF
     - 11,245
     - 170.4
     - 195.3
     - 249.1
     - 190.1 to 209.8
   * - ``ring_clk``
     - SS
     - 376
     - 120.4
     - 122.7
     - 126.0
     - 120.4 to 126.0
   * - ``ring_clk``
     - FF
     - 376
     - 71.0
     - 72.9
     - 74.7
     - 71.0 to 74.7

The Liberty models also carry a range for each clock pin
(``min_clock_tree_path`` and ``max_clock_tree_path``). Balance against the
mean in the table, because the port budgets count from it.

Port budgets
------------

Each budget is the part of the clock period that your side of the boundary
may use. It counts from the clock edge at the mean arrival of the table
above, which is the mean over every register of that clock, the SRAMs left
out. The hand-off SDC writes in the arrival at the register nearest that
mean, derated late for maximum delays and early for minimum delays (at SS
for ``clk`` in release 1.1, 348.8 and 302.2 ps around a mean of 325.5 ps at
SS, and 208.6 and 182.1 ps around 195.3 ps at FF). The
block's port registers lie within 30 ps of that mean. An input budget runs
from that edge to the data at the block's pin, and an output budget runs
from the block's pin to your capturing register, setup included. Every
minimum delay is 0, so data at an input pin must not change before that
edge.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input (ps)
     - output (ps)
   * - ``pt_*``, ``hdr_*``
     - west
     - clk
     - 500
     - 500
   * - ``st_*``
     - north
     - clk
     -
     - 400
   * - ``rec_*``
     - east
     - clk
     - 650
     - 650
   * - ``ring_in_*``, ``ring_node_id``
     - south
     - ring_clk
     - 1600
     -
   * - ``ring_out_*``
     - south
     - ring_clk
     -
     - 1600
   * - ``scan_in[0]``, ``scan_out[0]``
     - south
     - ring_clk
     - 500
     - 500
   * - ``scan_in[31:1]``, ``scan_out[31:1]``, ``scan_en``
     - south
     - clk
     - 500
     - 500

The block's constraints drive every input from a BUFx4_ASAP7_75t_L and load
every output with 4 fF, which stands for a neighbour's port buffer and about
20 um of top-level wire. If your wire is longer, buffer it at the top. In the
``shift`` mode every port gets 5 ns of the 10 ns period.

``ring_node_id`` is a strap. Tie it at the top to the copy's number, 0 to 7.

Headers and the ninth point
---------------------------

The 36-cycle latency counts from a patch's ninth point, so the block takes
that point only after the patch's header has been accepted in an earlier
cycle. Points 0 to 7 may lead their header, and headers may lead their
points by up to 64 patches. Your header source must therefore never wait
for the ninth point of the same patch, or the two streams deadlock. The
Azolla-PCU interface specification (Point and header streams) gives the exact
rule.

Register ring
-------------

The copies and the ring master form one ring, each node's ``ring_out_*``
wired to the next node's ``ring_in_*``. A node registers every packet once
and forwards it. A packet belongs to a node when ``addr[15:13]`` equals its
``ring_node_id``, so the registers of copy n lie at the ring address
n x 0x2000 plus their local address. You will find the register map, the
status word and the order of writes in the Azolla-PCU interface
specification (Register ring, tables Register map and Status word).

Bring each copy up in this order:

.. list-table::
   :header-rows: 1

   * - step
     - ring packets
     - purpose
   * - 1
     - read ``STATUS`` until ``CLK_RESET`` (bit 0) is 0
     - writes for the clk domain are dropped before then
   * - 2
     - for each interval index i from 0 to 255, write ``COEF_DATA0``,
       ``COEF_DATA1``, ``COEF_DATA2`` and then ``COEF_WRITE`` with data i
     - load the 68-bit coefficient entries from ``tests/cases/coef_table.hex``,
       which ``model/coef_table.py`` generates
   * - 3
     - write ``VIEW_SX``, ``VIEW_SY``, ``VIEW_OX``, ``VIEW_OY`` and
       ``FACTOR_K``
     - fill the shadow set
   * - 4
     - write ``CONFIG_COMMIT``
     - copy the shadow set into a bank and make it current
   * - 5
     - read ``STATUS`` until ``COMMIT_PENDING`` (bit 1) is 0, and check that
       ``WRITE_DROPPED`` (bit 2) is 0
     - the configuration is in use, and no write was lost
   * - 6
     - start the point and header streams
     -

Load the coefficient table while no patch is in flight, because two
patches that share an edge could otherwise use different tables. A new
viewport can be written and committed during traffic (steps 3 to 5), and it
takes effect at a patch boundary. A commit reaches ``COMMIT_PENDING``
through the crossing FIFO and a synchronizer, so a read that the node takes
fewer than six ring_clk cycles after the commit write can still show 0. If
``WRITE_DROPPED`` is set, clear it by writing 0x4 to ``STATUS`` and repeat
the writes since the last good read.

Resets
------

``rst_n`` resets the clk domain and ``rst_ring_n`` the ring domain. Both are
active low and may be asserted at any time, in any order. Each is released
inside the block through a two-flop synchronizer, so you need not
synchronize them. Assert ``rst_n`` together with the reset of the west
senders, because points carry no framing and the first point after the reset
is point 0 of a patch. Every ring node and the ring master share
``rst_ring_n``, because a node in reset forwards nothing.

.. list-table:: Ports during a reset of one domain
   :header-rows: 1

   * - ports
     - while ``rst_n`` alone is asserted
     - while ``rst_ring_n`` alone is asserted
   * - ``pt_ready``, ``hdr_ready``, ``rec_req_ready``
     - low from the assertion until two clk edges after the release
     - unchanged
   * - ``st_valid``, ``rec_rsp_valid``
     - low from the first clk edge. The statuses of patches in flight and
       the responses to accepted requests are lost
     - unchanged
   * - ``pt_*``, ``hdr_*``, ``rec_req_*`` inputs
     - ignored
     - unchanged
   * - ``ring_out_*``
     - the node forwards every packet. Writes for the clk domain are dropped
       and set ``WRITE_DROPPED``
     - ``ring_out_valid`` low from the first ring_clk edge, and the node
       takes no packet

``rst_n`` clears every patch in flight, both queues, the configuration banks
and their shadow set, and ``BACKLOG_LIMIT``. The coefficient and record
SRAMs keep their contents. ``rst_ring_n`` leaves the clk domain's
configuration and traffic alone. Either reset empties the crossing FIFO, and
a ring write that waits in it is lost. After ``rst_n`` you must therefore
write the viewport registers and ``FACTOR_K`` again and commit them, and
write ``BACKLOG_LIMIT`` again if you had changed it. After ``rst_ring_n`` you
must repeat any write that the ring master sent shortly before it. The
Azolla-PCU specification (Clocks and resets) gives the full list.

Scan
----

Every flop except the eight reset-synchronizer flops is a scan flop on one
of 32 chains, and no chain mixes the clock domains. To shift, hold
``scan_en`` at 1 and run both clocks at 10 ns. Each SDFH stage inverts, so a
bit comes out inverted from a chain of odd length. The flow stitches the
chains by placement and writes their order to ``scan_chains.txt`` in its
results folder, so the lengths change with each layout run. From release
1.1 each chain stays within one clock-gate branch as far as its length
allows, and its order is set again after the clock tree, so take the order
from the file of the release you integrate. The lengths stay those of the
table.

.. list-table:: Scan chains (Release 1.1, ``scan_chains.txt``)
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops each
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ring_clk
     - 372
   * - 3, 5 to 9, 15, 17, 21, 25, 28, 30
     - ``scan_in[n]``, ``scan_out[n]``
     - clk
     - 362
   * - 1, 2, 4, 10 to 14, 16, 18 to 20, 22 to 24, 26, 27, 29, 31
     - ``scan_in[n]``, ``scan_out[n]``
     - clk
     - 363, output inverted

``scripts/scan_shift.py`` shifts a pattern through every chain of
release 1.1's netlist, and all 32 passed with no error.

Power and IR drop
-----------------

Power was computed by sign-off at TT in the ``func`` mode, from the activity
of the testbench's workload run on the final netlist without cell delays, so
glitches are not counted. The run lasts 6,635 ns. For its first 4,240 ns the
ring loads the coefficient table and no point arrives. Then 260 patches
stream in at one point per cycle, and the record port serves 663 reads. The
figure is the average over the measurement window at full traffic, from
4,350 to 6,349 ns.

.. list-table:: Power on the workload window (Release 1.1, sign-off power report)
   :header-rows: 1

   * - part
     - power (mW)
   * - total
     - 49.5
   * - SRAMs, all eight
     - 22.7
   * - clock tree
     - 7.5
   * - registers
     - 9.1
   * - logic
     - 10.2
   * - leakage, included above
     - 1.2

Each SRAM draws the clock power of its Liberty view whether or not it is
accessed, 2.82 to 2.89 mW each in Closure 3. That is above the 2 mW per SRAM that the
specification sets for the drop analysis, so the drop analysis uses the
Liberty figure and adds nothing.

Static IR drop was computed at that power with every M9 pin shape of a rail
taken as an ideal source, because the bump positions are not known. The
figure therefore shows the drop inside the block from its pins. Your grid's
drop up to the M9 pins adds to it, and the two levels must share the drop
budget.

.. list-table:: Static IR drop (Release 1.1, sign-off ir report)
   :header-rows: 1

   * - rail
     - drop
     - worst place
     - limit
   * - ``VDD``
     - 0.68% (4.73 mV)
     - SRAM clock buffer ``clkbuf_sram_u_batch1``, (185.87, 170.37) um
     - 3%
   * - ``VSS``
     - 0.75% (5.28 mV)
     - late clock buffer ``clkbuf_late_clk_1_18``, (100.28, 127.98) um
     - 3%

Estimates
---------

The eight SRAMs have typical-only Liberty views, and the same view is used
at SS and FF. The block's constraints double the derates on them to 10%.
These figures rest on those views and are estimates:

* every timing result on a path into or out of an SRAM, at both corners
* the SRAM power and the total that includes it
* the static IR drop, which is computed at that power

The port arcs of the block's Liberty models start or end at registers, not
at SRAMs, but the internal timing that the models take as met includes the
SRAM paths.
