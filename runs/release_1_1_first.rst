Release 1.1, first build
========================

This was meant to be the clean run of release 1.1. A fresh clone at commit
d0170d2, with ``build/`` linked to an empty folder, ran one ``make
signoff``: every stage from synthesis to GDS, the post-route ECO included,
then the sign-off command in full with ``--record``. The flow is that of
the run records Hold 2 to Hold 4: each SRAM clocked early from a stage of
the register tree, scan chains stitched within clock-gate branches, and
hold repair with the platform's delay cells. The sign-off run failed on
equivalence, gate-level simulation and clock-pin slew. This record gives
the figures, the two causes and their fixes, which the release build (run
record Release 1.1) carries.

Commands
--------

.. code-block:: text

   git clone ... azolla-r11 && cd azolla-r11   # commit d0170d2
   ln -s /var/cache/azolla-r11-build build     # an empty folder
   make signoff                                # 4 threads to placement, 8 for the tree and
                                               # the final stage, 12 for routing and the ECO

Two earlier starts did not count. One, at 6f3166f, was cut off by a machine
stop in its ECO stage, after its work tree had been moved on to d0170d2
during detailed routing; a run that mixes two commits can't release. The
other, at d0170d2 on this machine, was stopped in detailed routing together
with the trial below. Its stages up to global route gave the figures of this
run exactly. This record covers the run that started at 14:33.

A wider hold margin at global route, tried and dropped
------------------------------------------------------

The ECO routes the whole die again once it has changed anything, which
takes about as long as the main route (run record Hold 5). A trial beside
the first start tried to spare it by repairing hold at global route to
20 ps instead of 10 ps, the ECO's 6 ps plus the 12.5 ps that routing took in
Hold 4. It set ``HOLD_SLACK_MARGIN`` to 20 in the global route stage only,
a two-line change that was not kept. Its hold pass found 7,999 endpoints
under the margin, against 71 at 10 ps, and after 4,060 iterations it had
grown the cell area by 2.1% and was still at 16.6 ps (``5_1_grt.log``):

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -hold -verbose
   [INFO RSZ-0046] Found 7999 endpoints with hold violations.
        4060 |       0 |     310 |            0 |    +2.1% |  16.623 |   0.000 | u_project.u_mul_ys.inf_s1$_DFF_P_/D

It was stopped there. After the tree stage's repair to 10 ps, 7,999
endpoints lie under 20 ps of hold slack at FF, so a margin that covers routing's worst
endpoint would cost thousands of delay cells, against the 13 that the ECO
adds. The flow keeps the 10 ps margin before routing and the ECO with its
route.

Tree, global route and detailed route
-------------------------------------

