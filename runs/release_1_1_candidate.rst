Release 1.1, candidate
======================

This is the clean run of release 1.1's candidate database. A fresh clone at commit
183e0ac, with ``build/`` linked to an empty folder, ran one ``make
signoff``. It rebuilt every stage from synthesis to GDS, the post-route ECO
included, ran the sign-off command in full in both modes with
``--record``, and then built the hand-off views and ran the project's own
scripts. The flow is that of the run records Hold 2 to Hold 4 with the two
fixes of the run record Release 1.1, first build: the scan order keeps each
chain's last flop, and a late clock buffer far from its registers goes to
them. The RTL, the outline, the pin map and every limit are release 1.0's.

Commands
--------

.. code-block:: text

   git clone ... azolla-r12 && cd azolla-r12   # commit 183e0ac
   ln -s /var/cache/azolla-r12-build build     # an empty folder
   make signoff                                # 4 threads to placement, 8 for the tree and
                                               # the final stage, 12 for routing and the ECO

A start at 5913b07, with the scan fix alone, was stopped during placement
when the slew fix was added. This record covers only the run at 183e0ac,
which started at 17:02.

Tree and global route
---------------------

The flow's stage reports (``4_1_cts.log``, ``5_1_grt.log``) against the
first build at d0170d2, whose stages up to global route equal the run
record Hold 3:

.. list-table::
   :header-rows: 1

   * - figure
     - first build
     - release 1.1
   * - scan crossings; late captures before and after reordering
     - 122; 66 and 0
     - 122; 66 and 18
   * - SI pins under the 10 ps margin, before and after reordering
     - 225 and 170
     - 225 and 175
   * - late clock buffers placed at their registers
     - none (one 98.8 um away)
     - one, 99.1 um from its parent
   * - hold repair at the tree stage: endpoints, cells
     - 1,405, 1,125
     - 1,409, 1,132
   * - port registers from their clock's mean, tree stage
     - at most 28.9 ps
     - at most 28.8 ps
   * - largest clock-net fanout, tree stage
     - 24
     - 24
   * - hold repair at global route: endpoints, cells in all
     - 71, 1,187
     - 76, 1,200
   * - setup WNS at SS, hold WNS at FF, global route
     - +0.6 ps, +9.9 ps
     - +2.5 ps, +10.0 ps
   * - cells, cell area, global route
     - 83,963, 12,152.8 um2
     - 83,962, 12,152.8 um2
   * - port registers from their clock's mean, global route
     - at most 24.5 ps
     - at most 24.4 ps
   * - global route overflow
     - 0
     - 0

With the last flop of each chain held at its end, 18 crossings still
capture on a flop clocked later than the launching one, one each in 18
chains, where the run that holds the last flop is not the earliest. Hold
repair covers them. The tree stage's netlist was compared with the
detailed-placement netlist by the same one-off tracing of logic inputs as
in the first build: no logic input moved. The stages up to global route
took 31 minutes.

The SRAMs keep their bounds at global route, as in Hold 3, except that the
read hold of ``u_recip.u_coef1`` reads 23.1 ps at the worse corner against
the 30 ps bound of the tree stage; it is still above the 10 ps hold margin,
and the final figures are under SRAM paths below (``5_1_grt.log``):

.. code-block:: text

   Global route, SRAM clocks (ps)
     SRAM                               clock SS clock FF input setup input hold read setup read hold
     u_input.u_queue_header.u_macro        262.2    156.8       499.0       29.3      686.9      85.4
     u_input.u_queue_point.u_macro         258.4    170.8       359.1       28.2      676.9      74.3
     u_recip.u_coef0.u_macro               286.3    171.1       423.7       18.5      753.4      33.5
     u_recip.u_coef1.u_macro               278.9    164.9       413.7       25.4      760.4      23.1
     u_record.u_batch0.u_macro             361.1    221.6       195.3       13.5      475.3     225.6
     u_record.u_batch1.u_macro             370.2    229.1       228.6       16.8      479.4     232.5
     u_record.u_batch2.u_macro             287.1    171.6       198.1       26.8      529.6     223.3
     u_record.u_batch3.u_macro             294.7    177.6       180.1       21.5      548.0     216.9

