Closure 2
=========

The second run of the whole block from a clean checkout, after the fixes for
the three classes that Closure 1 left open. One ``make signoff`` rebuilt
every stage from synthesis to GDS, the post-route ECO included, ran the
command in full in both modes, and then the hand-off views and the
project's own scripts.

Causes and fixes
----------------

**Clock fanout.** The tree builder gave ``clkbuf_4_2_0_clk_regs`` 25
register pins against the SDC's fanout limit of 24, which sign-off holds
clock nets to. ``CTS_CLUSTER_SIZE = 20``, set after Closure 1, was taken out
untried, because the split below covers the limit for any tree. The tree
script (``flow/post_cts.tcl``) now walks every clock net through buffers and
clock gates and splits any buffer with more than 24 loads: a second buffer
of the same size, beside the first and on its input net, takes the half of
the loads that lies farther along the longer side of their box. The script
stops if a clock net is still over the limit. In this run it split that one
buffer (13 of the 25 pins moved) and left 23 as the largest clock fanout.

**Clock-pin slew.** Closure 1's tree script moved port registers more than
25 ps late up onto the net above their leaf buffer. That saved a stage, but
hung their long wire on a net that also drives leaf buffers, and four clock
pins of the record unit read 64.6 ps at TT. Two other fixes were tried on
Closure 1's placement with the tree stage alone. A buffer of the leaf's size
beside the leaf, driving only the late registers, brought them from +28.9 to
+28.0 ps; the same buffer placed at the registers made them +32.9 ps, since
its input wire loaded the net above. The wire out to the registers is most
of their delay, so the script now gives the late registers a copy of the
buffer two stages above them, beside it and on its input net. They skip the
leaf stage as before, but their wire hangs on a buffer that drives only
them.

**ECO routing.** Closure 1 stopped the ECO's router after its second pass at
803 violations. This run let it go on, and the router stopped itself twice
on DRT-1231 at scan pins of flops that the repair had not touched (below).
The ECO now destroys every signal wire once the repair has changed anything
and routes the die again from its guides, as the main route does. Every net
keeps its guides in the routed database (95,496 of 95,496 here), and global
routing updates those of the changed nets.

Commands
--------

The checkout was a fresh clone at commit 7924329 with ``build/`` linked to
an empty folder:

.. code-block:: text

   make signoff          # 7924329, 8 threads from the tree stage on
   # stopped by hand in the ECO's second routing attempt (see below)
   git pull              # 8749976: the ECO routes the die again from its guides
   make signoff          # continues from the ECO stage

The commits between 7924329 and 8749976 change only the specification and
``flow/eco.tcl``, so the second ``make signoff`` rebuilt only the ECO stage
and what follows it.

Tree, global route and detailed route
-------------------------------------

