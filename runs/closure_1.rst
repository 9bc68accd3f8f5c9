Closure 1
=========

The first run of the whole block from a clean checkout, after the fixes for
the classes that Signoff 1 and Route 2 left open. It rebuilt every stage
from synthesis to GDS and ran the command in full in both modes, the
hand-off views and the project's own scripts. The post-route ECO stage ran
twice and finished neither time, so the database is the router's own, and
the block is not signed off.

Causes and fixes
----------------

**M6.W.2.** The deck's 14 markers lay 2.16 um apart along y = 47.26 um, the
centre line of an M8 strap of the SRAM grid, and 2.16 um is the pitch of that
grid's M5 straps. The grid joined each M5 strap to the M8 strap above it with
one stack of cuts as tall as the M8 strap, so every stack left an M6 pad
0.168 um wide and 1.536 um tall. M6 runs horizontally, and M6.W.2 limits the
vertical extent of an M6 shape to 640 nm. A KLayout query over the whole of
Route 2's GDS found 584 merged M6 shapes over that limit, at every M5/M8
crossing over every SRAM, so the deck's sample had seen only a few of them.
The SRAM grid's M5-to-M8 connection now takes at most four rows of cuts
(``flow/pdn.tcl``), which leaves pads 0.396 um tall.
``scripts/check_grid_pads.tcl`` holds every grid via pad on M4 to M7 to its
layer's limit over the whole die. It failed on Route 2's grid with 1,168 pads
of 1.51 to 1.54 um and passed on the new floorplan.

**Corner spacing on M3.** The marker sat between the M3 line end of the net
into ``u_input.head_hdr[224]/D`` and a patch of 18 x 23 nm that the router
had added to the scan-enable net's M3 stub, 13 nm below it. The router
counted 0 violations after its last iteration (DRT-0199). A fresh check of
the finished database with the router's own rules
(``drt::check_drc`` over a box around the place) reported the marker, as
sign-off's routing check does. Why the router's own count missed a marker
at its own patch was not traced inside the router. The first ECO attempt of this run
checked the router's database in 25 tiles with the same rules and rerouted
the nets of every marker with the repair's nets. The bare check reported 735
markers on 278 nets, most of them in rows along the edges of its own work
areas (y = 39.9, 67.8, 75.8, 111.7 and 147.6 um, for example), which
sign-off's routing check leaves out. Rerouting 263 nets left the router with
1,586 violations after its first pass, and in its third pass it stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_plane.u_add_bottom.nan_s1$_DFF_P_/SE does not have access point
   Error: eco.tcl, 237 DRT-1231

The pin's net (17 pins) had not been rerouted. The ECO now reroutes only the
repair's nets, and on DRT-1231 routes the named pin's net anew and tries
again. A marker that the router's count misses is therefore left to
sign-off's routing check in this run.

**Hold after routing.** Route 2 kept 0.7 ps of hold at FF from a 10 ps
repair margin at global route. The ECO repairs hold on the extracted
parasitics with a 6 ps margin (specification, Timing closure).

**Power window.** The power figure now covers the workload's measurement
window at full traffic (4,350 to 6,349 ns) rather than the whole run, whose
first 4,240 ns load the coefficient table with no points: 50.1 mW against
34.7 mW on Route 2's database.

Commands
--------

The checkout was a fresh clone with ``build/`` linked to an empty folder.
The stages to detailed routing ran at commit aa6f64a, the rest at later
commits that changed no input of those stages (only the ECO, view and
sign-off targets, documents and records):

.. code-block:: text

   make route                                   # aa6f64a, 8 threads, 1 h 51 min
   git pull; make signoff                       # 30e6d6d: ECO attempt 1, stopped on DRT-1231
   git pull; make signoff                       # c2fd94c: ECO attempt 2, stopped by hand after 47 min
   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
       NUM_CORES=8 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' finish
   signoff run signoff/azolla_pcu.toml -j 8 --record --out build/signoff/full
   make views; make own-checks
   signoff run signoff/azolla_pcu.toml -j 8 --release --out build/signoff/release

So the final database is the router's own with fill, not the ECO's, and
``make signoff`` did not run to its end in one piece. The last ``finish``
is the command that ``make final`` gives ORFS once the ECO database is in
place, run on the router's copy.

The ECO that did not finish
---------------------------

Its first step timed the router's database in sessions of their own:

.. code-block:: text

   ECO: before, the router's database (ps; counts of endpoints or pins)
     mode  corner setup WNS  setup TNS  hold WNS   hold TNS  holds  slew   cap
     func  slow        29.2        0.0       3.3        0.0      0     0     0
     func  fast       167.9        0.0      -8.1      -10.4      4     0     0
     shift slow       499.6        0.0      32.2        0.0      0     0     0
     shift fast       749.9        0.0      10.0        0.0      0     0     0

The repair then found 63 endpoints under the 6 ps hold margin, reached
+6.08 ps with 60 BUFx2 cells, and found no setup, slew or capacitance
violation. In the second attempt the router was asked to route only the 119
nets that the repair had changed, yet its first pass over the die counted
882 violations, nearly all on M1 and M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4
   Metal Spacing      288    492      0      2      0      0      0
   Short                0     28      2     15      0     19      1