Detailed route and ECO
----------------------

The router closed in five passes, 16,288, 1,455, 669, 8 and 0 violations,
in 39 minutes on 12 threads with a peak of 33.0 GB. Detailed routing ended
at 18:12. The ECO timed the router's database on its own extraction, in a
session for each mode and corner. No endpoint misses hold, but 15 lie under
the ECO's 6 ps margin, so the hold pass added 15 HB4xp67 cells and the ECO
routed the die again from its guides (``5_4_eco.log``):

.. code-block:: text

   ECO: before, the router's database (ps; counts of endpoints or pins)
     mode  corner setup WNS  setup TNS  hold WNS   hold TNS  holds  slew   cap
     func  slow        20.2        0.0       2.2        0.0      0     0     0
     func  fast       173.9        0.0       2.3        0.0      0     0     0
     shift slow       506.1        0.0      23.3        0.0      0     0     0
     shift fast       749.8        0.0       8.9        0.0      0     0     0
   [INFO RSZ-0046] Found 15 endpoints with hold violations.
   Hold repair: 1215 cells in the design
     HB4xp67_ASAP7_75t_R        1215
   ECO: after (ps; counts of endpoints or pins)
     mode  corner setup WNS  setup TNS  hold WNS   hold TNS  holds  slew   cap
     func  slow        19.6        0.0       2.3        0.0      0     0     0
     func  fast       173.4        0.0       4.2        0.0      0     0     0
     shift slow       500.2        0.0      23.4        0.0      0     0     0
     shift fast       747.1        0.0       8.9        0.0      0     0     0
   ECO: 15 cells added, 0 resized or moved, 0 removed, 30 nets changed, 84287 wires routed anew

The ECO's router counted 16,194, 1,509, 648, 5 and 0 violations, with no
DRT-1231. Fill, the final report and the GDS ended at about 19:00. The
worst hold after the ECO, +2.3 ps at SS and +4.2 ps at FF, lies under the
ECO's 6 ps margin but above zero: the reroute moves other wires too, and the
ECO repairs only once. The final database is drawn in ``release_1_1_candidate.png`` by
``scripts/layout_picture.py`` at 600 pixels: flops coloured by unit, other
cells grey, SRAMs dark grey with their pin edge in yellow.

.. image:: release_1_1_candidate.png

Sign-off run
------------

``make signoff`` then ran ``signoff run signoff/azolla_pcu.toml -j 8
--record --out build/signoff/full`` on the final database, from about 19:00
to 19:13. Every check that applies passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 140 s
   PASS  slack        42 of 42 items passed, 156 s
   PASS  clocks       16 of 16 items passed, 538 s
   PASS  gatesim      24 of 24 items passed, 566 s
   PASS  power        4 of 4 items passed, 605 s
   PASS  ir           2 of 2 items passed, 746 s
   PASS  drc          3 of 3 items passed, 798 s
   PASS  rtl          7 of 7 items passed, 806 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS azolla_pcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the report against release 1.0 (Closure 3)
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - setup WNS at SS, ``func`` and ``shift``
     - +26.5, +345.4 ps
     - +19.6, +335.8 ps
   * - hold WNS at FF, TT, SS
     - +2.5, +10.9, +14.0 ps
     - +4.2, +6.0, +2.3 ps
   * - clock-pin slew at TT
     - 48.2 ps
     - 35.6 ps
   * - port skew figure of the report
     - 21.0 ps
     - 30.2 ps
   * - cells in the final database, cell area
     - 95,196, 12,923.9 um2
     - 83,977, 12,154.3 um2
   * - utilization
     - 57.6%
     - 55.4%
   * - static IR drop
     - 0.69% (VDD)
     - 0.72%
   * - coverage, mutants
     - 98.8% / 96.8%, 100%
     - 98.8% / 96.8%, 100%

