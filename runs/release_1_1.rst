Release 1.1
===========

This is the clean run of release 1.1. A fresh clone at commit 007e213, with
``build/`` linked to an empty folder, ran one ``make signoff``. It rebuilt
every stage from synthesis to GDS, the post-route ECO included, ran the
sign-off command in full in both modes with ``--record``, and then built
the hand-off views and ran the project's own scripts. Against the candidate
of the run record Release 1.1, candidate, the design has two RTL repairs
and the flow three changes:

* The crossing FIFO's read side leaves reset only after its write side has
  left it (specification, Clocks and resets).
* The point queue writes no half words to its SRAM, so it drains at one
  point a cycle at any ``BACKLOG_LIMIT`` (specification, Point backlog).
* The ECO repairs hold to 10 ps and runs a further round while hold at SS
  or FF is under 6 ps (specification, Timing closure).
* The tree stage passes over the tree builder's dummy-load buffers, and a
  leaf buffer whose registers are all late moves up onto its parent's input
  net.

Commands
--------

.. code-block:: text

   git clone ... azolla-r14 && cd azolla-r14   # commit 007e213
   ln -s /var/cache/azolla-r14-build build     # an empty folder
   make signoff                                # 12 threads for the flow's stages, as
                                               # make final passes them on; 8 for sign-off

Two earlier starts of the repaired RTL stopped and are not part of this
record's figures. At b0d9ed6 the flow stopped in synthesis reading the flow
constraints, because the new exception named the write side's reset flop
``u_rst_fifo_ring.reset_sync2``, while synthesis names it after the output
it drives (``u_rst_fifo_ring.rst_n``):

.. code-block:: text

   [WARNING STA-0349] instance 'u_rst_fifo_ring.reset_sync2*' not found.
   [ERROR STA-0447] unset_path_exceptions command failed.

At 30d299a the tree stage stopped in ``flow/post_cts.tcl`` on a BUFx12
dummy load of the tree builder, whose output has no net:

.. code-block:: text

   Error: cts.tcl, 90 invalid command name "NULL"

Run again by hand past that buffer (``clkload2`` on
``clknet_2_0_0_clk_regs``), the stage left the 40 header skid registers
behind three leaves of ``gclk_header_skid`` 43.6 to 46.2 ps after the clk
mean at SS, because every load of those leaves was late and the script kept
such registers where they were. Commit 007e213 passes over buffers without
an output net and hangs such a leaf on its parent's input net. Run by hand
again, the stage put every port register within 24.9 ps of its clock's
mean, as the clean run below did.

Tree and global route
---------------------

The flow's stage reports (``4_1_cts.log``, ``5_1_grt.log``) against the
candidate at 183e0ac:

.. list-table::
   :header-rows: 1

   * - figure
     - candidate
     - release 1.1
   * - scan crossings; late captures before and after reordering
     - 122; 66 and 18
     - 120; 60 and 18
   * - SI pins under the 10 ps margin, before and after reordering
     - 225 and 175
     - 205 and 179
   * - late clock buffers placed at their registers
     - one, 99.1 um from its parent
     - two, 123.3 and 117.1 um from their parents
   * - leaf buffers moved up, every register late
     - none
     - three, on ``gclk_header_skid``
   * - hold repair at the tree stage: endpoints, cells
     - 1,409, 1,132
     - 1,347, 1,116
   * - port registers from their clock's mean, tree stage
     - at most 28.8 ps
     - at most 24.9 ps
   * - largest clock-net fanout, tree stage
     - 24
     - 22
   * - hold repair at global route: endpoints, cells in all
     - 76, 1,200
     - 105, 1,222
   * - setup WNS at SS, hold WNS at FF, global route
     - +2.5 ps, +10.0 ps
     - +0.2 ps, +9.6 ps
   * - cells, cell area, global route
     - 83,962, 12,152.8 um2
     - 82,813, 12,014.7 um2
   * - port registers from their clock's mean, global route
     - at most 24.4 ps
     - at most 23.5 ps
   * - global route overflow
     - 0
     - 0

