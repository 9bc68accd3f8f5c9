Azolla-PCU interface specification
==================================

``azolla_pcu`` takes a point stream and a header stream on its west edge,
reports each patch's survival on its north edge, answers record requests on
its east edge and is configured through a register ring on its south edge.
Cycle numbers count cycles of the port's clock. A transfer takes place
on a rising edge at which valid and ready are both high, and "accepted in
cycle t" means the transfer on the edge that ends cycle t. You will find the
arithmetic behind the results in the Azolla-PCU specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - clk domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 250 MHz
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - south
     - ring domain reset, active low
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 32
     - both
     - south
     - scan chain inputs, chain 0 in the ring_clk domain
   * - ``scan_out``
     - out
     - 32
     - both
     - south
     - scan chain outputs
   * - ``pt_valid``, ``pt_ready``
     - in, out
     - 1, 1
     - clk
     - west
     - point handshake
   * - ``pt_x``, ``pt_y``, ``pt_z``, ``pt_w``
     - in
     - 32 each
     - clk
     - west
     - clip-space position, FP32
   * - ``hdr_valid``, ``hdr_ready``
     - in, out
     - 1, 1
     - clk
     - west
     - header handshake
   * - ``hdr_id``
     - in
     - 10
     - clk
     - west
     - patch ID
   * - ``hdr_edge``
     - in
     - 128
     - clk
     - west
     - hull edge factors 0 to 3, FP32, factor n in bits 32n+31:32n
   * - ``hdr_inside``
     - in
     - 64
     - clk
     - west
     - hull inside factors 0 and 1, FP32
   * - ``hdr_bound``
     - in
     - 32
     - clk
     - west
     - displacement bound, FP32
   * - ``st_valid``
     - out
     - 1
     - clk
     - north
     - status strobe, one cycle per patch
   * - ``st_id``, ``st_survive``
     - out
     - 10, 1
     - clk
     - north
     - patch ID and survival bit
   * - ``rec_req_valid``, ``rec_req_ready``
     - in, out
     - 1, 1
     - clk
     - east
     - record request handshake
   * - ``rec_req_id``
     - in
     - 10
     - clk
     - east
     - patch ID to read
   * - ``rec_rsp_valid``, ``rec_rsp_data``
     - out
     - 1, 64
     - clk
     - east
     - record response
   * - ``ring_in_valid``, ``ring_in_write``
     - in
     - 1, 1
     - ring_clk
     - south
     - incoming ring packet
   * - ``ring_in_addr``, ``ring_in_data``
     - in
     - 16, 32
     - ring_clk
     - south
     - packet address and data
   * - ``ring_out_valid``, ``ring_out_write``
     - out
     - 1, 1
     - ring_clk
     - south
     - outgoing ring packet
   * - ``ring_out_addr``, ``ring_out_data``
     - out
     - 16, 32
     - ring_clk
     - south
     - packet address and data
   * - ``ring_node_id``
     - in
     - 3
     - ring_clk
     - south
     - strap that selects this copy's address range

Every output is driven from a register, except that the three ready outputs
are also gated low by their domain's reset as soon as it is asserted.
``scan_out`` is tied low until the flow stitches the chains.

Point and header streams
------------------------

Points arrive in row-major order of the 3x3 domain grid, nine per patch, with
no framing. Headers arrive in the same order of patches. Header n belongs to
the nine points 9n to 9n + 8 counted from reset.

``pt_ready`` is low in a cycle exactly when one of these holds:

* The next point is the ninth point of patch n, and header n was not accepted
  in an earlier cycle.
* The backlog (points accepted and not yet issued, counting the one in the
  port register) is at or above ``BACKLOG_LIMIT``.
* The point queue SRAM holds 63 or more unread words, which only a
  ``BACKLOG_LIMIT`` above 63 can reach.
* The clk domain is in reset or leaving it (see Reset).

``hdr_ready`` is low while the block holds 64 headers that the patch engine
has not yet taken, and in reset. It can also fall for one cycle when the
patch engine takes a header while three or more are held, the one taken
included, because the refill read of the single-port header SRAM takes that
cycle. Outside reset and a
full queue it is never low for two cycles in a row, so headers can always run
at one per cycle in bursts and at one per patch on average.