The report's port skew figure, 30.2 ps, is over the 30 ps of the
specification, while the clocks check passes and the project's own script
gives 23.0 ps at SS and 15.4 ps at FF for the port registers against their
mean. How sign-off forms that figure was not read; it is listed as open in
README.

Power by group
--------------

Sign-off's power at TT on the workload window, against the baseline of the
run record Hold 1:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 (mW)
     - release 1.1 (mW)
     - change (mW)
   * - clock tree
     - 7.29
     - 7.54
     - +0.25
   * - registers
     - 9.00
     - 9.06
     - +0.06
   * - combinational
     - 11.18
     - 10.47
     - -0.71
   * - of which hold repair cells
     - 0.98
     - 0.09
     - -0.89
   * - SRAMs
     - 22.66
     - 22.66
     - 0.00
   * - total
     - 50.12
     - 49.73
     - -0.39

The clock tree draws a little more, for the SRAM clock buffers and the late
and port-register buffers; the hold cells' 0.89 mW comes back in the
combinational group.

Hold repair cells by stage
--------------------------

``scripts/hold_cells.py`` (``make own-checks``):

.. code-block:: text

   hold_cells: stage          cells  added
   hold_cells: clock tree      1132  +1132
   hold_cells: global route    1200    +68
   hold_cells: final           1215    +15
   hold_cells:   HB4xp67_ASAP7_75t_R        1215
   hold_cells: 1215 hold repair cells draw 0.088 mW of 49.728 mW (0.2 %)
   hold_cells: 1215 hold repair cells in the final database, at most 4000
   CHECK PASS hold_cells

Against release 1.0's 12,249, +249 and +53 (12,551 BUFx2 and BUFx6f cells),
release 1.1 has 1,132, +68 and +15 (1,215 cells). Hold repair had HB1xp67 to
HB4xp67 (RVT) to choose from in its hold passes only, and took
HB4xp67_ASAP7_75t_R every time. No hold cell drives an SRAM pin (the hold
cells of the final database counted by the pins that they drive).

SRAM paths at SS and FF
-----------------------

``scripts/sram_paths.tcl`` times the final database with its SPEF in the
``func`` mode, one corner to a session, and gives each SRAM's late clock pin
arrival and the worst slack into its input pins and out of its read port.
It was run by hand on this database; ``make signoff`` does not run it. On
the first build's database with the clock cut to 300 ps it failed on 13
negative slacks, as it must.

.. code-block:: text

   sram_paths: SS corner, func mode, slacks in ps
   sram_paths: SRAM                                clock input setup input hold read setup read hold
   sram_paths: u_input.u_queue_header.u_macro      247.7       543.7       88.4      682.0      97.9
   sram_paths: u_input.u_queue_point.u_macro       207.2       367.8      156.6      710.9      55.1
   sram_paths: u_recip.u_coef0.u_macro             270.4       448.5       69.0      749.5      57.0
   sram_paths: u_recip.u_coef1.u_macro             263.9       440.4       76.3      756.8      46.2
   sram_paths: u_record.u_batch0.u_macro           339.6       263.7       84.2      452.2     238.9
   sram_paths: u_record.u_batch1.u_macro           340.4       293.5      112.5      459.7     239.4
   sram_paths: u_record.u_batch2.u_macro           273.7       270.4       82.6      472.5     239.6
   sram_paths: u_record.u_batch3.u_macro           284.2       251.3       74.2      486.6     225.3
   CHECK PASS sram_paths
   sram_paths: FF corner, func mode, slacks in ps
   sram_paths: u_input.u_queue_header.u_macro      149.9       722.9       22.0      707.6     129.3
   sram_paths: u_input.u_queue_point.u_macro       133.7       616.1       54.6      713.0     110.7
   sram_paths: u_recip.u_coef0.u_macro             162.3       666.3       11.1      745.5     103.4
   sram_paths: u_recip.u_coef1.u_macro             157.5       659.9       16.8      750.7      95.8
   sram_paths: u_record.u_batch0.u_macro           208.3       560.0       14.6      595.3     209.2
   sram_paths: u_record.u_batch1.u_macro           208.9       585.7       24.9      599.8     209.2
   sram_paths: u_record.u_batch2.u_macro           165.0       561.5       19.7      584.9     205.7
   sram_paths: u_record.u_batch3.u_macro           173.6       559.8       13.1      592.0     202.1
   CHECK PASS sram_paths