The repaired queue has 64 fewer flops (the half-word marks), and the FIFO
reset has two more. The global-route database has 1,149 fewer cells and
138 um2 less area than the candidate's. The stages up to global route took
38 minutes, every one of them on 12 threads: ``make final`` builds the
router's stages as prerequisites of ``make eco``, whose thread count they
take, although the Makefile's comment gives 4 to placement and 8 for the
tree.

Detailed route and ECO
----------------------

The router closed in five passes, 15,740, 1,632, 765, 21 and 0 violations,
in 63 minutes on 12 threads with a peak of 32.5 GB, against 39 minutes for
the candidate. The ECO timed the router's database on its own extraction, in
a session for each mode and corner. One endpoint missed hold by 2.9 ps at
SS, a scan input pin of the point buffer, and 116 endpoints lay under the
ECO's repair margin of 10 ps, so its hold pass added 112 HB4xp67 cells and
the ECO routed the die again from its guides (``5_4_eco.log``):

.. code-block:: text

   ECO: round 1, from 5_3_fillcell.odb
   ECO: before, round 1 (ps; counts of endpoints or pins)
     mode  corner setup WNS  setup TNS  hold WNS   hold TNS  holds  slew   cap
     func  slow        24.8        0.0      -2.9       -2.9      1     0     0
     func  fast       178.9        0.0       4.2        0.0      0     0     0
     shift slow       470.6        0.0      33.5        0.0      0     0     0
     shift fast       722.6        0.0      10.0        0.0      0     0     0
   [INFO RSZ-0046] Found 116 endpoints with hold violations.
   Hold repair: 1334 cells in the design
     HB4xp67_ASAP7_75t_R        1334
   ECO: after, round 1 (ps; counts of endpoints or pins)
     mode  corner setup WNS  setup TNS  hold WNS   hold TNS  holds  slew   cap
     func  slow        24.7        0.0      15.6        0.0      0     0     0
     func  fast       178.8        0.0       9.1        0.0      0     0     0
     shift slow       475.8        0.0      33.5        0.0      0     0     0
     shift fast       724.1        0.0      10.0        0.0      0     0     0
   ECO: 112 cells added, 0 resized or moved, 0 removed, 224 nets changed, 83085 wires routed anew
   ECO: worst hold 9.1 ps after round 1, within the 6 ps margin

The ECO's router counted 15,787, 1,623, 671, 18 and 0 violations in
59 minutes, with no DRT-1231. One round was enough: the worst hold after
it, +9.1 ps at FF and +15.6 ps at SS, is over the 6 ps margin, so no second
round ran. In the candidate, which repaired to 6 ps, the same reroute left
+4.2 and +2.3 ps. Fill, the final report and the GDS ended at 06:59. The
final database is drawn in ``release_1_1.png`` by
``scripts/layout_picture.py`` at 600 pixels: flops coloured by unit, other
cells grey, SRAMs dark grey with their pin edge in yellow.

.. image:: release_1_1.png

``scripts/check_hold_margin.tcl`` read -2.9 ps in ``func`` at SS on the
router's database with the ECO's extraction and failed, as it must. On the
final database it read 15.6 and 9.1 ps in ``func`` and 33.5 and 10.0 ps in
``shift``, at SS and FF.

Sign-off run
------------