The stages up to global route gave exactly the figures of the run record
Hold 3, which built the same flow stage by stage. The flow's stage reports
(``4_1_cts.log``, ``5_1_grt.log``, ``5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - Hold 3 and Hold 4
     - release 1.1
   * - hold repair cells, tree stage
     - 1,125
     - 1,125
   * - port registers from their clock's mean, tree stage
     - at most 28.9 ps
     - at most 28.9 ps
   * - largest clock-net fanout, tree stage
     - not recorded
     - 24, at the limit
   * - hold repair at global route
     - 71 endpoints, 62 cells
     - 71 endpoints, 62 cells
   * - setup WNS at SS, hold WNS at FF, global route
     - +0.6 ps, +9.9 ps
     - +0.6 ps, +9.9 ps
   * - cells, cell area, global route
     - 83,963, 12,152.8 um2
     - 83,963, 12,152.8 um2
   * - port registers from their clock's mean, global route
     - at most 24.5 ps
     - at most 24.5 ps
   * - detailed route passes (DRT-0199)
     - 9,309, 903, 552, 13, 0 on 8 threads
     - 16,120, 1,413, 704, 13, 0 on 12 threads
   * - detailed route time, peak memory
     - 2 h 17 min, 31.5 GB on 8 threads
     - 38 min, 32.9 GB on 12 threads

Hold 4 routed on 8 threads and this run on 12, so their passes differ; the
router repeats exactly only at a fixed thread count. This machine ran the
stages up to global route in 28 minutes, against about an hour before.
Synthesis started at 14:33 and detailed routing ended at 15:40.

Post-route ECO
--------------

The ECO timed the router's database on its own extraction, in a session
for each mode and corner, and read what Hold 4 read on its 8-thread route:
the router's database has one endpoint at -2.6 ps of hold at FF. The hold
pass with its 6 ps margin found 13 endpoints and added 13 HB4xp67 cells,
1,200 hold cells in all, then took out every signal wire and routed the die
again from its guides (``5_4_eco.log``):

.. code-block:: text

   ECO: before, the router's database (ps; counts of endpoints or pins)
     mode  corner setup WNS  setup TNS  hold WNS   hold TNS  holds  slew   cap
     func  slow        24.4        0.0       0.2        0.0      0     0     0
     func  fast       179.7        0.0      -2.6       -2.6      1     0     0
     shift slow       503.0        0.0      30.3        0.0      0     0     0
     shift fast       748.5        0.0       9.2        0.0      0     0     0
   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   Hold repair: 1200 cells in the design
     HB4xp67_ASAP7_75t_R        1200
   ECO: after (ps; counts of endpoints or pins)
     mode  corner setup WNS  setup TNS  hold WNS   hold TNS  holds  slew   cap
     func  slow        25.4        0.0      10.1        0.0      0     0     0
     func  fast       181.0        0.0       5.7        0.0      0     0     0
     shift slow       503.7        0.0      30.2        0.0      0     0     0
     shift fast       748.7        0.0       9.3        0.0      0     0     0
   ECO: 13 cells added, 0 resized or moved, 0 removed, 26 nets changed, 84290 wires routed anew

The ECO's router counted 16,076, 1,442, 756, 9 and 0 violations in 37.6
minutes on 12 threads (peak 33.2 GB), with no DRT-1231. The ECO stage took
45 minutes, from 15:40 to 16:25. The worst hold at FF after the ECO,
+5.7 ps, lies under the ECO's 6 ps margin but above zero: the reroute moved
other wires too, and the ECO does not repair a second time.

Fill, the final report and the GDS ended at 16:31.

Sign-off run
------------

``make signoff`` then ran ``signoff run signoff/azolla_pcu.toml -j 8
--record --out build/signoff/full`` on the final database, from 16:31 to
16:46. It ended in ``SIGNOFF FAIL``:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 169 s
           fail registers: 80 of 11683 registers' next states differ from the synthesised netlist: u_input.iss_x[0], u_patch.e5_carry[22], u_patch.e5_carry[23], u_patch.e5_carry[24], u_patch.e5_carry[25] and 75 more
   ERROR power        0 of 1 items passed, 368 s
   ERROR ir           0 of 1 items passed, 368 s
   FAIL  clocks       14 of 16 items passed, 515 s
           fail slew/func/TT: 71.392 ps (at most 60), u_record.rec_rsp_valid$_SDFF_PN0_/CLK; 4 of 11683 pins over
   FAIL  gatesim      12 of 24 items passed, 553 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: %Error: azolla_pcu_tb.sv:345: Assertion failed in azolla_pcu_tb.fail: cycle 4283: record of ID 840 (patch 0, request in cycle 4279) is 13edc329921717ff, expected set 0 13edc3299217152f
   FAIL  rtl          5 of 6 items passed, 854 s
   ERROR goals        6 of 7 items passed, 0 s
           error power_mw: this run measured no figure power_mw
   SIGNOFF FAIL azolla_pcu (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, clocks, goals

Every test of the bench failed on the final netlist, and power and IR drop
had no activity because their workload run failed in the same way. The
other 21 checks passed, timing, routing, DRC and LVS among them. The views
and the own scripts were not run: the build was stopped once the cause was
found.

A scan move that took functional loads
--------------------------------------

The project's own netlist simulation (``scripts/netlist_latency.py``, the
workload and record-collision tests) was run on netlists written from the
stage databases. The detailed-placement netlist passed both tests; the
netlist at the end of the tree stage failed both. A comparison of the two
databases, which traced every input pin of every logic cell back through
buffers to the cell that drives it, found 35 logic cells whose input had
moved from one flop to another, all within seven chains, each time from a
flop near the chain's end to the flop that ended it after reordering:

.. code-block:: text

   changed _121118_ NOR2x1 NOR2x1 {'A': ('u_patch.e4_sum\\[21\\]$_DFF_P_/QN', 'u_patch.e1_minima\\[174\\]$_DFF_P_/QN')}

``flow/scan_order.tcl`` moved the input of the ``scan_out`` port buffer onto
the chain's new last flop. Placement's repair had hung functional loads of
the old last flop on that buffer, so they moved with it. The stitching
before the tree, which passed, does not move port buffers. Commit 5913b07
keeps each chain's last flop at its end, so the port buffer never moves,
and stops the stage if it would (specification, Scan chains). The comparison
script and the stage netlists were one-off diagnostics and are not part of
the project.

A late clock buffer far from its registers
-------------------------------------------

The four registers over the slew limit are the east port registers of the
record unit. At the tree stage they were 36.7 ps late, and the stage gave
them a buffer of their own beside the leaf buffer's parent, as it does for
every late group; this one lay 98.8 um from them. An STA session at TT on
the final database and its SPEF read the sign-off figure, 71.4 ps, and on
the tree-stage database with the placement estimate the pins read
84.4 ps. Three places for the buffer were timed there with the placement
estimate:

.. list-table::
   :header-rows: 1

   * - buffer
     - slew at TT (ps)
     - registers from the mean at SS (ps)
     - output of the parent, ``clkbuf_2_3_0_clk_regs``, at SS (ps)
   * - beside the parent (as built)
     - 84.4
     - +2.6
     - 387.5
   * - halfway to the registers
     - 32.6
     - +11.8
     - 405.6
   * - at the registers
     - 13.4
     - +1.1
     - 394.1

At the registers the long wire feeds one buffer input, so the clock pins
see a short wire, at the cost of 6.6 ps on the net that feeds the parent.
Commit 183e0ac places a late buffer at its registers when they lie more than
80 um from the parent. The next farthest of the 13 late buffers lay 68.6 um
from its single register, and no other clock pin read over 34.3 ps after
extraction.
