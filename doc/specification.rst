Azolla-PCU specification
========================

Azolla-PCU is the position-pass cull and factor unit of a geometry engine.
Shader cores evaluate each patch on a 3x3 grid of domain points and stream the
nine clip-space positions to the block. For each patch the block decides
whether it survives the view frustum, computes four edge and two inside
tessellation factors, and writes a 64-bit record that the tessellator reads in
the second pass. The block runs at 1.0 GHz and accepts one point every cycle,
so one patch every nine cycles. The GPU holds eight identical copies, one per
geometry engine.

The block is one flat hard macro named ``azolla_pcu`` in ASAP7, with eight SRAM
macros. The first estimate was about 50,000 placed cells, and the routed block
has about 95,000, because the arithmetic at full precision, the scan flops and
the hold buffers that the SRAM inputs need are far larger than the estimate
allowed for (see Point buffer slots). You will find the ports, the register
map and the ordering rules at the ports in the Azolla-PCU interface
specification.

Block structure
---------------

.. code-block:: text

   west pins                                                         east pins
   pt_*  -> pcu_input --+-> pcu_plane (T1-T4) -----------+
   hdr_* ->  (A1-A2)    |                                 v
                        +-> pcu_recip (R1-R7) -> pcu_project -> pcu_point_buffer
                                                (M1-M6, C1-C2)       (B)
                                                                      |
                              header queue ---------------> pcu_patch (E1-E8)
                                                                      |
   north pins  st_*  <------------------------------------- pcu_record (W) <-> rec_*

   south pins  ring_in_*/ring_out_* <-> pcu_ring -> crossing FIFO -> pcu_config

.. list-table:: Units
   :header-rows: 1

   * - unit
     - clock
     - work
   * - ``pcu_input``
     - clk
     - point and header port registers, point and header queues with bypass,
       ninth-point rule, backlog limit, issue with point index, slot and
       configuration bank, coefficient write bubble
   * - ``pcu_plane``
     - clk
     - six plane distances per point and their running minima per patch
   * - ``pcu_recip``
     - clk
     - 1/w by a degree-2 polynomial from the coefficient SRAMs
   * - ``pcu_project``
     - clk
     - two FP32 multiplies per coordinate, conversion to 16.8, viewport offset
   * - ``pcu_point_buffer``
     - clk
     - ``POINT_BUFFER_PATCHES`` slots of nine projected points and six minima
   * - ``pcu_patch``
     - clk
     - header registers, half-edge lengths, factors, survival
   * - ``pcu_record``
     - clk
     - record SRAMs, status output, record port
   * - ``pcu_ring``
     - ring_clk
     - ring node, status word, write side of the crossing FIFO
   * - ``pcu_config``
     - clk
     - read side of the crossing FIFO, shadow set, configuration banks,
       coefficient staging, backlog limit

