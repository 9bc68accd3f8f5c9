# Azolla-PCU

Azolla-PCU is the position-pass cull and factor unit of a GPU geometry engine.
For every tessellation patch it takes the nine clip-space positions of a 3x3
grid of domain points, one point per clock, decides whether the patch lies
wholly outside the view frustum, computes four edge and two inside
tessellation factors, and writes a 64-bit record that the tessellator reads in
the second pass. It is one flat hard macro, `azolla_pcu`, in ASAP7 at
1.0 GHz, with eight SRAM macros.

**Release 1.0 is signed off.** Release 1.0 is commit 6369bf3. One
`make signoff` on a clean checkout of it built the database of Closure 3, and
`signoff run signoff/azolla_pcu.toml --release` on that database, at the same
commit, ends in `SIGNOFF PASS`. Release 1.1, which takes out most of release
1.0's hold repair cells, is in progress on the current commits and is not
signed off (see Releases).

![Closure 3, the released database: flops coloured by unit, other cells grey, SRAMs dark grey with their pin edge in yellow](runs/closure_3.png)

## Targets and results

The table is release 1.0's. Each figure names the commit and the run that
produced it. Closure 3 is one
`make signoff` on a clean checkout at commit 6369bf3, recorded in the run
record Closure 3 in `runs/`. It rebuilt every stage from synthesis to GDS,
the post-route ECO included, ran the sign-off command in full and then the
views and the project's own scripts. Timing figures that involve the SRAMs
rest on their typical-only Liberty, so they are estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput | 1 point per cycle | 1000 points per 1000 cycles | 6369bf3, Closure 3 (bench, `test=workload`) |
| patch latency | at most 36 cycles from the ninth point | 35 at most over all bench runs on RTL, 28 on the final netlist (own script) | 6369bf3, Closure 3 |
| record latency | at most 5 cycles | 5 on RTL and on the final netlist, collisions included | 6369bf3, Closure 3 |
| reciprocal | faithful to 24 bits | 0 of 8,388,607 nonzero fractions unfaithful, worst error 11.26 of 128 units | e5cf87c, Reciprocal check |
| mutants | 26 of 30, 14 of 20 in control | 100%, 100% in control | 6369bf3, Closure 3 |
| coverage | 90% of lines and branches | 98.8% of lines, 96.8% of branches | 6369bf3, Closure 3 |
| clock | 1.0 ns, setup at SS with 5% OCV | WNS +26.5 ps in `func`, +345.4 ps in `shift`, TNS 0 | 6369bf3, Closure 3 |
| hold at SS, TT and FF | no violation | +2.5 ps at FF, +10.9 ps at TT, +14.0 ps at SS | 6369bf3, Closure 3 |
| port-register skew | within 30 ps of the mean | 24.1 ps at SS, 15.6 ps at FF (own script); sign-off 21.0 ps | 6369bf3, Closure 3 |
| clock-pin slew | at most 60 ps at TT | 48.2 ps | 6369bf3, Closure 3 |
| fanout | at most 24 loads per net | data nets 24 at most (`net9988`), clock nets 23 at most (own script) | 6369bf3, Closure 3 |
| outline | 207.36 x 172.80 um, 35,832 um2 at most | 35,832 um2 | 6369bf3, Closure 3 |
| utilization | 53% at sizing | 53.6% after placement, 57.6% routed | 6369bf3, Closure 3 |
| cell count | about 50,000 placed | 81,189 synthesized, 79,980 placed, 95,196 routed (12,924 um2) | 6369bf3, Closure 3 |
| SLVT share | at most 32% of cells | 7.26% | 6369bf3, Closure 3 (own script) |
| global and detailed route | no overflow, no router violation | overflow 0, router 0, sign-off routing check 0 | 6369bf3, Closure 3 |
| DRC | no marker beyond a stock block's | 0 (deck on 76 of 378 windows); grid via pads 0 over the whole die (own script) | 6369bf3, Closure 3 |
| LVS | clean | pass | 6369bf3, Closure 3 |
| slew and capacitance | Liberty's and the SDC's limits | pass at SS, TT and FF | 6369bf3, Closure 3 |
| static IR drop | at most 3% per rail | 0.69% on VDD, 0.50% on VSS, ideal feed over the M9 pins | 6369bf3, Closure 3 |
| power | | 50.1 mW at TT over the workload's full-traffic window (SRAMs 22.7 mW from their Liberty) | 6369bf3, Closure 3 |
| equivalence, gate-level simulation, crossings | pass | pass | 6369bf3, Closure 3 |
| release | `SIGNOFF PASS` with nothing open | `SIGNOFF PASS` | 6369bf3, Closure 3 (`--release`) |

