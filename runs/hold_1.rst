Hold 1: release 1.0 baseline
============================

Release 1.0 (Closure 3, commit 6369bf3) signs off with 95,196 routed cells,
of which 12,551 were added by hold repair. This record counts those cells by
stage, splits the block's power by group, and finds where the hold shortfall
comes from. Release 1.1 is measured against these tables.

Hold repair cells by stage
--------------------------

``scripts/hold_cells.py`` counts the instances that hold repair named in the
databases of Closure 3's clean run.

.. code-block:: text

   hold_cells: stage          cells  added
   hold_cells: clock tree     12249 +12249
   hold_cells: global route   12498   +249
   hold_cells: final          12551    +53
   hold_cells:   BUFx2_ASAP7_75t_R         12547
   hold_cells:   BUFx6f_ASAP7_75t_R            4
   hold_cells: 12551 hold repair cells draw 0.977 mW of 50.122 mW (1.9 %)
   CHECK FAIL hold_cells

The check fails on release 1.0, as it must, because its limit of 4,000 is
release 1.1's target. Four of the cells were later upsized by setup repair.

Power by group
--------------

Power is sign-off's figure at TT on the workload window (2,000 ns of full
traffic after the coefficient load), with the SRAMs at their typical Liberty
power, so the SRAM share is an estimate.

.. list-table::
   :header-rows: 1

   * - group
     - power (mW)
     - share
   * - clock tree (buffers, clock gates, dummy loads)
     - 7.29
     - 14.5%
   * - registers
     - 9.00
     - 18.0%
   * - combinational
     - 11.18
     - 22.3%
   * - of which hold repair cells
     - 0.98
     - 1.9%
   * - SRAMs
     - 22.66
     - 45.2%
   * - total
     - 50.12
     -

The hold cells cost little power themselves, because most sit on scan inputs
and on SRAM inputs that toggle rarely. Their cost is area (893 um2 of the
12,924 um2 of standard cells), the cells that the router must reach, and the
eight copies of the block.

Where the shortfall comes from
------------------------------

``scripts/hold_shortfall.tcl`` reads Closure 3's tree-stage database, takes
out its 12,249 hold cells and times hold at FF with placement parasitics
against the 10 ps margin of the repair.

.. code-block:: text

   hold_shortfall: hold shortfall at FF against a 10 ps margin
     sram     874 pins     59.5 ns
     scan    3986 pins     38.5 ns
     data    1611 pins     25.1 ns
   hold_shortfall: scan links by shared clock path
     link      links under margin shortfall (ns)
     leaf       4413            0            0.0
     branch     1838           54            0.1
     crossing   5392         3905           38.6

SRAM inputs take half of the shortfall. Every SRAM input needs 50 ps of hold,
and each SRAM is clocked 22 to 76 ps after the mean of the registers at FF,
because it hangs on a buffer beside a leaf buffer with a long wire to its
pin. Its input setup and read paths have hundreds of ps to spare:

.. code-block:: text

   SRAM                               clock SS clock FF input setup input hold read setup read hold
   u_input.u_queue_header.u_macro        400.7    240.8       703.9      -67.2      532.1     210.0
   u_input.u_queue_point.u_macro         420.4    265.8       602.2      -83.3      494.1     232.0
   u_recip.u_coef0.u_macro               409.5    250.5       511.3      -74.3      588.6     182.5
   u_recip.u_coef1.u_macro               412.9    253.6       510.2      -74.2      586.5     177.3
   u_record.u_batch0.u_macro             435.4    276.6       313.2      -39.6      397.1     285.0
   u_record.u_batch1.u_macro             454.3    294.9       335.2      -55.8      386.4     302.4
   u_record.u_batch2.u_macro             433.1    273.4       378.4      -87.9      364.9     335.1
   u_record.u_batch3.u_macro             450.7    290.6       370.6     -106.0      371.8     339.5

The register mean is 366.7 ps at SS and 218.5 ps at FF.

Scan links fail where a chain crosses from one clock-gate branch to another.
A link between two flops on one leaf net never fails, and a link inside one
branch rarely does. Across branches, 72% of the links fail, by 10 ps on
average, whether the capturing flop is clocked later or not, because the two
clock paths share only the top of the tree and the 5% derate applies to the
rest of both. The location stitch of release 1.0 crosses branches on 5,392 of
its 11,643 links.

Data inputs take the last fifth, spread over 1,611 short register-to-register
paths between branches.

Routing's share of the hold margin
----------------------------------

At global route the flow read hold at FF as +7.3 ps. On the routed database,
extracted as sign-off does, the ECO read -0.4 ps in the ``func`` mode at FF.
Routing thus took about 7.7 ps at the worst endpoint, and the 10 ps margin
before routing cannot be lowered on this evidence.

Commands
--------

.. code-block:: text

   python3 scripts/hold_cells.py --results RESULTS --power SIGNOFF/power
   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=WORK \
       run RUN_SCRIPT=$PWD/scripts/hold_shortfall.tcl

``RESULTS`` and ``WORK`` are the flow results and work folders of Closure 3's
clean run, and ``SIGNOFF`` its full sign-off run. The power table is from that
run's report.