``make signoff`` then ran ``signoff run signoff/azolla_pcu.toml -j 8
--record --out build/signoff/full`` on the final database, from 07:09 to
07:33. Every check that applies passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 237 s
   PASS  bench        16 of 16 items passed, 268 s
   PASS  slack        42 of 42 items passed, 346 s
   PASS  power        4 of 4 items passed, 676 s
   PASS  ir           2 of 2 items passed, 964 s
   PASS  clocks       16 of 16 items passed, 1023 s
   PASS  routing      6 of 6 items passed, 1106 s
   PASS  mutants      2 of 2 items passed, 1381 s
   PASS  drc          3 of 3 items passed, 1421 s
   PASS  rtl          7 of 7 items passed, 1437 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS azolla_pcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the report against the candidate
   :header-rows: 1

   * - item
     - candidate
     - release 1.1
   * - setup WNS at SS, ``func`` and ``shift``
     - +19.6, +335.8 ps
     - +24.7, +319.0 ps
   * - hold WNS at FF, TT, SS
     - +4.2, +6.0, +2.3 ps
     - +9.1, +16.4, +15.6 ps
   * - clock-pin slew at TT
     - 35.6 ps
     - 58.5 ps
   * - port skew figure of the report
     - 30.2 ps
     - 22.3 ps
   * - cells in the final database, cell area
     - 83,977, 12,154.3 um2
     - 82,925, 12,026.1 um2
   * - synthesized cells
     - 81,189
     - 80,076
   * - utilization
     - 55.4%
     - 55.0%
   * - static IR drop, worse rail
     - 0.72%
     - 0.75% (VSS)
   * - power at TT
     - 49.73 mW
     - 49.46 mW
   * - coverage, mutants
     - 98.8% / 96.8%, 100%
     - 98.8% / 96.8%, 100%

The report's port skew item is the largest distance of a port register's
clock arrival from its clock's mean, against a bound of 5% of the period
(50 ps) for ``clk``. The specification's 30 ps is held by the project's
own script. The clock-pin slew of 58.5 ps at TT, 1.5 ps under the limit, is
at ``u_recip.c0_r5[1]``: the tree builder placed its leaf buffer
``clkbuf_3_0_0_u_recip.gclk_r5`` at (94.4, 45.4) um, about 50 um from its
19 registers near the south edge. That leaf is the tree builder's own, not
one that the tree stage moved.

Power by group
--------------

Sign-off's power at TT on the workload window:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 (mW)
     - candidate (mW)
     - release 1.1 (mW)
   * - clock tree
     - 7.29
     - 7.54
     - 7.49
   * - registers
     - 9.00
     - 9.06
     - 9.10
   * - combinational
     - 11.18
     - 10.47
     - 10.21
   * - of which hold repair cells
     - 0.98
     - 0.09
     - 0.10
   * - SRAMs
     - 22.66
     - 22.66
     - 22.66
   * - total
     - 50.12
     - 49.73
     - 49.46

Hold repair cells by stage
--------------------------

``scripts/hold_cells.py`` (``make own-checks``):

.. code-block:: text

   hold_cells: stage          cells  added
   hold_cells: clock tree      1116  +1116
   hold_cells: global route    1222   +106
   hold_cells: final           1334   +112
   hold_cells:   HB4xp67_ASAP7_75t_R        1334
   hold_cells: 1334 hold repair cells draw 0.100 mW of 49.456 mW (0.2 %)
   hold_cells: 1334 hold repair cells in the final database, at most 4000
   CHECK PASS hold_cells

The ECO's 10 ps repair margin cost 112 cells, against the candidate's 15 at
6 ps, and 0.012 mW.

Scan enable
-----------

``scripts/check_scan_enable.tcl`` (``make own-checks``):