The fixed latencies and the fanout limit were also measured on the final
netlist of Closure 3 by the project's own scripts. The patch latency is 28
cycles at most from the ninth point and the record latency 5 cycles at most,
over the workload and record-collision runs of the testbench. The largest
data-net fanout is 24, on `net9988`, and the largest clock-net fanout is 23.
The scan shift through all 32 chains and the four-state reset simulation
pass, and the hand-off SDCs give sign-off's port slacks within 0.001 ps
(`make own-checks`, `make views`).

The block has about 95,000 cells against the first estimate of 50,000. The
synthesized netlist already has 81,189. About 35,700 of them are the FP32
arithmetic (four 24x24 multipliers, five adders and the reciprocal), six
26x16 multipliers scale the factor sums, and the three point buffer slots
take about 3,300 cells each (run record Point buffer depth). The clock tree,
the hold buffers and the timing repair add about 15,000 cells after
placement.

## Releases

| release | commit | routed cells | hold repair cells | standard-cell area | power at TT | setup WNS at SS | hold WNS at FF | verdict |
|---|---|---|---|---|---|---|---|---|
| 1.0 | 6369bf3 | 95,196 | 12,551 | 12,924 um2 | 50.1 mW | +26.5 ps | +2.5 ps | `SIGNOFF PASS` (Closure 3, `--release`) |
| 1.1 | not yet released | 83,963 at global route | 1,187 at global route | 12,153 um2 at global route | not measured | +0.6 ps at global route (flow) | +9.9 ps at global route (flow) | not yet run |

To rebuild a release, check out its commit into an empty work tree, point
`build/` at an empty folder and run `make signoff`. The release 1.1 figures so
far are the flow's own at global route (run record Hold 3, commit b59bfb3),
not sign-off's. Detailed routing of that database closed with no router
violation, and on its extraction the router's database reads +24.4 ps of
setup at SS and -2.6 ps of hold at FF on one endpoint, which the ECO mends
with 13 more delay cells (run record Hold 4). Neither the ECO's route nor a
sign-off run has been finished on it.

Release 1.1 keeps the RTL, the outline, the pin map and every limit of
release 1.0 and changes only the flow:

- Each SRAM is clocked early by the hold that its inputs need, from a stage
  of the register tree that the tree stage finds by timing
  (specification, SRAM clock offset). Its inputs needed 874 pins of hold
  repair before, and none after.
- Each scan chain is stitched within one clock-gate branch as far as its
  length allows, and the remaining 122 crossings are ordered by clock arrival
  after the tree, against 5,392 crossings before (specification, Scan chains).
- Hold repair uses the platform's delay cells (HB4xp67 was chosen), freed for
  the hold pass only.
- The scan enable tree is timed in shift at SS and FF against the tester's
  bound by the project's own script (`scripts/check_scan_enable.tcl`).

## Status

Every check of the sign-off command passes on Closure 3's database. Release
1.1 has been routed once (run records Hold 3 and Hold 4) but not yet built by
one `make signoff`. Its open items stand
in `tb/pending`: the sign-off goals that hold it below release 1.0's routed
cells, standard-cell area and power, the count of hold repair cells (at most
4,000) and the scan enable check, none of which has yet run on a final
database of release 1.1. These limits remain, and none of them is a miss
against the specification:

- Every figure that involves the SRAMs rests on their typical-only Liberty
  and is an estimate, at SS and FF alike.
- The static IR drop uses an ideal feed over every M9 pin shape, because the
  bump positions are not known to the project.
- The power grid has M8 straps only over the SRAMs, because M8 straps over
  the standard-cell rows stopped the grid generator (PDN-0179).
- The DRC deck runs on 76 of the die's 378 windows. The project's own via-pad
  check covers the power grid over the whole die.
- `make signoff` took 6 h 15 min on 8 threads in Closure 3. Detailed
  routing runs twice and takes most of it, and here it ran 1.6 times slower
  than in Closure 2 with the same results. The ECO routes the whole die again
  from its guides once it has changed anything, because routing only the
  changed nets stopped on DRT-1231 at scan pins of untouched flops.