You may hold valid high while ready is low, and you may drop valid at any
time while no transfer takes place.

Status and latency
------------------

For each patch, in the order of its header, ``st_valid`` is high for one
cycle with ``st_id`` equal to ``hdr_id`` and ``st_survive`` equal to the
record's bit 60. ``st_id`` and ``st_survive`` hold their values while
``st_valid`` is low, except on the first clk edge of a reset (see Reset). The
status comes at most 36 cycles after the cycle in
which the patch's ninth point is accepted, and the record is written on the
same edge that raises ``st_valid``. With the reset value of ``BACKLOG_LIMIT``
this bound holds for any traffic. The status port has no ready, because the
scheduler always takes it.

Record port
-----------

A request accepted in cycle t gets ``rec_rsp_valid`` high for one cycle, with
the record of ``rec_req_id`` on ``rec_rsp_data``, in cycle t + 4. The
response comes in cycle t + 5 instead when a record write of the same bank
delayed its SRAM read or that of a request ahead of it. Responses come in
request order. ``rec_rsp_data`` holds its value while ``rec_rsp_valid`` is
low, except on the first clk edge of a reset (see Reset). The response has no ready, because the tessellator always takes it.

Outside reset ``rec_req_ready`` is low exactly in the cycles s in which a
record is written (on the edge that ends cycle s - 1), a request to the
written bank was accepted in cycle s - 3 and another request was accepted in
cycle s - 2.
In reset it is low.

A read and a record write of the same patch ID meet in this way. Let the
patch's status be output in cycle s, so that its record is written on the edge
that ends cycle s - 1. A request accepted in cycle s - 3 or later returns the
new record. A request accepted in cycle s - 4 or earlier returns the record
that was there before. A record read before any write to its word returns
the SRAM's unknown contents.

Register ring
-------------

The ring is a chain of nodes, one per copy of the block, and a ring master.
A packet consists of ``valid``, ``write``, ``addr`` and ``data``. Each node
registers every packet once and forwards it, so while ``ring_out_valid`` is
high ``ring_out_*`` equals ``ring_in_*`` one ring_clk cycle earlier. The one
exception is a read (``write`` low) of this node's ``STATUS``, which leaves
with ``data`` replaced by the status word. A packet belongs to this node when
``addr[15:13]`` equals ``ring_node_id``, and ``addr[12:0]`` is then the local
address. A write to this node is forwarded unchanged on the ring_clk edge
that takes it. A write to ``STATUS`` takes effect on that edge, and a write to
a clk-domain register later, as given below the Status word table.
Writes to local addresses outside the map are ignored, and reads of them are
forwarded unchanged.

.. list-table:: Register map
   :header-rows: 1

   * - local address
     - name
     - domain
     - bits
     - reset
     - function
   * - 0x000
     - ``STATUS``
     - ring_clk
     - 2:0
     - 0
     - a read returns the status word, and a write with bit 2 set clears
       ``WRITE_DROPPED``
   * - 0x010
     - ``VIEW_SX``
     - clk
     - 31:0
     - 0x3F800000
     - viewport x scale, FP32
   * - 0x011
     - ``VIEW_SY``
     - clk
     - 31:0
     - 0x3F800000
     - viewport y scale, FP32
   * - 0x012
     - ``VIEW_OX``
     - clk
     - 23:0
     - 0
     - viewport x offset, 16.8
   * - 0x013
     - ``VIEW_OY``
     - clk
     - 23:0
     - 0
     - viewport y offset, 16.8
   * - 0x014
     - ``FACTOR_K``
     - clk
     - 15:0
     - 0x0200
     - factor scale k, segments per pixel, unsigned 4.12
   * - 0x015
     - ``CONFIG_COMMIT``
     - clk
     -
     -
     - any write commits the shadow set
   * - 0x016
     - ``BACKLOG_LIMIT``
     - clk
     - 7:0
     - 7
     - point backlog limit, takes effect at once
   * - 0x020
     - ``COEF_DATA0``
     - clk
     - 31:0
     - 0
     - coefficient entry bits 31:0
   * - 0x021
     - ``COEF_DATA1``
     - clk
     - 31:0
     - 0
     - coefficient entry bits 63:32
   * - 0x022
     - ``COEF_DATA2``
     - clk
     - 3:0
     - 0
     - coefficient entry bits 67:64
   * - 0x023
     - ``COEF_WRITE``
     - clk
     - 7:0
     -
     - writes the staged entry to interval index data[7:0]