Every SRAM, clock gate and synchronizer is instantiated through a wrapper
(``pcu_queue_ram``, ``pcu_coef_ram``, ``pcu_batch_ram``, ``pcu_clock_gate``,
``pcu_reset_sync``, ``pcu_sync``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns
     - ring node, status word, write side of the crossing FIFO

``clk`` arrives already divided from the 2.0 GHz command clock, and the
command clock does not enter the block.

Each domain has its own active-low reset, ``rst_n`` for the clk domain and
``rst_ring_n`` for the ring domain. Both are asserted asynchronously and
released through a two-flop synchronizer in their own domain. Every other
flop is reset synchronously from the synchronizer output, because no ASAP7
scan flop has an asynchronous reset. The ready outputs are gated by the
synchronizer output, which falls as soon as the raw reset is asserted, so no
handshake completes on the edge that starts a reset.

A reset of one domain alone has these effects:

* ``rst_n`` alone clears every patch in flight, both queues, the point buffer,
  ``st_valid``, ``rec_rsp_valid``, every accepted record request, the shadow
  set, both configuration banks, the coefficient staging register and
  ``BACKLOG_LIMIT``, which returns to its reset value. The
  coefficient and record SRAMs keep their contents, and the ring keeps
  running. Ring writes for the clk domain that arrive while it is in
  reset are dropped, and they set the sticky bit ``WRITE_DROPPED`` of the
  status word. The west senders must be reset with ``rst_n``, because points
  carry no framing, and the first point after reset is point 0 of a patch.
* ``rst_ring_n`` alone clears the ring node and its status word. The clk
  domain keeps its configuration and its traffic. Every node on the ring and
  the ring master share ``rst_ring_n``, because a node in reset forwards
  nothing.
* Either reset clears both pointers of the crossing FIFO, so that the two
  sides never disagree about its contents. Each side takes its FIFO reset from
  a synchronizer in its own domain whose asynchronous clear is the AND of both
  raw resets. The read side stays in reset until the write side has left it,
  as seen through a two-flop clk synchronizer, because the write pointer
  clears only on a ring_clk edge. A write that sits in the FIFO when either
  reset is asserted is lost and sets no ``WRITE_DROPPED``.

A reset pulse of any width that the synchronizers' asynchronous clear takes
resets its domain and the crossing FIFO, even when no edge of its own clock
falls inside it, because each synchronizer holds its output low until the
second edge of its clock after the pulse ends.

Pipeline and latency
--------------------

Points arrive in row-major order of the domain grid, and point k of a patch
sits at (u, v) = ((k mod 3)/2, (k div 3)/2). Headers and points are paired by
order.

The table follows a point that is accepted at the pins in cycle 0 with nothing
ahead of it. Edge n is the rising edge that ends cycle n - 1.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - work
   * - A1
     - 1
     - point port register
   * - A2
     - 2
     - issue register (queue bypass), point index, slot, bank
   * - T1 to T4
     - 3 to 6
     - five FP32 additions, negation, running minima
   * - R1 to R7
     - 3 to 9
     - coefficient read (SRAM clocked at edge 3), Horner evaluation,
       rounding, exponent and special values
   * - M1 to M3
     - 10 to 12
     - x times r and y times r, FP32
   * - M4 to M6
     - 13 to 15
     - times sx and sy, FP32
   * - C1 to C2
     - 16 to 17
     - conversion to 16.8, offset, saturation
   * - B
     - 18
     - slot write
   * - E1 to E8
     - 19 to 26
     - slot and header read, half-edge lengths, sums, scale by k, factor
       codes, plane compare
   * - W
     - 27
     - record SRAM write, status output register

On the bypass, a patch's status output and record write therefore come 27
cycles after its ninth point at the west pins. The bound is 36 cycles, because
the scheduler starts the second pass on a timer. The nine spare cycles cover
stages added in timing closure and the point backlog.

Record port
~~~~~~~~~~~

A request accepted at the pins in cycle 0 gets its response in cycle 4. The
port register is loaded at edge 1, the bank request register at edge 2, the
SRAM is read at edge 3 and the response register is loaded at edge 4. A
record write and a read of the same bank in one cycle are resolved in favour
of the write, because the write has the 36-cycle deadline. The read then takes
place one cycle later, and its response comes in cycle 5. With at most one
record write every nine cycles (see Ninth-point rule), a request meets at most
one collision, so every response comes within 5 cycles.

Ninth-point rule
~~~~~~~~~~~~~~~~

The latency counts from the ninth point, so a patch's header must be in the
block before its ninth point is taken. ``pt_ready`` is held low while the next
point is the ninth point of a patch whose header has not been accepted in an
earlier cycle. Points 0 to 7 of a patch may lead its header. With this rule
the patch engine does not wait for a header, patches reach the engine at least
nine cycles apart, and the record SRAMs see at most one write every nine
cycles.

Point backlog
~~~~~~~~~~~~~

The backlog is the number of points accepted at the pins and not yet issued.
A point that finds a backlog of b points ahead of it issues b cycles later,
and one cycle more if it passes through the queue SRAM. The issue stage loses
a cycle for each coefficient write. ``pt_ready`` is held low while the backlog
is at or above ``BACKLOG_LIMIT``. The reset value of ``BACKLOG_LIMIT`` is
36 - 27 - 2 = 7, which leaves one cycle for a coefficient write bubble during
the wait. Whenever a stage is added to the pipeline, the reset value is
lowered by one.

You can write a larger value through the ring, for example to absorb bursts in
a mode where the scheduler's timer is longer, at the cost of the latency
bound. The rule above holds at any limit. The queue SRAM stores points in
pairs, and its single port alternates writes and reads, so each read must
return two points for the queue to drain at one point a cycle. A point whose
partner is not taken at the pins therefore waits in the pairing register
until the partner is taken, or until the SRAM is empty and it goes straight
to the issue buffer. At the reset value points do not pass through the SRAM.

Point buffer slots
~~~~~~~~~~~~~~~~~~

A slot is claimed at issue by a patch's point 0 and freed when the patch
engine reads it in E1. Each point carries its slot index. T4 writes the six
minima into the slot when the ninth point passes, and B writes each projected
point. A slot is complete when B has written its ninth point. The issue stage
holds point 0 of a patch while no slot is free, and the backlog grows
meanwhile. The hold is decoded from registered state and stops only the issue
stage, so the pipeline behind it does not stall.

Counted from the acceptance of point 0, a slot is busy from the issue of
point 0 at edge 2 to its release at E1 of the ninth point (edge 27), about 26
cycles or 2.9 patch intervals. Three slots are therefore the least that
sustain one point per cycle, and 2 slots sustain 691 points per 1000 cycles.
The accepted range of ``POINT_BUFFER_PATCHES`` is 2 to 8, and it is set
to 3. The first synthesis gave between 83,000 and 104,000 cells over the
whole range, so no depth comes near the estimate of 50,000. Each stage added
between the issue register and E1 lengthens the slot lifetime by one cycle.
Beyond 27 cycles three slots no longer sustain the full rate, and the depth
must then be raised to 4 (see the run record Point buffer depth).

Configuration banks
~~~~~~~~~~~~~~~~~~~

The viewport scales sx and sy, the offsets ox and oy and the factor scale k
are held in two banks. Ring writes change a shadow set, which no patch reads.
A write to ``CONFIG_COMMIT`` requests a copy of the whole shadow set into the
bank that is not current. The copy waits until no patch in flight uses that
bank, and the bank then becomes current in the same cycle. The copy takes the
shadow set as it is in the cycle of the copy. The issue stage latches the
current bank with each patch's point 0 and gives it to all nine points, so
every point of a patch and its factors use one complete set. A patch counts
as in flight from the issue of its point 0 until its record write. The status
bit ``COMMIT_PENDING`` is high from the commit write until the copy.

Coefficient writes
~~~~~~~~~~~~~~~~~~

A coefficient entry (68 bits) is assembled in a staging register from three
ring writes. A write to ``COEF_WRITE`` then writes the entry to both
coefficient SRAMs in one cycle, and the issue stage gives that cycle by
issuing no point in it. No point ever reads a half-written entry. A table load
during traffic gives each point a consistent entry, but two patches that share
an edge may then use different tables, so you must load the table while no
patch is in flight.

Arithmetic
----------

Floating point
~~~~~~~~~~~~~~

All floating-point values are IEEE 754 binary32 (FP32). These rules hold for
all FP32 operations of the block:

* An input with a zero exponent field is flushed to zero of the same sign
  before use.
* A result is rounded to 24 significant bits, to nearest with ties to even,
  with the exponent range taken as unbounded. A rounded result whose exponent
  is below -126 is flushed to zero of the result's sign. A rounded result
  whose exponent is above 127 is infinity of the result's sign.
* An exact zero sum is +0, except that (-0) + (-0) is -0.
* Any NaN result is the quiet NaN 0x7FC00000. No NaN payload is observable at
  the ports.
* Infinities follow IEEE 754, so inf - inf and 0 x inf are NaN.

Comparisons treat +0 and -0 as equal, and any comparison with a NaN is false.
The minimum of two values is NaN if either is NaN. Otherwise it is the first
operand when that is less than or equal to the second, and the second
operand when it is not.

Plane tests
~~~~~~~~~~~

For each point, after flushing x, y, z and w, the block forms six distances,
each by one FP32 addition or a negation.

.. list-table::
   :header-rows: 1

   * - plane
     - distance
     - point beyond the plane when
   * - 0, right
     - x - w
     - x - w > d
   * - 1, left
     - (-x) + (-w)
     - -(x + w) > d
   * - 2, top
     - y - w
     - y - w > d
   * - 3, bottom
     - (-y) + (-w)
     - -(y + w) > d
   * - 4, far
     - z - w
     - z - w > d
   * - 5, near
     - -z
     - -z > d (0 <= z <= w clip convention)

For each plane the block keeps the minimum of the nine distances of the patch,
in point order, with the minimum held so far as the first operand and the new
distance as the second. Negating a NaN gives the quiet NaN 0x7FC00000. The
point pipeline does not use the header.

In E1 to E8 the header's bound is flushed and turned into d. A positive bound
is d itself. A bound with the sign bit set (including -0 and -infinity) or
equal to +0 gives d = +0, so a plane is only ever widened. A NaN bound,
whatever its sign bit, never culls. The patch is beyond plane p when its
minimum m[p] is not NaN and m[p] > d. The survival bit is 0 when the patch is
beyond at least one plane and 1 otherwise. Because the minimum involves no
rounding, this is exactly the rule that a patch is culled only when all nine
points lie beyond one plane. A NaN distance makes its plane's minimum NaN, so
that plane never culls. The survival bit depends on nothing else.

Reciprocal
~~~~~~~~~~

r = 1/w is computed from the flushed w. For w = 2^(E-127) x 1.f with f > 0
and E <= 252, the 23-bit fraction is split into the interval index
i = f[22:15] and the offset T = f[14:0]. On interval i the function
1/(1 + i/256 + t), with t = T x 2^-23 in [0, 2^-8), is approximated by

.. code-block:: text

   y = c0 - t (c1 - t c2)

with c0 = C0 x 2^-30, c1 = C1 x 2^-22 and c2 = C2 x 2^-14. The coefficient
entry of interval i holds C0[29:0] in bits 29:0, C1[22:0] in bits 52:30 and
C2[14:0] in bits 67:53. Coefficient SRAM ``u_coef0`` holds bits 33:0 and
``u_coef1`` bits 67:34. The evaluation uses truncated products, and all
operations are on unsigned integers of the stated width.

.. list-table::
   :header-rows: 1

   * - step
     - operation
     - width
   * - P1
     - (C2 x T) >> 13
     - 17
   * - S1
     - ((C1 << 2) - P1) mod 2^25
     - 25
   * - P2
     - (S1 x T) >> 15
     - 25
   * - Y
     - ((C0 << 2) - P2) mod 2^32
     - 32
   * - Y24
     - Y / 2^8 rounded to nearest, ties to even, mod 2^24
     - 24

The result is r = 2^(126-E) x 1.m, with biased exponent 253 - E and fraction
m = Y24[22:0]. The table makes Y24 lie in [2^23, 2^24) for every f > 0, so its
top bit is implied. With any other table the block still computes exactly the
steps above.

The table gives the outcome for every w.

.. list-table::
   :header-rows: 1

   * - w
     - r
   * - 2^(E-127) x 1.f, f > 0, E <= 252
     - polynomial result above
   * - 2^(E-127) with fraction 0, E <= 253
     - 2^(127-E) exactly
   * - any other positive finite w
     - +0 (the result is below the normal range)
   * - +infinity
     - +0
   * - NaN, -0, +0, negative, -infinity
     - NaN

A point with w at or below zero lies behind the eye. The NaN reciprocal
places it at the viewport offset (see Projection), which keeps its edge
lengths finite.

Error analysis
^^^^^^^^^^^^^^

Let y be the exact 1/(1.f) in (0.5, 1). The reciprocal is faithful to 24 bits
when Y24 is one of the two 24-bit values that bracket y x 2^24. This holds
when the error of Y before its final rounding is below half an ulp, which is
2^-25.

.. list-table:: Error budget
   :header-rows: 1

   * - source
     - bound
     - in 2^-32
   * - degree-2 approximation on an interval of 2^-8, ``|(1/x)'''| <= 6``
     - 6 x 2^-24 / 192 = 2^-29
     - 8
   * - C0 rounded to 2^-30
     - 2^-31
     - 2
   * - C1 rounded to 2^-22, times t < 2^-8
     - 2^-31
     - 2
   * - C2 rounded to 2^-14, times t^2 < 2^-16
     - 2^-31
     - 2
   * - P1 truncated to 2^-24, times t < 2^-8
     - 2^-32
     - 1
   * - P2 truncated to 2^-32
     - 2^-32
     - 1
   * - total
     -
     - 16
   * - half an ulp of y
     - 2^-25
     - 128

The widths follow from this budget. Each coefficient is kept to the bit whose
rounding error, scaled by the power of t that multiplies it, falls near
2^-31, a quarter of the approximation error. The three widths come to
30 + 23 + 15 = 68 bits, the two 34-bit coefficient words, so the whole entry
is read in one cycle. The remaining margin of eight times covers the
coefficient generator, which fits each interval at three Chebyshev nodes
rather than by a true minimax fit, and then shifts C0 to centre the worst
errors of the interval. The method follows the section on error analysis
(3.1) of the reference on faithfully rounded floating-point division by
polynomial approximation, with degree 2 and 256 intervals. The model's
exhaustive run over all 2^23 - 1 nonzero fractions, with the zero fraction on
its exact path, found every result faithful (run record Reciprocal check).

Projection
~~~~~~~~~~

For each coordinate (x with sx and ox, y with sy and oy) the block computes
these steps:

#. a = x x r and b = a x sx, each an FP32 multiplication.
#. c = b x 256 rounded to the nearest integer, ties to even, then clamped to
   [-(2^25 - 1), 2^25 - 1]. A NaN b gives c = 0, and an infinite b gives the
   clamp value of its sign.
#. p = c + ox, clamped to [-2^23, 2^23 - 1].

p is the 16.8 coordinate, a 24-bit two's complement value with 8 fraction
bits, and ox and oy are 16.8 values. The offset is added to the wide value
before the single saturation, so a coordinate beyond the range saturates to
the correct side. Any b whose magnitude is 2^17 or more saturates p whatever
the offset.

Half-edge lengths and factors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each factor uses two corners and a middle point of the patch.

.. list-table::
   :header-rows: 1

   * - factor
     - corner a
     - middle
     - corner c
     - hull factor
     - record bits
   * - edge 0
     - P0
     - P3
     - P6
     - ``hdr_edge[31:0]``
     - 9:0
   * - edge 1
     - P0
     - P1
     - P2
     - ``hdr_edge[63:32]``
     - 19:10
   * - edge 2
     - P2
     - P5
     - P8
     - ``hdr_edge[95:64]``
     - 29:20
   * - edge 3
     - P6
     - P7
     - P8
     - ``hdr_edge[127:96]``
     - 39:30
   * - inside 0
     - P3
     - P4
     - P5
     - ``hdr_inside[31:0]``
     - 49:40
   * - inside 1
     - P1
     - P4
     - P7
     - ``hdr_inside[63:32]``
     - 59:50

Each factor is computed in these steps:

#. The corners are put in canonical order by the key (py, px), compared as
   signed integers, py first. If key(c) < key(a), a and c are exchanged, so
   that two patches that share an edge evaluate it in the same order. Note
   that the exchange only swaps h1 and h2 below. L is symmetric and the sum
   is exact, so the result never depends on the order, and the RTL builds no
   exchange. The model applies the order, and the bench's shared-edge run
   checks both orientations of each shared edge.
#. The two half-edge lengths are h1 = L(a, m) and h2 = L(m, c). For two
   points, L = mx + (mn >> 2) + (mn >> 3), where mx is the larger and mn the
   smaller of dx = ``|px1 - px2|`` and dy = ``|py1 - py2|``. This is an
   alpha-max-plus-beta-min estimate with alpha = 1 and beta = 3/8, within
   -3% and +7% of the true length. L fits in 25 bits.
#. s = h1 + h2, 26 bits, in units of 2^-8 pixel.
#. q = s x K, where K is the 16-bit factor scale k in unsigned 4.12 format.
   q has 42 bits in units of 2^-20.
#. The computed code is gc = ceil(q / 2^17), limited to [1, 1023]. The lower
   limit keeps an edge of zero projected length, at a pole or where points
   saturate together, from producing the tessellator's cull code.
#. The hull factor h (FP32, flushed) gives the final code.

   .. list-table::
      :header-rows: 1

      * - h
        - code
      * - positive
        - min(gc, hc), hc = min(1023, ceil(h x 8))
      * - sign bit set or zero, NaN aside (including -0 and -infinity)
        - 0
      * - NaN, whatever its sign bit
        - gc

The code is the factor in unsigned 7.3 fixed point, so 1023 stands for
127.875. Taking codes after rounding up gives the same result as rounding up
the lesser factor, because rounding up and saturation are monotonic. Code 0,
which the tessellator treats as its own cull, comes only from a hull factor at
or below zero. The hull factor never changes the survival bit.

Record
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0, 19:10, 29:20, 39:30
     - edge factor codes 0 to 3
   * - 49:40, 59:50
     - inside factor codes 0 and 1
   * - 60
     - survival bit
   * - 63:61
     - zero

The record of patch ID n is stored in batch SRAM 2 x n[9] + n[8], word n[7:0].

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_queue_point``
     - fakeram7_64x256
     - point queue, two points a word
   * - ``u_queue_header``
     - fakeram7_64x256
     - header queue, one 234-bit header a word
   * - ``u_coef0``, ``u_coef1``
     - fakeram7_256x34
     - reciprocal coefficients, read together, written from the ring
   * - ``u_batch0`` to ``u_batch3``
     - fakeram_256x64
     - records, by patch ID

All are single-port macros of the ASAP7 platform with a typical-only Liberty
view, so timing figures that involve them are estimates. The platform
ships no behavioural model of fakeram7_64x256, and the project keeps its own.
The SRAMs' clocks are not gated, and each SRAM draws about 2.8 mW at 1.0 GHz
according to its Liberty.

Modes
-----

The sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is
held at 1 by case analysis and both clocks run at their shift period (see
Clocks and resets).

Scan chains
~~~~~~~~~~~

Every flop except the reset synchronizers' is a scan flop. After the
floorplan, the flow swaps each flop that synthesis maps for the SDFH of the
same drive strength and threshold voltage, and connects its SE pin to
``scan_en``. The eight flops of the reset synchronizers ``u_rst_clk``,
``u_rst_ring``, ``u_rst_fifo_clk`` and ``u_rst_fifo_ring`` stay plain. The
clock gates take ``scan_en`` on their test enable, so every chain shifts. The
RTL ties ``scan_out`` low and leaves ``scan_in`` unread. The flow stitches
the chains after global placement and orders them after the clock tree.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``ring_clk``
     - every ring_clk scan flop
   * - 1 to 31
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk``
     - the clk scan flops, shared so that lengths differ by at most one

Chains never mix clock domains, so no lockup latch is needed. No chain ends on
a synchronizer's first stage or on any other flop that captures data from the
other domain, and no chain holds more than 600 flops.

To shift, hold ``scan_en`` at 1 and clock both domains. A bit applied at
``scan_in[n]`` reaches ``scan_out[n]`` after as many rising edges as the chain
has flops. SDFH has only an inverting output, so each stage inverts the bit,
and it arrives inverted when the chain length is odd. The order changes with
each placement and clock tree, and the flow writes it to ``scan_chains.txt``
in its results folder.

A scan link from one clock-gate branch to another is a hold risk in shift.
The two clock paths share little more than the root, and the on-chip
variation derate on the rest can outweigh the short data path even at zero
skew. The flow therefore keeps each chain on one branch as far as its length
allows, and puts the remaining crossings in order of clock arrival.

After global placement, ``flow/scan_stitch.tcl`` groups the flops of each
domain by their branch, which is the net on their clock pin. For an ungated
flop this is the ``clk`` or ``ring_clk`` port net, and for a gated flop the
GCLK net of its ICG. A branch with more flops than one chain holds is split
by location into pieces of equal size. The pieces are taken along a Hilbert
curve over the core, so that pieces next to each other in the sequence are
also next to each other on the die. Inside a piece, each flop is followed by
the nearest flop not yet taken. The sequence of each domain is then cut into
chains of equal length, and the clk chains are paired with their ports from
west to east by the mean x of their flops. A chain changes branch only where
it passes from one piece to the next, and the stitching log gives the number
of these crossings for each chain.

After the clock tree is built, and before the port registers are pulled
toward the mean arrival, ``flow/scan_order.tcl`` traces every chain from its
``scan_in`` port to its ``scan_out`` port and splits it into runs of
consecutive flops on one branch. In a chain where a crossing captures on a
flop that is clocked later than the launching flop at FF, the runs are
reordered. Each run is turned so that its first flop is clocked no later than
its last, and the runs follow each other by the arrival of their first flop,
latest first, except that the run holding the chain's last flop goes last
and that flop stays at the end. The SI pins at the run boundaries are then
moved to their new predecessors. The port buffer at ``scan_out`` never
moves, because placement's repair can hang functional loads of the last flop
on it: the first build of release 1.1 moved it onto another flop, with those
loads, and its final netlist failed the sign-off equivalence check on 80
registers. At every crossing the capturing flop is then clocked no later
than the launching flop, except where the run holding the last flop is not
the one with the earliest first flop. Each chain keeps its flops, so its
length does not change. The step stops with an error on a chain that it
cannot trace from port to port.

The order comes before the port registers are balanced, because the first
and last flop of each chain are port registers of ``scan_in`` and
``scan_out``. Balancing and the legalization after hold repair shift some
arrivals at crossings by up to 13 ps, so a few crossings end the stage late,
and hold repair covers them. Against the stripe order of release 1.0, this
cut the branch crossings from 5,392 to 122 and the scan inputs behind hold
cells from 4,010 to 183, for 16 mm more of scan links (run record Hold 3).

Both sign-off modes hold ``scan_en`` constant. Its tree is timed apart by
``scripts/check_scan_enable.tcl`` on the final database with extracted
parasitics at SS and FF, in the shift constraints with the case analysis on
``scan_en`` lifted. The tester drives ``scan_en`` like every other port in
shift. It can change at any time from a rising clock edge to 5 ns after it,
counted from the mean clock arrival at the registers. It must then reach every
SE pin of a scan flop and the test enable of every clock gate before the next
rising edge at that pin, 10 ns later, less the pin's setup time and the 30 ps
setup uncertainty. It must also not arrive before the pin's hold time and the
8 ps hold uncertainty have passed after the same edge. With a setup time of
about 55 ps at SS, the tree can take about 4.9 ns from the port to a pin, less
the time by which that pin's clock arrives ahead of the mean. The same bound
covers the change from shift to capture. The tester lowers ``scan_en`` within
half a period of the last shift edge, and the capture pulse must come on the
same clock no sooner than one shift period (10 ns) after that edge, and
``scan_en`` must stay low until the capture edge has passed. A capture pulse
closer to the last shift edge is not covered, and needs a bound of its own.

Floorplan
---------

The die is a rectangle 1.2 times as wide as it is tall, sized for 53%
utilization (standard-cell and macro area over the core area). Data flows from
west to east. The queue SRAMs sit in the north-west and south-west corners
with their pins facing east, and the west pins and port registers lie between
them. The plane tests, the reciprocal and the projection fill the centre. The
coefficient SRAMs sit on the south edge west of the centre, facing each other
across a channel that holds their read registers. The point buffer and patch
engine lie east of the centre under the status pins on the north edge. The
batch SRAMs sit in facing pairs in the north-east and south-east corners, and
the record port pins and registers fill the east edge between the pairs. The
ring node, the clock and reset pins and the scan pins are on the south edge.

The RTL is frozen at the content of commit 8e5bf97. On the frozen netlist the
53% starting utilization at 1.2:1 gives a die of 207.36 x 172.80 um and a core
of 203.04 x 168.48 um inside a 2.16 um margin (53.4% at sizing, with every
flop counted at its scan flop's area). This outline is now fixed in the flow
settings and no longer follows the netlist. After the freeze an RTL change
needs a reason from a report, a review or a failing test.

Macros are placed by script from their instance names, in R0 or MY only,
because their pins are on M4 and must stay on track. Each macro's y origin is
snapped to the 0.048 um pitch of the M4 tracks, which start at 0.012 um.

Power, clock tree and libraries
-------------------------------

The standard-cell grid uses M1 and M2 rails and M9 straps 1.2 um wide at a
7.2 um pitch, joined by via stacks of two cut columns. M8 runs only over the
SRAMs, because M8 straps over the rows block the rail stacks beside them. M5
straps over each SRAM pick up its M4 supply pins and join M8, and M8 joins M9.
The M5-to-M8 stacks carry four rows of cuts, so that their M6 pads stay within
the 640 nm height that M6 allows. Signals route on M2 to M7.

The static drop limit is 3% per rail, with 2 mW for each SRAM. The analysis
feeds each rail over every M9 pin shape, an ideal feed, because the bump
positions above the block are not known yet. It takes each SRAM's power from
its Liberty (see Memories), which is above 2 mW, so the SRAMs' share of the
drop is, if anything, overstated.

``clk`` has one tree from its south-edge pin. The SRAM clock pins are taken
off the tree builder's sinks and connected to the register tree afterwards,
each SRAM early by the hold that its inputs need (see SRAM clock offset).
Registers at ports on all four edges arrive within 30 ps of their mean. The
tree stage delays a port register that arrives more than 20 ps early at SS
with a BUFx2 in front of its clock pin. Port registers more than 25 ps late
get a buffer of their own, a copy of the buffer two stages above them and
beside it, so that they skip their leaf stage and no other branch carries
their wire.

SRAM clock offset
~~~~~~~~~~~~~~~~~

Every SRAM input needs 50 ps of hold and 50 ps of setup, and a read gives
its data 218 ps after the clock (typical Liberty, taken at every corner with
the 10% derate of the constraints). The registers that launch into an SRAM
sit close to it, so their shortest paths are a clock-to-output and a short
wire. With the SRAM clocked like those registers, its inputs miss hold at FF
by 40 to 105 ps before repair, which took about five hold buffers a pin over
its 874 input pins. Setup into the SRAM and its read paths have room to
spare, so the SRAM is clocked early instead.

.. list-table:: SRAM paths before the offset, at the tree stage (ps)
   :header-rows: 1

   * - path
     - corner
     - worst slack over the eight SRAMs
   * - register to SRAM input, setup
     - SS
     - 311 to 703
   * - register to SRAM input, hold
     - FF
     - -105 to -37
   * - SRAM read to register, setup
     - SS
     - 367 to 593
   * - SRAM read to register, hold
     - FF
     - 196 to 339

The offset of each SRAM is the hold that its inputs lack at FF, plus 15 ps:
the 10 ps hold margin of the repair after the tree, and 5 ps for the SRAM's
own clock wire, which is long. The SRAM's clock-to-output is the same at
every corner, so clocking the SRAM early by e costs e of read hold at FF and
about 1.6e at SS, where the tree is slower, and costs input setup at SS by
the tree's own ratio, which depends on the wires. The offset is therefore
bounded by measured slacks rather than by a ratio: at least 150 ps of input
setup slack must stay at the worse corner, which covers the setup repair's
usual moves and the growth from placement to extraction, and at least 30 ps
of read hold slack at the worse corner, three times the hold margin. Routed
clock wires came out faster than the placement estimate, so the SRAMs clock
somewhat earlier after routing, and both bounds are timed again at global
route, where the stage log lists each SRAM.

The tree stage builds the offset from the tree itself. Each SRAM first
hangs on its own buffer beside the leaf buffer nearest its clock pin. The
stage then moves every SRAM's buffer up the tree one stage a round, onto the
input net of the buffer above, and times every SRAM after each round. The
climb goes on to the root, or until a bound breaks, because the gain of a
stage is not monotonic: a higher net can lie farther from the SRAM. The
buffer is placed beside the load of its tap net nearest the SRAM, so the tap
net carries only a short stub and the long wire stays on the SRAM's own net.
A long stub on a trunk net delayed the registers below it by up to 120 ps.
Each SRAM then takes the lowest stage at which its inputs have their hold
within both bounds, or else the stage with the most input hold. A net at the
fanout limit of 24 takes no SRAM. The tree stage log lists every stage's
figures and the choice.

Flops and clock buffers start in LVT, and SLVT may replace at most 32% of the
cells. No data net drives more than 24 loads. The ``scan_en`` tree is the
only exception. Clock nets are held to the same 24 loads. The tree stage
splits any clock buffer that drives more by placing a second buffer of the
same size beside it, and stops if one is left over.

Timing closure
--------------

Timing is repaired at both corners after the clock tree and again at global
route, with a 25% margin on slew and capacitance and 10 ps on hold. The
margins are this wide because extraction read up to 22% more slew than the
placement estimate, and routing took about 9 ps of hold at FF (in the run
record Route 2, 0.7 ps of the 10 ps was left, and in Closure 3 routing took
7.7 ps from the +7.3 ps of global route). Each repair runs its setup pass
first and then its hold pass. Only the hold pass may use the platform's
delay cells HB1xp67 to HB4xp67 (RVT), which synthesis and every other repair
leave alone. A delay cell gives several times the delay of a BUFx2 for 1.4
times its area, so the hold pass needs about half as many cells.

The routed database then goes through an ECO stage before fill and GDS. The
ECO extracts the routed database as sign-off does, times the ``func`` and
``shift`` modes at SS and FF in one session each, and repairs on the
extracted parasitics with these margins. Its hold pass, too, uses the delay
cells.

.. list-table:: ECO margins
   :header-rows: 1

   * - repair
     - margin
     - reason
   * - slew, capacitance
     - 10%
     - the extraction is sign-off's own, so only the nets that the ECO
       reroutes can differ from their estimate
   * - setup
     - 5 ps
     - the same rerouted nets
   * - hold
     - 6 ps, repaired to 10 ps
     - hold inside a block reads 4 to 6 ps worse in flat timing at the top
       than in the block alone, and routing the die again moved the worst
       hold endpoint of release 1.1's candidate from at least 6 ps to
       2.3 ps

The final database must keep 6 ps of hold at SS and FF in both modes. Each
ECO round repairs to 10 ps and routes the die again, and a round that leaves
less than 6 ps asks for another, three rounds at most.
``scripts/check_hold_margin.tcl`` measures the margin on the final database.

The ECO legalizes only new and changed cells. If it has changed nothing, the
router's wires stand. Once it has changed anything, it takes out every signal
wire and routes the die again from the global route's guides, which it has
updated for the changed nets, as the main route does. This takes about as
long as the main route.

The whole die is routed again because rerouting only the changed nets, with
the other wires kept, stopped on DRT-1231 (a pin without access points) at
scan pins of untouched flops in both runs that tried it (run records
Closure 1 and Closure 2), and the router kept about 740 M1 and M2 spacing
markers from one pass to the next. Taking out as well the wires of every net
with a guide within 1 um of a changed cell did not help (run record Hold 5):
after 13 new cells, the router's first pass took as long as the main
route's and left 1,247 markers, 745 of them M1 and M2 spacing, as in
Closure 2.
When the router stops on DRT-1231 all the same, the ECO routes the named
pin's net anew and routes again, three times at most.
