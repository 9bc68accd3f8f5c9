Run records
===========

Each row is one run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty. Hold is at the
fast corner (FF) unless the cell names another corner. Figures before the
clock tree use ideal clocks, and figures that involve the SRAMs rest on their
typical-only Liberty, so they are estimates.

Flow rows take their figures from the flow's reports, and sign-off rows from
the report of the sign-off run. Where the two differ on the same database,
the flow's figure is given in parentheses.

Area is the standard-cell area without the SRAMs, tap cells, fill or decap.
For synthesis it is the Yosys area of the netlist less the SRAMs' Liberty area
(6,518 um2), before scan replacement. Utilization is the figure that the flow
and sign-off report. It counts the standard cells, the tap cells and the eight
SRAMs (6,671 um2 by their LEF outlines) over the core of 203.04 x 168.48 um
(34,208 um2), and leaves out fill and decap.

DRC is the detailed router's count of violations. In a sign-off row it is the
count of sign-off's routing check, followed by the DRC deck's count where the
deck ran. An empty cell means that the run did not reach the stage that gives
the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
     - record
   * - reciprocal check
     - e5cf87c
     - model
     -
     -
     -
     -
     -
     -
     -
     - Reciprocal check
   * - first synthesis, depths 2, 3, 4, 8
     - 336358e
     - synthesis
     -
     -
     -
     -
     -
     - 10,888 to 13,529 (before scan)
     -
     - Point buffer depth
   * - placement 1
     - 77b2af0
     - detailed placement
     - +22.8
     - 0
     - -10.8 (before hold repair)
     -
     -
     - 11,534
     - 53.6%
     - Placement 1
   * - routed 1, clock tree
     - b8b9de6
     - clock tree and repair
     - +1.8
     - 0
     - +7.4
     -
     -
     - 12,871
     - 57.5%
     - Routed 1
   * - routed 1, global route
     - b8b9de6
     - global route
     - +0.1
     - 0
     - +10.0
     - 0
     -
     - 12,887
     - 57.5%
     - Routed 1
   * - routed 1, final
     - b8b9de6
     - GDS
     - +32.9
     - 0
     - +0.2 (SS -7.2)
     - 0
     - 0
     - 12,887
     - 57.5%
     - Routed 1
   * - signoff 1
     - b8b9de6
     - full sign-off run
     - +32.9
     - 0
     - +0.2 (SS -10.8, scan_in[5])
     - 0
     - 1 (Corner_Spacing, M3), deck 14 (M6.W.2) on 76 of 378 windows
     - 12,887
     - 57.5%
     - Signoff 1
   * - route 1
     - b8b9de6
     - GDS, sign-off timing and layout groups
     - +32.9
     - 0
     - +0.2 (SS -10.8)
     - 0
     - 1 (Corner_Spacing, M3)
     - 12,887
     - 57.5%
     - Route 1
   * - route 2
     - dcb6f99
     - GDS, sign-off timing and layout groups
     - +27.8 (flow +24.6)
     - 0
     - +0.7 (SS +8.4)
     - 0
     - 1 (Corner_Spacing, M3)
     - 12,885
     - 57.5%
     - Route 2
   * - closure 1, global route
     - aa6f64a
     - global route
     - +0.8
     - 0
     - +7.7 (SS +24.1)
     - 0
     -
     - 12,916
     -
     - Closure 1
   * - closure 1, detailed route
     - aa6f64a
     - detailed route
     -
     -
     -
     -
     - 0
     -
     -
     - Closure 1
   * - closure 1, ECO
     - 30e6d6d, c2fd94c
     - ECO, not finished (DRT-1231, then 803 router violations)
     - +29.2 (router's database)
     - 0
     - -8.1 (router's database)
     -
     - 882 in the ECO's first route pass
     -
     -
     - Closure 1
   * - closure 1, sign-off
     - c2fd94c
     - full sign-off run on the router's database
     - +29.2
     - 0
     - -8.1 (4 endpoints, TT -2.2)
     - 0
     - 0, deck 0 on 76 of 378 windows
     - 12,916
     - 57.6%
     - Closure 1
   * - closure 2, global route
     - 7924329
     - global route
     - +0.6
     - 0
     - +7.3 (SS +24.1)
     - 0
     -
     - 12,920
     - 57.6%
     - Closure 2
   * - closure 2, detailed route
     - 7924329
     - detailed route
     - +26.8 (extracted)
     - 0
     - -0.4 (1 endpoint, extracted)
     -
     - 0
     - 12,920
     - 57.6%
     - Closure 2
   * - closure 2, ECO attempt 1
     - 7924329
     - ECO, stopped (DRT-1231 twice)
     -
     -
     -
     -
     - 740 after the second pass
     -
     -
     - Closure 2
   * - closure 2, ECO attempt 2
     - 8749976
     - ECO, the die routed again from its guides
     - +26.5 (extracted)
     - 0
     - +2.5 (extracted)
     -
     - 0
     -
     -
     - Closure 2
   * - closure 2, sign-off
     - 8749976
     - full sign-off run on the ECO's database; fails only on the pending rows
     - +26.5
     - 0
     - +2.5 (TT +10.9, SS +14.0)
     - 0
     - 0, deck 0
     - 12,924
     - 57.6%
     - Closure 2
   * - closure 3, global route
     - 6369bf3
     - global route
     - +0.6
     - 0
     - +7.3 (SS +24.1)
     - 0
     -
     - 12,920
     - 57.6%
     - Closure 3
   * - closure 3, detailed route
     - 6369bf3
     - detailed route
     - +26.8 (extracted)
     - 0
     - -0.4 (1 endpoint, extracted)
     -
     - 0
     - 12,920
     - 57.6%
     - Closure 3
   * - closure 3, ECO
     - 6369bf3
     - ECO, the die routed again from its guides
     - +26.5 (extracted)
     - 0
     - +2.5 (extracted)
     -
     - 0
     -
     -
     - Closure 3
   * - closure 3, sign-off
     - 6369bf3
     - full sign-off run with ``--record`` on the ECO's database
     - +26.5
     - 0
     - +2.5 (TT +10.9, SS +14.0)
     - 0
     - 0, deck 0
     - 12,924
     - 57.6%
     - Closure 3
   * - closure 3, release
     - 6369bf3
     - ``--release`` run on the same database
     - +26.5
     - 0
     - +2.5 (TT +10.9, SS +14.0)
     - 0
     - 0, deck 0
     - 12,924
     - 57.6%
     - Closure 3
   * - hold 2, run f
     - 322870f
     - clock tree, SRAM clock offset and delay cells, release 1.0's chains
     - +1.4
     - 0
     - +9.3
     -
     -
     - 12,511
     -
     - Hold 2
   * - hold 3
     - b59bfb3
     - global route, chains within clock-gate branches
     - +0.6
     - 0
     - +9.9
     - 0
     -
     - 12,153
     -
     - Hold 3
   * - hold 4
     - 1164c0a
     - detailed route of Hold 3's database, ECO started
     - +24.4 (extracted)
     - 0
     - -2.6 (1 endpoint, extracted; SS +0.2)
     - 0
     - 0
     - 12,153
     -
     - Hold 4
   * - hold 5
     - 6f3166f
     - ECO on Hold 4's database, route of the changed nets and their neighbours; stopped in the second pass
     - +24.4 (extracted, before the ECO)
     - 0
     - -2.6 (before the ECO)
     - 0
     - 1,247 after the first pass
     - 12,153
     -
     - Hold 5
   * - release 1.1 first build, global route
     - d0170d2
     - global route (20 ps hold margin tried beside it and stopped)
     - +0.6
     - 0
     - +9.9
     - 0
     -
     - 12,153
     -
     - Release 1.1, first build
   * - release 1.1 first build, sign-off
     - d0170d2
     - full sign-off run on the ECO's database; fails equivalence, gate-level simulation and clock-pin slew
     - +25.4 (extracted)
     - 0
     - +5.7 (extracted)
     - 0
     - 0
     - 12,154
     -
     - Release 1.1, first build
   * - release 1.1 candidate, global route
     - 183e0ac
     - global route
     - +2.5
     - 0
     - +10.0
     - 0
     -
     - 12,153
     -
     - Release 1.1, candidate
   * - release 1.1 candidate, ECO
     - 183e0ac
     - ECO, the die routed again from its guides
     - +19.6 (extracted)
     - 0
     - +4.2 (extracted; SS +2.3)
     -
     - 0
     -
     -
     - Release 1.1, candidate
   * - release 1.1 candidate, sign-off
     - 183e0ac
     - full sign-off run with ``--record`` on the ECO's database
     - +19.6
     - 0
     - +4.2 (TT +6.0, SS +2.3)
     - 0
     - 0, deck 0
     - 12,154
     - 55.4%
     - Release 1.1, candidate
   * - release 1.1 candidate, release
     - 183e0ac
     - ``--release`` run on the same database
     - +19.6
     - 0
     - +4.2 (TT +6.0, SS +2.3)
     - 0
     - 0, deck 0
     - 12,154
     - 55.4%
     - Release 1.1, candidate
   * - release 1.1, tree stage trial
     - 30d299a
     - tree stage, run by hand past the dummy-load stop; port registers 46.2 ps from the mean
     - -1.2
     - -1.2
     - +8.2
     -
     -
     - 12,003
     -
     - Release 1.1
   * - release 1.1, global route
     - 007e213
     - global route
     - +0.2
     - 0
     - +9.6
     - 0
     -
     - 12,015
     -
     - Release 1.1
   * - release 1.1, ECO
     - 007e213
     - ECO, one round, the die routed again from its guides
     - +24.7 (extracted)
     - 0
     - +9.1 (extracted; SS +15.6)
     -
     - 0
     -
     -
     - Release 1.1
   * - release 1.1, sign-off
     - 007e213
     - full sign-off run with ``--record`` on the ECO's database
     - +24.7
     - 0
     - +9.1 (TT +16.4, SS +15.6)
     - 0
     - 0, deck 0
     - 12,026
     - 55.0%
     - Release 1.1
   * - release 1.1, release
     - e80f275
     - ``--release`` run on the same database
     - +24.7
     - 0
     - +9.1 (TT +16.4, SS +15.6)
     - 0
     - 0, deck 0
     - 12,026
     - 55.0%
     - Release 1.1