.. code-block:: text

   check_scan_enable: SS latest arrival 6668.7 ps at u_input.pair_point[112]$_DFF_P_/SE, required by 10232.5 ps
   check_scan_enable: SS scan_en leaves its port at 5348.8 ps, and the tree to that pin takes 1319.9 ps of the 4883.7 ps allowed
   check_scan_enable: SS worst setup slack 3555.6 ps at u_input.g_word[3].point_hi[121]$_DFF_P_/SE
   check_scan_enable: SS scan_en leaves its port at 302.2 ps, and the tree to that pin takes 160.2 ps, against at least 69.0 ps needed
   check_scan_enable: SS worst hold slack 91.2 ps at u_input.head_hdr[0]$_DFF_P_/SE
   check_scan_enable: FF latest arrival 5926.2 ps at u_input.pair_point[112]$_DFF_P_/SE, required by 10126.3 ps
   check_scan_enable: FF scan_en leaves its port at 5208.6 ps, and the tree to that pin takes 717.6 ps of the 4917.7 ps allowed
   check_scan_enable: FF worst setup slack 4193.7 ps at u_input.g_word[2].point_hi[121]$_DFF_P_/SE
   check_scan_enable: FF scan_en leaves its port at 182.1 ps, and the tree to that pin takes 72.6 ps, against at least 41.2 ps needed
   check_scan_enable: FF worst hold slack 31.4 ps at u_input.head_hdr[6]$_DFF_P_/SE

Views
-----

``make views`` wrote and checked the GDS, the abstract, the Liberty models,
the netlist with its SPEF and the constraints of both modes, and each check
failed on its broken copy as it must, the netlist's copy with one unknown
cell included. The hand-off SDCs give sign-off's 1,208 port slacks in each
mode at SS and FF within 0.001 ps. The clock arrivals written into them
(``views_arrival``, ``func`` mode):

.. code-block:: text

   SS: clk      mean 325.483 ps, early 302.202 and late 348.763 ps at u_project.u_mul_xr.carry_row_s1[19]$_DFF_P_/CLK
   SS: ring_clk mean 122.736 ps, early 113.164 and late 132.312 ps at u_fifo.storage[3][36]$_DFFE_PP_/CLK
   FF: clk      mean 195.349 ps, early 182.060 and late 208.643 ps at u_point_buffer.g_slot[0].minima[22]$_DFF_P_/CLK
   FF: ring_clk mean 72.873 ps, early 67.582 and late 78.166 ps at u_fifo.storage[1][12]$_DFFE_PP_/CLK

The signal pins lie on the same edges and in the same regions as in
release 1.0, but the pin placer put them at other positions inside those
regions, because the netlist changed: for example ``pt_valid`` to
``hdr_ready`` now lie on M4 at 66.06 to 66.35 um on the west edge, where
release 1.0 had them on M6 at 84.50 to 85.01 um (``scripts/pin_map.py``).

SRAM paths at SS and FF
-----------------------

``scripts/sram_paths.tcl`` was run by hand on the final database with its
SPEF, one corner to a session; ``make signoff`` does not run it.

.. code-block:: text

   sram_paths: SS corner, func mode, slacks in ps
   sram_paths: SRAM                                clock input setup input hold read setup read hold
   sram_paths: u_input.u_queue_header.u_macro      266.9       616.6       79.7      692.7      90.7
   sram_paths: u_input.u_queue_point.u_macro       196.1       466.1      161.4      738.3      34.5
   sram_paths: u_recip.u_coef0.u_macro             241.5       430.3       97.4      769.3      45.1
   sram_paths: u_recip.u_coef1.u_macro             269.9       452.8       80.2      736.8      70.9
   sram_paths: u_record.u_batch0.u_macro           312.1       213.7       78.9      503.7     191.0
   sram_paths: u_record.u_batch1.u_macro           302.4       214.7       88.1      524.1     186.0
   sram_paths: u_record.u_batch2.u_macro           252.1       121.2       80.1      498.2     221.0
   sram_paths: u_record.u_batch3.u_macro           256.9       102.3       77.6      518.3     202.4
   sram_paths: every SRAM path keeps setup and hold at the SS corner
   sram_paths: FF corner, func mode, slacks in ps
   sram_paths: u_input.u_queue_header.u_macro      164.3       764.8       10.8      707.3     130.2
   sram_paths: u_input.u_queue_point.u_macro       124.3       675.6       58.1      734.9      98.2
   sram_paths: u_recip.u_coef0.u_macro             144.3       654.8       27.1      754.8      99.7
   sram_paths: u_recip.u_coef1.u_macro             161.7       667.8       14.3      734.6     115.3
   sram_paths: u_record.u_batch0.u_macro           191.0       571.4       15.5      620.8     184.3
   sram_paths: u_record.u_batch1.u_macro           188.0       572.3       18.4      630.4     182.5
   sram_paths: u_record.u_batch2.u_macro           152.4       518.6       17.3      599.0     198.3
   sram_paths: u_record.u_batch3.u_macro           156.3       509.4       15.5      610.9     190.9
   sram_paths: every SRAM path keeps setup and hold at the FF corner

