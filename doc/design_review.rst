Design review
=============

Azolla-PCU was reviewed before design work by reviewers who had no part in it
and worked only from its targets and its first written description. Each
finding came with a failing case and is fixed in the design as it stands. A
second reading later raised four more cases (S1 to S4), and each of them
held. The last column names the bench run that covers the fix (you start it
with ``test=NAME`` on the top-level testbench), or else the run record or the
script.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - O1
     - high
     - One set of header registers served the whole pipeline, so patch n was
       tested against patch n+1's bound (2.0 against 0.0) and a visible patch
       was culled. The record went to a later patch's ID.
     - The point pipeline never reads the header. It reduces the plane
       distances to per-patch minima, and the patch engine compares them with
       the bound in E1. The ID and factors travel with the patch.
     - ``test=back_to_back``, ``test=workload``
   * - O2
     - high
     - A hull factor of 0.0 culled a visible patch, and 0.3 gave code 8.
     - Survival comes from the planes alone. The lesser factor is rounded up
       and saturated. A hull factor at or below zero gives code 0 and NaN
       leaves the computed factor.
     - ``test=special``
   * - O3
     - medium
     - A coefficient write had no SRAM cycle, a 68-bit entry could be torn,
       and a viewport write mid-patch gave neighbours different factors.
     - The entry is staged and written to both SRAMs in one issue bubble.
       Configuration is committed as a whole set into a free bank (see S3).
     - ``test=ring_config``, ``test=shared_edges``
   * - O4
     - medium
     - A patch's ninth point waited in the pairing register for a partner, so
       a pause in the stream delayed the patch by the pause.
     - A lone point is issued from the pairing register or written as a
       half-valid word.
     - ``test=pause``
   * - O5
     - medium
     - Slots 3 to 8 of the point buffer had no function.
     - Slots are claimed at issue and held until the engine reads them, 26
       cycles, so three slots are the least for full rate. The original rule
       that points may lead headers by the depth no longer applies after S2.
     - ``test=late_headers``, ``test=workload``, run record Point buffer
       depth

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - L1
     - high
     - ``rst_ring_n`` alone cleared the FIFO's write pointer and not its read
       pointer, so stale entries reached the configuration. Later, a pulse
       on either reset with no ring_clk edge inside cleared the read side
       first, and the read side took the old write pointer and applied old
       ring writes again (up to six writes old, or the configuration from
       before a ``rst_n`` pulse).
     - Either reset clears both pointers, through a synchronizer in each
       domain, and the read side leaves reset only after the write side has
       left it, as seen through a two-flop clk synchronizer. Writes for the
       clk domain in reset are dropped and flagged. The configuration is
       write-only.
     - ``test=reset_clk``, ``test=reset_ring``, ``test=reset_pulse`` (24
       pulses on each reset alone, each after a burst of ring writes),
       four-state reset simulation on the final netlist (run record
       Signoff 1)
   * - L2
     - high
     - Synthesis-inserted clock gates kept the synchronous reset behind the
       gate, and tied the test enable low.
     - Clock gates are instantiated in the RTL, with the reset in the enable
       and ``scan_en`` on the test enable. Synthesis inserts none.
     - four-state reset simulation and scan shift simulation on the final
       netlist (run record Signoff 1)
   * - L3
     - high
     - ``pt_ready`` stayed high for the rest of the cycle in which ``rst_n``
       fell, and a point was lost inside reset.
     - Ready outputs are gated by the asynchronously asserted synchronizer
       output.
     - ``test=reset_clk``, ``test=reset_ring``
   * - L4
     - medium
     - A bound of -2.0 culled a patch at the centre of the view.
     - A negative bound is taken as zero and a NaN bound never culls.
     - ``test=special``
   * - L5
     - medium
     - The offset was added after saturation and wrapped.
     - The offset is added to the wide value before one saturation.
     - ``test=saturate``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - B1
     - high
     - A point through the queue SRAM arrived 3 to 4 cycles late, and the
       latency reached 37.
     - Both queues are bypassed when empty, the read side prefetches, and the
       backlog limit follows from the pipeline depth. Every word in the queue
       SRAM holds two points, so the queue drains at one point a cycle at any
       limit (with half words it drained at about 0.8 a cycle under a limit
       of 40).
     - ``test=workload`` (one coefficient write bubble), ``test=drain``
       (limit 40, 80 coefficient writes, then 2,000 cycles that must take
       2,000 points, with the point backlog rule held for every patch),
       goal ``bench_max_patch_latency_cycles``
   * - B2
     - medium
     - Tuning the depth to a cell count would add unused logic.
     - The depth is set from the slot lifetime, within the specification's
       range, and the placed count is reported against the estimate.
     - first synthesis in the run record Point buffer depth
   * - B3
     - medium
     - Adding 2 mW to each SRAM's own 2.82 mW would analyse 4.82 mW.
     - No macro power is added. The SRAM clocks are not gated.
     - sign-off power and drop on the routed design (run record Signoff 1)
   * - B4
     - medium
     - A north-flush macro's pins fell half an M4 track off the grid.
     - Macro y origins are snapped to the M4 track grid.
     - floorplan check in CI

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - high
     - At a sphere's pole points 0, 3 and 6 coincide, edge 0 has zero length
       and code 0, and the tessellator culls a visible patch.
     - The computed code is at least 1 (0.125). Only a hull factor at or
       below zero gives code 0.
     - ``test=saturate`` (collapsed and saturated edges)
   * - S2
     - high
     - A header 30 cycles after its ninth point put the record write at cycle
       39, after the scheduler's 36-cycle timer, which then read a stale
       record.
     - The ninth point of a patch is accepted only after its header, and the
       latency counts from the ninth point.
     - ``test=late_headers``, ``test=record_collide``
   * - S3
     - high
     - A viewport update spanning patch boundaries gave a patch the new scale
       with the old offset, and a write could change a bank still in use.
     - Writes go to a shadow set. A commit copies the whole set into the bank
       that no patch in flight uses, then makes it current.
       ``COMMIT_PENDING`` shows a waiting commit.
     - ``test=ring_config``
   * - S4
     - medium
     - Four waiting patches started on consecutive cycles, and a record read
       lost four collisions and took 8 cycles.
     - With S2, patches reach the engine at least nine cycles apart, so a read
       meets at most one write. Collisions count in the measured record
       latency.
     - ``test=record_collide``, goal ``bench_max_record_latency_cycles``

