Hold 2: SRAM clock offset and delay cells
=========================================

These runs rebuild the tree stage from release 1.0's placed database (Closure
3) with two changes: hold repair may use the platform's delay cells, and each
SRAM is clocked early by the hold its inputs need (specification, SRAM clock
offset). Each run is judged at the end of the tree stage, before any global
route. The scan chains are still those of release 1.0.

Delay cells
-----------

``flow/repair.tcl`` splits each repair into a setup pass and a hold pass,
and frees HB1xp67 to HB4xp67 (RVT) for the hold pass only. The repair picks
one cell for the whole pass, and it chose HB4xp67_ASAP7_75t_R every time:

.. code-block:: text

   [INFO RSZ-0046] Found 6273 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6170 hold buffers.
   Hold repair: 6170 cells in the design
     HB4xp67_ASAP7_75t_R        6169

HB4xp67 is 1.4 times the area of BUFx2 (0.102 against 0.073 um2) and gives
several times its delay, so about half as many cells mend the same shortfall.

SRAM clock offset
-----------------

The first script moved each SRAM's buffer up the tree and placed it beside
its tap. On four SRAMs the long wire from there to the SRAM ate the gain,
and the review of the offset (design review, C1 to C7) found that the climb
stopped too early. Four more runs led to the script as it stands:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - SRAM inputs short of hold (pins, ns)
     - port registers from the mean (ps)
     - outcome
   * - a
     - buffer beside the tap, climb while it pays
     - 669, 48.4
     - 26.5
     - four SRAMs gained nothing
   * - d
     - buffer beside the SRAM, climb to the root
     - 18, 0.2
     - 119.6
     - stubs on the tree's delay chain delayed its registers
   * - e
     - buffer beside the tap net's nearest load, climb to the root
     - not run to the end
     -
     - the north SRAMs lost 136 ps on their wire and gained nothing
   * - f
     - tap buffer beside the tap net's nearest load, and a pin buffer
       beside the SRAM
     - 0, 0.0
     - 26.2
     - kept

Run f took these stages:

.. code-block:: text

   SRAM clocks: u_input.u_queue_header.u_macro takes stage 6, on delaynet_61_clk
   SRAM clocks: u_input.u_queue_point.u_macro takes stage 9, on delaynet_58_clk
   SRAM clocks: u_recip.u_coef0.u_macro takes stage 6, on delaynet_61_clk
   SRAM clocks: u_recip.u_coef1.u_macro takes stage 5, on delaynet_62_clk
   SRAM clocks: u_record.u_batch0.u_macro takes stage 3, on clk_regs
   SRAM clocks: u_record.u_batch1.u_macro takes stage 3, on clk_regs
   SRAM clocks: u_record.u_batch2.u_macro takes stage 5, on delaynet_62_clk
   SRAM clocks: u_record.u_batch3.u_macro takes stage 5, on delaynet_62_clk
   SRAM clocks, after the climb (ps)
     SRAM                               clock SS clock FF input setup input hold read setup read hold
     u_input.u_queue_header.u_macro        259.7    155.2       572.2       23.1      681.9     102.0
     u_input.u_queue_point.u_macro         253.0    165.9       408.8       22.6      672.2      84.2
     u_recip.u_coef0.u_macro               245.6    144.0       357.5       38.9      753.6      47.0
     u_recip.u_coef1.u_macro               272.4    160.4       377.7       24.3      735.1      66.7
     u_record.u_batch0.u_macro             355.6    217.5       237.7       22.7      481.3     228.9
     u_record.u_batch1.u_macro             362.7    223.2       248.5       19.7      482.9     234.3
     u_record.u_batch2.u_macro             281.5    167.5       235.6       23.2      525.3     235.1
     u_record.u_batch3.u_macro             287.1    172.0       216.4       19.1      544.8     227.4

The SRAMs now clock 51 to 111 ps ahead of where they hung before (at FF),
with at least 216 ps of input setup and 47 ps of read hold at the worse
corner. The register mean is unchanged (218.6 ps at FF).

Results at the end of the tree stage
------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - SRAM inputs short (ns)
     - scan inputs short (ns)
     - data inputs short (ns)
     - hold cells
     - cells
     - area (um2)
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
   * - Closure 3
     - 59.5
     - 38.5
     - 25.1
     - 12,249 BUFx2
     - 94,885
     - 12,901.0
     - 1.4
     - 6.4
   * - a
     - 48.4
     - 38.8
     - 25.4
     - 6,170 HB4xp67
     -
     - 12,637.8
     - 1.4
     - 9.1
   * - f
     - 0.0
     - 38.8
     - 25.4
     - 4,905 HB4xp67
     - 87,550
     - 12,510.6
     - 1.4
     - 9.3

The shortfalls are summed against the 10 ps margin before repair, at FF with
placement parasitics. Closure 3's are from ``scripts/hold_shortfall.tcl``
(run record Hold 1). Scan inputs are now the largest part, which the scan
stitching takes next (run record Hold 3).

Not run
-------

Runs b and c, two intermediate versions of the climb, were stopped during
the tree stage once their logs showed the faults that runs d and e then
addressed. Run e was stopped before hold repair. No global route was run on
these databases.