Every SRAM path keeps positive setup and hold at both corners. The read
hold bound of the specification (SRAM clock offset, at least 30 ps) holds,
with 34.5 ps at SS. The input setup bound (at least 150 ps at the worse
corner) does not hold for ``u_record.u_batch2`` and ``u_record.u_batch3``:
121.2 and 102.3 ps at SS. The tree stage chose their stage on
``delaynet_48_clk`` with 151.0 and 162.4 ps, global route read 19.5 and
31.6 ps, and routing gave part of it back. The cause of the loss after the
tree stage was not traced, and the flow does not stop on the bound.

Own scripts
-----------

Every own script passed (``make own-checks``, run by ``make signoff``):

.. code-block:: text

   check_vt_mix: SLVT share 8.23 %, at most 32 %
   check_fanout: 80880 data nets, largest fanout 24 (net9915)
   hold_cells: 1334 hold repair cells in the final database, at most 4000
   check_grid_pads: PASS, every via pad on M4 to M7 is within its layer's width
   check_port_skew: clk       port        773    330.9    316.0    340.6      15.0
   check_port_skew: clk       port        773    198.5    190.1    209.8      11.3
   check_hold_margin: func at slow: worst hold slack 15.6 ps, margin 6.0 ps
   check_hold_margin: shift at slow: worst hold slack 33.5 ps, margin 6.0 ps
   check_hold_margin: func at fast: worst hold slack 9.1 ps, margin 6.0 ps
   check_hold_margin: shift at fast: worst hold slack 10.0 ps, margin 6.0 ps
   netlist_latency: patch_latency_cycles 28, at most 36
   netlist_latency: record_latency_cycles 5, at most 5
   scan_shift: SHIFT DONE 0 errors
   CHECK PASS reset_sim

The two ``check_port_skew`` lines are SS and FF. ``reset_sim`` passed on
the netlist and on the RTL. ``make signoff`` ended with status 0 at 07:57,
after 3 h 57 min. A second run of ``make own-checks`` in another clone at
007e213, started by hand beside it, printed the same lines.

Release run
-----------

Once the full run had written ``runs/signoff.csv``, that file and the
emptied pending list were committed (e80f275), and a clone at e80f275,
with the locked limits beside it and ``build/`` linked to the same build
folder, ran ``signoff run signoff/azolla_pcu.toml --release -j 8 --out
build/signoff/release`` on the same database, from 07:33 to 07:56, beside
the views and own scripts:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 182 s
   PASS  gatesim      24 of 24 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1189 s
   PASS  mutants      2 of 2 items passed, 1201 s
   PASS  rtl          7 of 7 items passed, 1336 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS azolla_pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not judged
---------------------

- ``antenna`` has nothing to judge, because the kit has no antenna rules,
  and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing listed
  in the configuration.
- The DRC deck ran on 76 of the die's 378 windows. The project's own via-pad
  check covers the power grid over the whole die.
- The static IR drop has an ideal feed over every M9 pin shape.
- Every figure that involves the SRAMs rests on their typical-only Liberty.
- No run times the block flat inside a top, so the 4 to 6 ps by which hold
  reads worse there is the specification's figure, not a measurement here.