Every SRAM keeps setup and hold into its inputs and out of its read port at
both corners. The offset bounds of the specification (SRAM clock offset)
hold on the routed database: the least input setup slack is 251.3 ps at SS
(at least 150 ps) and the least read hold slack 46.2 ps at SS (at least
30 ps).

Scan enable
-----------

``scripts/check_scan_enable.tcl`` (``make own-checks``) times ``scan_en``
in the shift constraints on the final database with its SPEF, at SS and FF,
against the bound that the specification derives from the tester's shift
protocol (Scan chains): the tree may take about 4.8 to 4.9 ns from the port
to a pin, less that pin's clock lead on the mean.

.. code-block:: text

   check_scan_enable: SS latest arrival 6610.5 ps at u_project.u_mul_xs.u_cg_stage1.u_icg/SE, required by 10122.3 ps
   check_scan_enable: SS scan_en leaves its port at 5358.8 ps, and the tree to that pin takes 1251.7 ps of the 4763.5 ps allowed
   check_scan_enable: SS worst setup slack 3511.8 ps at u_project.u_mul_xs.u_cg_stage1.u_icg/SE
   check_scan_enable: SS hold: 11675 of 11675 scan flop and 119 of 119 clock gate SE pins timed
   check_scan_enable: SS earliest arrival 466.0 ps at u_patch.e3_cap[1]$_DFF_P_/SE, required after 374.6 ps
   check_scan_enable: SS scan_en leaves its port at 312.9 ps, and the tree to that pin takes 153.1 ps, against at least 61.7 ps needed
   check_scan_enable: SS worst hold slack 91.4 ps at u_patch.e3_cap[1]$_DFF_P_/SE
   check_scan_enable: FF latest arrival 5880.7 ps at u_input.g_word[1].point_hi[86]$_DFF_P_/SE, required by 10111.8 ps
   check_scan_enable: FF scan_en leaves its port at 5216.9 ps, and the tree to that pin takes 663.8 ps of the 4894.9 ps allowed
   check_scan_enable: FF worst setup slack 4208.8 ps at u_project.u_mul_xs.u_cg_stage1.u_icg/SE
   check_scan_enable: FF hold: 11675 of 11675 scan flop and 119 of 119 clock gate SE pins timed
   check_scan_enable: FF earliest arrival 269.0 ps at u_patch.e3_cap[1]$_DFF_P_/SE, required after 233.5 ps
   check_scan_enable: FF scan_en leaves its port at 189.5 ps, and the tree to that pin takes 79.5 ps, against at least 44.0 ps needed
   check_scan_enable: FF worst hold slack 35.5 ps at u_patch.e3_cap[1]$_DFF_P_/SE

The worst ``scan_en`` arrival is 6,610.5 ps at SS, at a clock-gate test
enable, 1,251.7 ps after the port of the 4,763.5 ps allowed, and 5,880.7 ps
at FF; the worst slacks are +3,511.8 ps (setup) and +91.4 ps (hold) at SS,
and +4,208.8 ps and +35.5 ps at FF. Every one of the 11,675 scan flop and
119 clock-gate SE pins was timed at both corners.

