Hold 3: scan chains within clock-gate branches
==============================================

Release 1.0 stitched each chain through a vertical stripe of placed flops,
so 5,392 of its 11,643 links crossed from one clock-gate branch to another,
and 3,905 of those needed hold repair (run record Hold 1). This run stitches
each chain within one branch as far as its length allows and orders the
remaining crossings by clock arrival after the tree (specification, Scan
chains). It also carries the SRAM clock offset and the delay cells of run
record Hold 2, and it is the first of these runs taken to global route.

Stitching and ordering
----------------------

.. code-block:: text

   scan_stitch: ring_clk has 372 flops on 2 clock-gate branches, ordered in 2 pieces
   scan_stitch: clk has 11303 flops on 119 clock-gate branches, ordered in 123 pieces
   scan_order: 32 chains traced, 11675 flops, 225 marked as receivers
   scan_order: 122 crossings with 66 captured later than launched, reordered 122 crossings with 0, 4776 pins moved

The chains keep their lengths (372 flops on chain 0, 364 or 365 on the
others) and their ports. A trial of the stitching alone, with release 1.0's
SRAM clocks and buffers, inserted 7,083 hold buffers at the tree stage
against 12,249, of which 207 sat on 183 scan inputs against 5,730 on 4,010.

The scan links are longer, because a chain now follows its branches rather
than a stripe. Scan links measured between cell centres grew from 22.4 to
38.5 mm, and the placed wire length (HPWL after detailed placement) from
353,966 to 368,258 um (+4.0%).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - SRAM / scan / data short (ns)
     - hold cells
     - cells
     - area (um2)
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - overflow
   * - Closure 3
     - tree
     - 59.5 / 38.5 / 25.1
     - 12,249
     - 94,885
     - 12,901.0
     - +1.4
     - +6.4
     -
   * - Closure 3
     - global route
     -
     - 12,498
     - 95,143
     - 12,920.1
     - +0.6
     - +7.3
     - 0
   * - Hold 3
     - tree
     - 0.0 / 0.7 / 22.2
     - 1,125
     - 83,893
     - 12,145.7
     - +0.6
     - +9.7
     -
   * - Hold 3
     - global route
     -
     - 1,187
     - 83,963
     - 12,152.8
     - +0.6
     - +9.9
     - 0

The shortfalls are summed against the 10 ps margin before repair, at FF
with placement parasitics. Every hold cell is an HB4xp67_ASAP7_75t_R.

Port registers at the end of the tree stage lie at most 28.9 ps from their
clock's mean at SS (a west register at +28.9 ps), against 19.8 ps in Closure
3's flow report and the 30 ps limit. At global route they lie within
24.5 ps.

Global route used 43.6% of M2, 37.2% of M3, 21.5% of M4, 11.5% of M5, 3.2%
of M6 and 0.3% of M7 with no overflow, against 43.9%, 36.7%, 20.4%, 11.4%,
3.7% and 0.4% in Closure 3, so the longer scan links cost no congestion.

The SRAMs keep their bounds at global route, except that the read hold of
``u_recip.u_coef1`` reads 23.2 ps at the worse corner against the 30 ps
bound of the tree stage. Hold repair covers read paths like any other, and
that slack is still above the 10 ps margin.

.. code-block:: text

   Global route, SRAM clocks (ps)
     SRAM                               clock SS clock FF input setup input hold read setup read hold
     u_input.u_queue_header.u_macro        262.4    157.1       499.2       29.1      686.7      85.5
     u_input.u_queue_point.u_macro         258.5    170.9       373.0       28.1      676.0      74.4
     u_recip.u_coef0.u_macro               285.4    170.4       422.7       19.3      754.3      32.4
     u_recip.u_coef1.u_macro               279.0    165.0       413.6       25.2      760.3      23.2
     u_record.u_batch0.u_macro             361.2    221.7       194.9       13.5      475.3     225.6
     u_record.u_batch1.u_macro             370.2    229.2       227.6       16.7      479.4     232.6
     u_record.u_batch2.u_macro             287.2    171.7       197.3       26.9      531.8     223.4
     u_record.u_batch3.u_macro             294.7    177.7       180.1       21.5      549.5     217.0

Hold repair at global route found 71 endpoints and added 62 cells, against
249 in Closure 3. On these figures, detailed routing was started on this
database.

The repair's own message (RSZ-0032) gives a different number from the count
of cells in the design, 154 at the tree stage against 1,125 cells, so the
records count cells in the database (``scripts/hold_cells.py`` and the
stage log's "Hold repair" lines).

Commands
--------

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
       NUM_CORES=4 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
       do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
   make -C $FLOW_HOME ... NUM_CORES=8 ... do-cts do-5_1_grt

The earlier stages are Closure 3's, whose inputs did not change.