SRAM clock offset
-----------------

The SRAM clock offset (specification, SRAM clock offset) changes the clocking
plan, so it was reviewed before its first global route by a reviewer who had
not written it. The reviewer timed its first script on the tree-stage
database of release 1.0 with the hold cells taken out, and release 1.0's
routed database in both modes at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - C1
     - high
     - The climb stopped at the first stage that did not pay. The SRAMs got
       0 to 53 ps of offset at FF against the 55 to 121 ps they needed, and
       the SRAM inputs' shortfall fell only from 59.5 to 52.1 ns.
     - The climb goes on to the root and records every stage. Each SRAM
       takes the lowest stage at which its inputs have their hold.
     - Run record Hold 2 (tree stage)
   * - C2
     - medium
     - Within a round each SRAM was timed after others had moved, with
       stale parasitics, so gains of 5.9 ps (batch1) and 4.6 ps (coef0) were
       undone.
     - Every SRAM moves, the parasitics are estimated once, and every SRAM
       is timed. The chosen stages are timed again together.
     - Run record Hold 2 (tree stage log)
   * - C3
     - medium
     - The SRAM's clock-to-output is the same at every corner, while the
       capturing clock is slower at SS, so read hold binds at SS. A bound
       judged at FF alone would allow 155 ps of offset and leave -68 ps of
       read hold at SS on coef0.
     - Both bounds are taken at the worse corner, as the script already did,
       and the specification says so.
     - Run record Hold 2 (read hold column, worse corner)
   * - C4
     - low
     - The stated SS/FF ratio of 1.6 failed where the SRAM's wire grew with
       the move: queue_header gave 16.7 ps of input setup at SS for 3.0 ps of
       hold at FF.
     - The bounds are measured slacks, and no ratio is used.
     - Specification, SRAM clock offset
   * - C5
     - medium
     - The specification quoted offsets and slacks from a superseded trial.
     - The specification gives the rule, and the run record gives the
       figures of the run.
     - Run record Hold 2
   * - C6
     - low
     - Routed SRAM clock wires were 4 to 32 ps faster at FF than estimated
       (batch3 84.1 against 51.9 ps), so the SRAMs clock earlier after
       routing and use up input setup and read hold at SS after the bounds
       were judged.
     - The global route stage times every SRAM again, and sign-off times
       them on the extracted database.
     - Run record Hold 2 (global route)
   * - C7
     - low
     - Five SRAM buffers on one upper tree net moved the port registers
       below it up to 2.7 ps later, west from +22.6 to +25.3 ps.
     - The tap buffer is placed beside the tap net's load nearest the SRAM,
       and a pin buffer beside the SRAM drives its clock pin, so a tree net
       carries only a short stub.
     - Run record Hold 2 (port registers at the tree stage)

These cases held: setup into every SRAM at SS (290 ps and more after the
move), read setup at SS (it gains with the offset), the record read path into
the east port registers (``rec_rsp_data``, 379 ps of setup at SS and at least
262 ps of hold at FF), the shift mode (the same SRAM margins as ``func``), and
the fanout limit on the upper tree nets (2 to 7 loads). No path runs from an
SRAM output to a port or from a port to an SRAM input. Sign-off's clock slew
limit does not cover macro clock pins, and the SRAM clock pins read up to
169 ps of slew at SS after the move, below the SRAM's 227 ps limit.