- The router's own count can miss a marker at a patch that it added itself,
  as the M3 corner-spacing marker of Route 1 and Route 2 showed. Sign-off's
  routing check covers it, and counts none in Closure 3.
- With `BACKLOG_LIMIT` raised far above its reset value, the point queue can
  lag the backlog rule by a few cycles (specification, Point backlog).
- The canonical order of edge corners is not built in the RTL, because it
  cannot change the result (specification, Half-edge lengths and factors).

## Release 1.0

Release 1.0 is commit 6369bf3. It contains the RTL, the testbench and
model, the constraints of the `func` and `shift` modes, the flow with its
ECO stage, the sign-off configuration and the run records. The integration
notes say how to place, time, connect and bring up the macro.

The commits after 6369bf3 up to 7b5e61f add the records and documents of
its run and change no design, constraint, flow or sign-off file. Commit
57ca1e8 changes only how `make ci` schedules its checks, and makes the
Makefile run the flow's stages one at a time (`-j 1`) in the same order as
before. The commits after 7b5e61f change the clock tree, the scan stitching
and the hold repair for release 1.1, so only a checkout of 6369bf3 rebuilds
release 1.0.

The views are built, not committed. To build them, run `make final` and
then `make views` (or `make signoff`, which runs both). `make views` writes
these files into `build/views/`, reads each one back with a tool and shows
that the check fails on a broken copy:

| view | file |
|---|---|
| layout | `azolla_pcu.gds` |
| abstract | `azolla_pcu.lef` |
| timing models at SS and FF | `azolla_pcu_ss.lib`, `azolla_pcu_ff.lib` |
| netlist | `azolla_pcu.v` |
| parasitics at SS and FF | `azolla_pcu_ss.spef`, `azolla_pcu_ff.spef` |
| constraints, one per mode | `azolla_pcu_func.sdc`, `azolla_pcu_shift.sdc` |

Known limits of release 1.0 are those under Status. Note also that the two
SPEF files hold the same parasitics, because the kit has one set of
extraction rules, and that the timing models leave out the block's derates
and clock uncertainty, which your constraints must apply.

## Tools

The project needs the tools installed on the ASAP7 flow machine:
OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with
its Python module (`$PYTHON_EXE`), Python 3 with numpy, and the `signoff`
command, which is the project's sign-off.

## Test command

```
make ci
```

It runs the flow through global placement, where the scan chains are
stitched, then `signoff run --early` on the globally placed database and the
floorplan and scan check on it. Beside the flow it runs the model checks
(including the exhaustive reciprocal check and its self-test), the unit
tests, and the `signoff` lock, design, bench, coverage and mutant checks.
It skips the flow's metric reports (`SKIP_REPORT_METRICS=1`), which write no
database: each stage's database has the same checksum in the flow's log as
without them.

On the landing at commit 1d30d0d, CI took 20 minutes (1,215 s). The flow
through global placement takes about 16 minutes of it (synthesis 6, global
placement 6) and `signoff run --early` about 2. On a clean clone of commit
b32525a, with the branch-wise scan stitching, it took 22 minutes (1,303 s)
while a detailed route ran on the same machine.

## Building

| command | what it does |
|---|---|
| `make global-place` | synthesis, floorplan, scan and global placement in `build/flow/` |
| `make place` | on to detailed placement |
| `make route` | on from there: clock tree, repair, global and detailed routing |
| `make eco` | the post-route ECO on the routed database (`flow/eco.tcl`) |
| `make final` | all of the above, then fill, final database and GDS |
| `make views` | hand-off views from the final database into `build/views/`, each checked |
| `make own-checks` | the project's own scripts on the final database and netlist |
| `make signoff` | `make final` from a clean checkout, then `signoff run` on the whole block with `--record`, the views and the own scripts |

Point `build/` at an empty folder with room for about 25 GB before you run
`make signoff`. Detailed routing takes up to 33 GB of memory.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench, the queue SRAM model and the list of open items (`tb/pending`) |
| `model/` | bit-exact reference model, coefficient table generator, reciprocal check |
| `tests/` | case generator, generated cases in `tests/cases/`, unit tests |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's own |
| `flow/` | OpenROAD-flow-scripts settings, stage hooks, the ECO stage and the view writers |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, run records and `signoff.csv` |