Views and own scripts
---------------------

``make views`` and ``make own-checks`` ran after the full sign-off run, as
part of ``make signoff``. The clock arrivals written into the hand-off SDCs
(``views_arrival``, ``func`` mode):

.. code-block:: text

   SS: clk      mean 335.847 ps, early 312.893 and late 358.801 ps at u_input.g_word[2].point_lo[119]$_DFF_P_/CLK
   FF: clk      mean 203.207 ps, early 189.494 and late 216.917 ps at u_patch.e4_sum[90]$_DFF_P_/CLK
   FF: ring_clk mean 73.079 ps, early 67.825 and late 78.334 ps at u_fifo.storage[1][30]$_DFFE_PP_/CLK

Views
^^^^^

``make views`` wrote and checked the GDS, the abstract, the Liberty models
and the netlist with its SPEF, and each check failed on its broken copy as
it must, until the netlist's broken copy: the Makefile made it by renaming
the first BUFx2_ASAP7_75t_R instance, and release 1.1 has none (its hold
cells are HB4xp67), so the copy was not broken, the check passed on it, and
``make views`` stopped with an error before the constraint checks
(``views_check_sdc``) and ``views_figures``. ``make signoff`` went on to
the own scripts and ended with status 2 after 2 h 22 min, at 19:24. The
Makefile now renames the first cell of any kind and checks that the copy
differs. A ``make views`` with that Makefile was started on the same
database afterwards; its result is not part of this record.

Own scripts
^^^^^^^^^^^

Every own script passed (``make own-checks``):

.. code-block:: text

   check_vt_mix: SLVT share 8.29 %, at most 32 %
   check_fanout: 81897 data nets, largest fanout 24 (net9988)
   hold_cells: 1215 hold repair cells in the final database, at most 4000
   check_grid_pads: PASS, every via pad on M4 to M7 is within its layer's width
   check_port_skew: clk       port        728    335.7    316.9    358.7      23.0
   check_port_skew: clk       port        728    201.6    192.5    217.1      15.4
   netlist_latency: patch_latency_cycles 28, at most 36
   netlist_latency: record_latency_cycles 5, at most 5
   scan_shift: SHIFT DONE 0 errors
   CHECK PASS reset_sim

The two ``check_port_skew`` lines are SS and FF. ``reset_sim`` passed on
the netlist and on the RTL.

Release run
-----------

Once the full run had written ``runs/signoff.csv``, the same work tree,
which has the locked limits beside it, ran ``signoff run
signoff/azolla_pcu.toml --release -j 8 --out build/signoff/release`` on the
same database, from 19:14 to about 19:28, beside the views and own scripts:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 135 s
   PASS  rtl          7 of 7 items passed, 811 s
   PASS  drc          3 of 3 items passed, 822 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS azolla_pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the report with the ``runs/signoff.csv`` that the
full run had just written, which is committed with this record.

Not released
------------

The sign-off command passes this database in full and with ``--release``,
and every target of release 1.1 is met on it: 1,215 hold repair cells (at
most 4,000), 83,977 cells and 12,154 um2 (below 95,196 and 12,924 um2),
49.7 mW (below 50.1 mW). Release 1.1 is still not declared, because its
``make signoff`` ended with status 2 and the hand-off constraint checks did
not run in it. A clean ``make signoff`` at the commit that fixes the views'
self-test, and ``--release`` on its database, are still owed.

Not run or not judged
---------------------

- ``antenna`` has nothing to judge, because the kit has no antenna rules,
  and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing listed
  in the configuration.
- The DRC deck ran on 76 of the die's 378 windows. The project's own via-pad
  check covered the power grid over the whole die.
- Every figure that involves the SRAMs rests on their typical-only Liberty
  and is an estimate.
- The sign-off report's port skew figure, 30.2 ps, is over the 30 ps of the
  specification while the clocks check passes; how the command forms it was
  not read.
