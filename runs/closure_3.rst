Closure 3
=========

This is the clean run that release 1.0 comes from. A fresh clone at commit
6369bf3, with ``build/`` linked to an empty folder, ran one ``make signoff``.
It rebuilt every stage from synthesis to GDS, the post-route ECO included,
ran the sign-off command in full in both modes with ``--record``, and then
built the hand-off views and ran the project's own scripts.

The flow is that of Closure 2. The commits after Closure 2's ECO stage
change only records, documents, a Makefile comment and the pending list,
which is now empty. This run therefore shows that Closure 2's fixes hold
when one checkout at one commit builds everything.

Commands
--------

.. code-block:: text

   git clone ... azolla-c3 && cd azolla-c3   # commit 6369bf3
   ln -s /var/cache/azolla-c3-build build    # an empty folder
   make signoff                              # 4 threads to placement, 8 from the tree stage on

An earlier start of this run, at e9a825d, was cut off in detailed routing
when its machine stopped. Its databases up to the tree stage were
byte-identical to Closure 2's. This record covers only the run at 6369bf3.

Tree, global route and detailed route
-------------------------------------

The stages up to detailed routing gave exactly Closure 2's figures. The tree
stage again split ``clkbuf_4_2_0_clk_regs`` (25 pins, 13 moved) and left 23
as the largest clock-net fanout. The detailed router's passes counted the
same violations as in Closure 2, but took 1 h 50 min against 1 h 9 min, so
this machine ran the router about 1.6 times slower. The stage reports of the
flow (``4_1_cts.log``, ``5_1_grt.log``, ``5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - Closure 2
     - Closure 3
   * - port registers from their clock's mean, tree stage
     - at most 22.6 ps
     - at most 22.6 ps
   * - port registers from their clock's mean, global route
     - at most 21.2 ps
     - at most 21.2 ps
   * - largest clock-net fanout, tree stage
     - 23
     - 23
   * - setup WNS at SS, global route
     - +0.6 ps
     - +0.6 ps
   * - hold WNS at FF, global route
     - +7.3 ps
     - +7.3 ps
   * - cells, cell area, global route
     - 95,143, 12,920 um2
     - 95,143, 12,920 um2
   * - detailed route passes (DRT-0199)
     - 16,280, 1,550, 812, 14, 0
     - 16,280, 1,550, 812, 14, 0
   * - detailed route, 8 threads
     - 1 h 9 min
     - 1 h 50 min (peak 33.6 GB)

Synthesis started at 12:20 and detailed routing ended at 15:08.

Post-route ECO
--------------

The ECO timed the router's database on its own extraction, in a session
for each mode and corner, found the 57 endpoints under the 6 ps hold margin
that Closure 2 found, added the same 53 cells, took out every signal wire
and routed the die again from its guides (``5_4_eco.log``):

.. code-block:: text

   ECO: before, the router's database (ps; counts of endpoints or pins)
     mode  corner setup WNS  setup TNS  hold WNS   hold TNS  holds  slew   cap
     func  slow        26.8        0.0      10.8        0.0      0     0     0
     func  fast       164.7        0.0      -0.4       -0.4      1     0     0
     shift slow       497.2        0.0      31.9        0.0      0     0     0
     shift fast       748.8        0.0      10.0        0.0      0     0     0
   ECO: after (ps; counts of endpoints or pins)
     mode  corner setup WNS  setup TNS  hold WNS   hold TNS  holds  slew   cap
     func  slow        26.5        0.0      14.0        0.0      0     0     0
     func  fast       164.6        0.0       2.5        0.0      0     0     0
     shift slow       495.5        0.0      32.2        0.0      0     0     0
     shift fast       750.5        0.0       9.9        0.0      0     0     0
   ECO: 53 cells added, 0 resized or moved, 0 removed, 106 nets changed, 95441 wires routed anew

The ECO's router counted 16,282, 1,642, 778, 20 and 0 violations, as in
Closure 2, in 1 h 59 min on 8 threads, with no DRT-1231. The ECO stage took
2 h 16 min, from 15:09 to 17:25. Its figures before and after equal
Closure 2's to the 0.1 ps that it prints.

Fill, the final report and the GDS ended at 17:36. The final database is
drawn in ``closure_3.png`` by ``scripts/layout_picture.py`` at 600 pixels:
flops coloured by unit, other cells grey, SRAMs dark grey with their pin
edge in yellow. The picture is byte-identical to Closure 2's.

.. image:: closure_3.png

Sign-off run
------------

``make signoff`` then ran ``signoff run signoff/azolla_pcu.toml -j 8
--record --out build/signoff/full`` on the final database, from 17:37 to
18:06:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 377 s
   PASS  clocks       16 of 16 items passed, 1172 s
   PASS  routing      6 of 6 items passed, 1357 s
   PASS  ir           2 of 2 items passed, 1461 s
   PASS  drc          3 of 3 items passed, 1715 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS azolla_pcu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check that applies passed. The lock is not applicable in the clone,
which has no locked limits beside it, and the record is written rather than
compared in a ``--record`` run. The ``runs/signoff.csv`` that this run wrote
is identical to the committed one from Closure 2. The figures of the report
equal Closure 2's:

.. list-table::
   :header-rows: 1

   * - item
     - Closure 2
     - Closure 3
   * - setup WNS at SS, ``func`` and ``shift``
     - +26.5, +345.4 ps
     - +26.5, +345.4 ps
   * - hold WNS at FF, TT, SS
     - +2.5, +10.9, +14.0 ps
     - +2.5, +10.9, +14.0 ps
   * - clock-pin slew at TT
     - 48.2 ps
     - 48.2 ps
   * - port-register skew
     - 21.0 ps
     - 21.0 ps
   * - drc, routing, lvs
     - 0, 0, pass
     - 0, 0, pass
   * - power on the workload window
     - 50.1 mW (SRAMs 22.7 mW)
     - 50.1 mW (SRAMs 22.7 mW)
   * - static IR drop, VDD and VSS
     - 0.69%, 0.50%
     - 0.69%, 0.50%
   * - cells synthesized, in the final database
     - 81,189, 95,196
     - 81,189, 95,196
   * - cell area, utilization
     - 12,924 um2, 57.6%
     - 12,924 um2, 57.6%
   * - coverage, mutants
     - 98.8% / 96.8%, 100%
     - 98.8% / 96.8%, 100%

The bench's ``test=pause`` run again saw patch latencies up to 79 cycles
over 231 patches under raised backlog limits.

Views and own scripts
---------------------

``make views`` and ``make own-checks`` ran next, as part of ``make
signoff``, which ended at 18:35 with exit status 0 after 6 h 15 min. Every
view was written, read back by a tool and seen to fail on its broken copy,
and every own script passed. Their figures equal Closure 2's:

.. code-block:: text

   views_arrival: clk      mean 332.035 ps, early 309.204 and late 354.865 ps at u_input.g_word[0].point_hi[22]$_DFF_P_/CLK
   views_check_sdc: 1208 port slacks against sign-off's 1208, largest difference 0.001 ps, tolerance 0.5 ps
   views_check_sdc: 1208 port slacks against sign-off's 1208, largest difference 20.001 ps, tolerance 0.5 ps
   views: the constraints check fails on copies that read the helper, name no port or add 20 ps to a budget, as it must
   check_vt_mix: SLVT share 7.26 %, at most 32 %
   check_fanout: 93163 data nets, largest fanout 24 (net9988)
   check_port_skew: clk       port        728    329.0    313.2    353.0      24.1
   check_port_skew: clk       port        728    197.1    190.0    212.7      15.6
   netlist_latency:   patch_latency_cycles 28
   netlist_latency:   record_latency_cycles 5
   scan_shift: SHIFT DONE 0 errors
   CHECK PASS reset_sim

The two ``check_port_skew`` lines are the SS and FF corners. The second
``views_check_sdc`` line is the check's own failing case, a copy with 20 ps
added to a budget. ``scripts/pin_map.py``, which ``make`` does not run, was
run on the final database afterwards and gave the pin map of Closure 1 and
Closure 2 (627 signal pins in 36 ports, 28 VDD and 29 VSS straps on M9).

Release run
-----------

Beside the full run, a clean work tree at 6369bf3 with its ``build/``
linked to the same folder, and the locked limits beside it, ran
``signoff run signoff/azolla_pcu.toml --release -j 8 --out
build/signoff/release`` on the same database, from 17:37 to 18:08:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 493 s
   PASS  drc          3 of 3 items passed, 1670 s
   PASS  rtl          7 of 7 items passed, 1840 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS azolla_pcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is this commit and database. The report's figures equal the
full run's, and the record check compared them with ``runs/signoff.csv``.

Not run or not judged
---------------------

- The lock was not compared in the clone's full run, which has no locked
  limits beside it. The release run compared it and passed.
- ``antenna`` has nothing to judge, because the kit has no antenna rules,
  and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing listed
  in the configuration.
- The DRC deck ran on 76 of the die's 378 windows. The project's own via-pad
  check (``scripts/check_grid_pads.tcl``) covered the power grid over the
  whole die.
- Every figure that involves the SRAMs rests on their typical-only Liberty
  and is an estimate.