Its second pass had brought them only to 803 after 90% of the die, so the
run was stopped. These violations were already in the router's database,
which the router had closed with 0 (DRT-0199); they lie largely in rows at
the same y values as the bare check's markers above. A first pass of the router over
the router's own database with nothing changed but the fill taken out, as
the ECO does it, counted nearly the same:

.. code-block:: text

   read_db 5_3_fillcell.odb; remove_fillers; detailed_route -droute_end_iter 1
   [INFO DRT-0199]   Number of violations = 776.
   Viol/Layer          M1     M2
   Metal Spacing      287    489

So about 776 of the ECO's 882 violations come with the database and not
from the repair. Why a fresh pass of the router counts them, while the main
route closed with 0 and sign-off's routing check passes the same database,
is the first thing to trace before the ECO runs again.

Results
-------

The command's verdict on the router's database:

.. code-block:: text

   SIGNOFF FAIL azolla_pcu (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and its lines for each miss:

.. code-block:: text

   fail hold/func/FF: -0.008134 ns (at least 0), scan_in[7] to u_patch.e4_cap[1]$_DFF_P_/SI; 4 of 24351 endpoints miss, by 0.01036 ns in all
   fail hold/func/TT: -0.002204 ns (at least 0), scan_in[7] to u_patch.e4_cap[1]$_DFF_P_/SI; 1 of 24351 endpoints miss, by 0.002204 ns in all
   fail slew/func/TT: 64.633 ps (at most 60), u_record.rec_rsp_valid$_SDFF_PN0_/CLK; 4 of 11683 pins over
   fail fanout/func/SS: 1 pins over; worst clkbuf_4_2_0_clk_regs/Y 25 (at most 24)

(the shift mode and the other corners repeat the same pins). Lock was not
applicable in the clone, which has no copy of the locked limits beside it;
``signoff --only lock,design`` in the project passes.

.. list-table::
   :header-rows: 1

   * - item
     - Signoff 1 / Route 2
     - Closure 1
   * - drc
     - 14 M6.W.2 markers (Route 1's GDS)
     - pass, 0 markers on 76 of 378 windows
   * - routing
     - 1 M3 corner-spacing marker
     - pass, 0 markers
   * - lvs
     - pass
     - pass
   * - setup WNS at SS
     - +27.8 ps
     - +29.2 ps
   * - hold WNS at FF
     - +0.66 ps
     - -8.1 ps (4 endpoints)
   * - clock-pin slew at TT
     - 58.6 ps
     - 64.6 ps (4 pins)
   * - largest fanout
     - 24
     - 25 (one clock leaf)
   * - power on the workload window
     - 50.1 mW (window), 34.7 mW (whole run)
     - 50.1 mW
   * - static IR drop
     - 0.45%
     - 0.69%
   * - placed cells, cell area
     - 94,661, 12,885 um2
     - 95,095, 12,916 um2
   * - utilization
     - 57.5%
     - 57.6%

The hold miss is the one the ECO exists to repair. The clock slew and fanout
misses are new. Both come from the tree stage, whose result changed with
the placement (this run placed on 8 threads, Route 2 on 4). The tree
builder made a leaf of 25 registers in ``u_input``, and the tree script
moved five late port registers of the record and input units up onto
``clknet_2_3_0_clk_regs``, where the edges at TT are slower than 60 ps.
``CTS_CLUSTER_SIZE`` is now 20 for the next run. The move still needs a
bound on the slew of the net that it moves a register onto.

Views and the project's scripts
-------------------------------

``make views`` built and checked every view from the router's database. The
hand-off SDCs, read in plain OpenSTA, gave all 1,208 port slacks of
sign-off's run within 0.001 ps in each mode and corner, and each check
failed once on its broken copy. ``make own-checks`` passed every script:

.. list-table::
   :header-rows: 1

   * - script
     - figure
   * - ``check_vt_mix.py``
     - SLVT 7.26% of cells (at most 32%)
   * - ``check_fanout.py``
     - data nets 24 loads at most (``net9988``); the clk tree's largest
       fanout is 25, which the script exempts as a clock
   * - ``check_grid_pads.tcl``
     - no grid via pad over its layer's width on M4 to M7
   * - ``check_port_skew.tcl``
     - port registers within 24.4 ps of the mean at SS, 14.1 ps at FF
   * - ``netlist_latency.py``
     - patch latency 28 cycles, record latency 5 cycles, on the final
       netlist
   * - ``scan_shift.py``
     - all 32 chains shift with 0 errors
   * - ``reset_sim.py``
     - no control output unknown after reset, netlist and RTL

Release run
-----------

``signoff run --release`` on the same database, with the release bars:

.. code-block:: text

   SIGNOFF FAIL azolla_pcu (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check now passes against ``runs/signoff.csv``, and the three
misses are those of the full run. Release 1.0 is therefore not cut from this
database.

Not run or not judged
---------------------

- The ECO stage did not finish, so its after-repair timing table does not
  exist for this run.
- Lock was not applicable in the clone (see above).
- The DRC deck ran on 76 of the 378 windows that sign-off draws. The grid
  pad check covers the M6.W.2 class over the whole die.