The tree stage split ``clkbuf_4_2_0_clk_regs`` (25 pins, 13 moved) and gave
three groups of late port registers their own buffer: four record-port
registers at +28.9 ps and ``u_project.u_mul_ys.exponent_s2[1][1]`` at
+33.4 ps, and ``u_rst_clk.rst_n`` at +25.2 ps, which the second pass then
found 31.1 ps early and delayed. The stage reports of the flow
(``4_1_cts.log``, ``5_1_grt.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - Closure 1
     - Closure 2
   * - port registers from their clock's mean, tree stage
     - at most 25.5 ps
     - at most 22.6 ps
   * - port registers from their clock's mean, global route
     - at most 25.5 ps
     - at most 21.2 ps
   * - largest clock-net fanout, tree stage
     - 25
     - 23
   * - setup WNS at SS, global route
     - +0.8 ps
     - +0.6 ps
   * - hold WNS at FF, global route
     - +7.7 ps
     - +7.3 ps
   * - cells, cell area, global route
     - 95,095, 12,916 um2
     - 95,143, 12,920 um2
   * - detailed route passes (DRT-0199)
     - 16,110, 1,582, 851, 18, 0
     - 16,280, 1,550, 812, 14, 0
   * - detailed route, 8 threads
     - 1 h 12 min
     - 1 h 9 min

The ECO's first step timed the router's database on its own extraction, in
a session for each mode and corner:

.. code-block:: text

   ECO: before, the router's database (ps; counts of endpoints or pins)
     mode  corner setup WNS  setup TNS  hold WNS   hold TNS  holds  slew   cap
     func  slow        26.8        0.0      10.8        0.0      0     0     0
     func  fast       164.7        0.0      -0.4       -0.4      1     0     0
     shift slow       497.2        0.0      31.9        0.0      0     0     0
     shift fast       748.8        0.0      10.0        0.0      0     0     0

Sign-off has not judged this database, since the run did not reach it. As
an estimate of the clock-pin slew, an OpenSTA session read the kit's TT
Liberty (the AO, OA, SIMPLE, INVBUF and SEQ files of all three Vt flavours
and the SRAMs' typical views), the router's database, the ECO's SPEF and
the ``func`` constraints with the tree built, and listed the largest rising
slew at the register and SRAM clock pins (``get_property $pin
slew_max_rise`` over ``all_registers -clock_pins``). On Closure 1's router
database the same session gave 64.63 ps at ``u_record.rec_rsp_valid``, the
figure of Closure 1's sign-off run; on this run's it gave 48.57 ps there, and
no register clock pin above that. The SRAM clock pins read up to 122.2 ps in
this run and up to 132.0 ps in Closure 1, whose sign-off run counted none of
them against the 60 ps limit.

ECO attempt 1: the changed nets alone
-------------------------------------

The repair found 57 endpoints under the 6 ps hold margin and no setup, slew
or capacitance violation, and added 53 cells, which changed 106 nets. The
router's passes then counted:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 852.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4
   Metal Spacing      263    474      0      4      0      1      0
   [INFO DRT-0199]   Number of violations = 740.
   Viol/Layer          M1     M2     M3
   Metal Spacing      263    472      1
   [ERROR DRT-1231] Pin u_plane.u_add_bottom.nan_s1$_DFF_P_/SE does not have access point

The same pin stopped Closure 1's first ECO attempt. The ECO routed its net
(``net10827``, the scan enable of 17 flops) anew and started the router
again, which counted 1,603 and then 1,480, with the M1 and M2 spacing
markers at exactly twice the first attempt's (526 and 946), and stopped on
DRT-1231 at three more pins, all SI pins of scan flops that the repair had
not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_input.g_word\[2\].point_hi\[73\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_point_buffer.g_slot\[0\].g_point\[2\].point\[39\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_patch.e1_points\[210\]$_DFF_P_/SI does not have access point

The run was stopped there. About 737 M1 and M2 spacing markers stood still
from one pass to the next, while the main route's passes cleared every
marker they met. M1 and M2 are the two layers of the V1 cut that lands on
the cell pins, so the markers may come from the routed wires as the router
reads them back from the database rather than from the repair; that was
not traced further. Routing the die from its guides takes no wire from the
database, which is the reason for the change.

ECO attempt 2: the die from its guides
--------------------------------------

At 8749976 the ECO timed the router's database as above, found the same 57
endpoints, added the same 53 cells (changing 106 nets), took out 95,441
signal wires and routed the die from the guides. The router's passes read
16,282, 1,642, 778, 20 and 0, in 1 h 1 min on 8 threads (peak 33 GB), with
no DRT-1231. The ECO then timed its own database in the same way:

.. code-block:: text

   ECO: after (ps; counts of endpoints or pins)
     mode  corner setup WNS  setup TNS  hold WNS   hold TNS  holds  slew   cap
     func  slow        26.5        0.0      14.0        0.0      0     0     0
     func  fast       164.6        0.0       2.5        0.0      0     0     0
     shift slow       495.5        0.0      32.2        0.0      0     0     0
     shift fast       750.5        0.0       9.9        0.0      0     0     0
   ECO: 53 cells added, 0 resized or moved, 0 removed, 106 nets changed, 95441 wires routed anew

So the repair to a 6 ps margin kept 2.5 ps at FF once the whole die was
routed again: the second route took about 3.5 ps of it, where the first
took about 8 ps of the global route's margin (+7.3 ps at global route,
-0.4 ps after routing).

The final database after fill (``6_final.odb``, written at 10:55) is drawn
in ``closure_2.png`` by ``scripts/layout_picture.py`` at 600 pixels: flops
coloured by unit, other cells grey, SRAMs dark grey with their pin edge in
yellow.

.. image:: closure_2.png

Sign-off run
------------

``make signoff`` then ran fill, the final report and the GDS, and
``signoff run signoff/azolla_pcu.toml -j 8 --record --out
build/signoff/full`` on the ECO's database, from 11:02 to 11:21:

.. code-block:: text

   SIGNOFF FAIL azolla_pcu (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   19 of 20 items passed
           fail pending/fanout/*: nothing fails under the pending row azolla_pcu:electrical:fanout/*: remove the row
   FAIL  slack        42 of 43 items passed
           fail pending/hold/*: nothing fails under the pending row azolla_pcu:slack:hold/*: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row azolla_pcu:clocks:slew/*: remove the row

Every check passed on this database: hold, clock slew and fanout included,
with drc, routing, lvs, ir, mutants and the rest. The three groups failed
only because the checkout at 8749976 still carried the pending rows for
them, which nothing failed under. The rows are removed after this run. The
run wrote ``runs/signoff.csv`` (committed).

.. list-table::
   :header-rows: 1

   * - item
     - Closure 1
     - Closure 2
   * - setup WNS at SS
     - +29.2 ps
     - +26.5 ps
   * - hold WNS at FF, TT, SS
     - -8.1, -2.2, +3.3 ps
     - +2.5, +10.9, +14.0 ps
   * - clock-pin slew at TT
     - 64.6 ps (4 pins over)
     - 48.2 ps
   * - port-register skew
     - 21.7 ps
     - 21.0 ps
   * - largest fanout
     - 25 (one clock leaf)
     - within 24
   * - drc, routing, lvs
     - 0, 0, pass
     - 0, 0, pass
   * - power on the workload window, static IR drop
     - 50.1 mW, 0.69%
     - 50.1 mW, 0.69%
   * - placed cells, cell area, utilization
     - 95,095, 12,916 um2, 57.6%
     - 95,196, 12,924 um2, 57.6%
   * - coverage, mutants
     - 98.8% / 96.8%, 100%
     - 98.8% / 96.8%, 100%

Views and release run on this database
--------------------------------------

Later, with ``signoff/pending`` empty (commit e9a825d, whose changes after
8749976 touch only records, the specification, a Makefile comment and the
pending list), the clone ran ``make views`` and ``make own-checks`` on this final
database and then ``signoff run signoff/azolla_pcu.toml --release -j 8 --out
build/signoff/release``. Every view was written, read back and failed on its
broken copy, and every own script passed. The release run took 14 minutes.

::

  PASS  slack        42 of 42 items passed, 186 s
  PASS  routing      6 of 6 items passed, 584 s
  PASS  clocks       16 of 16 items passed, 688 s
  PASS  drc          3 of 3 items passed, 770 s
  SIGNOFF PASS azolla_pcu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable in the clone, which has no locked limits beside
it to compare. The stages of this database ran at two commits (7924329 to
detailed routing, 8749976 from the ECO on), so it is not the single clean
``make signoff`` that a release needs, and no release was cut from it.

Not run or not judged
---------------------

- The full sign-off run's verdict is FAIL on the three pending rows. The
  release run above, with the rows removed, passes.
- ``make signoff`` went on to the views after the sign-off run, and the
  run stopped before they finished. The views were built and checked later
  (above).
- ``make own-checks`` ran by hand beside the sign-off run on the final
  database and passed every script: SLVT 7.26% of cells, data nets 24 loads
  at most (``net9988``), clk tree 23 at most, every port register within
  30 ps of its clock's mean at SS and FF, patch latency 28 and record
  latency 5 cycles on the final netlist, all 32 chains shift, and reset
  simulation on netlist and RTL.
- The clock-pin slew estimate above is from an OpenSTA session; sign-off's
  figure is 48.2 ps.