.. list-table:: Status word
   :header-rows: 1

   * - bit
     - name
     - function
   * - 0
     - ``CLK_RESET``
     - the clk domain is in reset (synchronized into ring_clk). A read that
       the node takes while ``rst_n`` is low, or on the first two ring_clk
       edges after it rises, shows 1, and a later read shows 0
   * - 1
     - ``COMMIT_PENDING``
     - a commit waits for its bank (synchronized into ring_clk)
   * - 2
     - ``WRITE_DROPPED``
     - sticky, set when a clk-domain write was dropped because the clk
       domain was in reset or the crossing FIFO was full
   * - 31:3
     -
     - zero

The clk-domain registers are write-only. Writes to them cross in an eight-entry
FIFO and take effect in the order written, within one ring_clk cycle plus six
clk cycles of the ring_clk edge that takes them.

Viewport and factor scale
~~~~~~~~~~~~~~~~~~~~~~~~~~

``VIEW_SX`` to ``FACTOR_K`` write a shadow set, which no patch reads. A write
to ``CONFIG_COMMIT`` copies the whole shadow set into the configuration bank
that is not current, once no patch in flight uses it, and makes that bank
current. Every patch whose point 0 issues after the copy uses the new set, and
every earlier patch uses the old one. A patch never mixes two sets. While the
copy waits, ``COMMIT_PENDING`` is set, a second commit joins the first, and
shadow writes still reach the copy. After reset both banks and the shadow set
hold the reset values.

Coefficient table
~~~~~~~~~~~~~~~~~

To load the table, write ``COEF_DATA0``, ``COEF_DATA1`` and ``COEF_DATA2``,
then ``COEF_WRITE`` with the interval index, for each of the 256 entries.
Each ``COEF_WRITE`` writes both coefficient SRAMs in one cycle in which no
point issues, so each point reads a whole old or a whole new entry. Load the
table while no patch is in flight, because two patches that share an edge
could otherwise use different tables. The staging register keeps its contents
after a ``COEF_WRITE``. The coefficient SRAMs are not cleared by reset, and
results are unknown until the table is loaded.

Reset
-----

While ``rst_n`` is low, and until two clk edges after it rises, ``pt_ready``,
``hdr_ready`` and ``rec_req_ready`` are low. ``pt_ready`` falls in the same
cycle as ``rst_n``, so no point is taken on the edge that starts a reset.
``st_valid`` and ``rec_rsp_valid`` are low from the first clk edge of the
reset. A record write due on that edge still takes place and loads ``st_id``
and ``st_survive``, and only its status strobe is lost. A record read due on
that edge likewise loads ``rec_rsp_data``. After reset the next point is point 0 of a patch, and the
next header belongs to it.

While ``rst_ring_n`` is low, ``ring_out_valid`` is low from the first ring_clk
edge and the node takes no packet. The node takes packets again from the
third ring_clk edge after ``rst_ring_n`` rises. The Azolla-PCU specification
(Clocks and resets) lists what each reset clears.

Meeting points
--------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - record write and record read of one bank in one cycle
     - the write first, the read one cycle later
   * - record read of a patch ID near its status output
     - the new record for requests from three cycles before the status on
       (see Record port)
   * - two ring writes to one register
     - the later value stands
   * - shadow write and a waiting commit
     - the copy takes the shadow set as it is when the copy happens
   * - ``COEF_WRITE`` and a point issue
     - the write takes the cycle, the point issues one cycle later
   * - ``COEF_WRITE`` and a point of the same interval in flight
     - each point reads a whole entry, old or new, and the order is free
   * - ring write for the clk domain while ``rst_n`` is asserted
     - the write is dropped and sets ``WRITE_DROPPED``
   * - ring read of ``STATUS`` and a write clearing it in the same node
     - packets are handled in ring order, one a cycle
   * - header and ninth point in the same cycle
     - the ninth point waits for a header accepted in an earlier cycle
