# Azolla-PCU

Azolla-PCU is the position-pass cull and factor unit of a GPU geometry engine.
For every tessellation patch it takes the nine clip-space positions of a 3x3
grid of domain points, one point per clock, decides whether the patch lies
wholly outside the view frustum, computes four edge and two inside
tessellation factors, and writes a 64-bit record that the tessellator reads in
the second pass. It is one flat hard macro, `azolla_pcu`, in ASAP7 at
1.0 GHz, with eight SRAM macros.

**Release 1.1 is signed off.** It is commit e80f275 (see Releases). One
`make signoff` on a clean checkout of commit 007e213, which differs from it
only in the pending list, `runs/signoff.csv` and the names of two run
record files, rebuilt the block from
synthesis to GDS, and the sign-off command passed it in full and then with
`--release` at e80f275 (`SIGNOFF PASS`), with every own script passing (run
record Release 1.1). Against release 1.0 it has 1,334 hold repair cells instead of
12,551, keeps the 6 ps hold margin that flat timing at the top needs, and
repairs two RTL defects: the crossing FIFO's reset after a short pulse, and
the point queue's drain rate at a raised `BACKLOG_LIMIT`.

![Release 1.1, the released database: flops coloured by unit, other cells grey, SRAMs dark grey with their pin edge in yellow](runs/release_1_1.png)

## Targets and results

The table is release 1.1's database. Each figure names the commit and the
run that produced it. The run is one `make signoff` on a clean checkout at
commit 007e213, recorded in the run record Release 1.1 in `runs/`. It
rebuilt every stage from synthesis to GDS, the post-route ECO included, ran
the sign-off command in full, and then the views and the project's own
scripts. The `--release` run followed on the same database at commit
e80f275, which differs from 007e213 only in `tb/pending`,
`runs/signoff.csv` and the names of the candidate's run record and
picture. Timing figures that involve the SRAMs rest on their
typical-only Liberty, so they are estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput | 1 point per cycle | 1000 points per 1000 cycles; 2,000 points in 2,000 cycles with `BACKLOG_LIMIT` 40 and the queue SRAM in use | 007e213, Release 1.1 (bench, `test=workload`, `test=drain`) |
| patch latency | at most 36 cycles from the ninth point | 35 at most over all bench runs on RTL, 28 on the final netlist (own script); the point backlog rule held for every patch at a limit of 40 | 007e213, Release 1.1 |
| record latency | at most 5 cycles | 5 on RTL and 5 on the final netlist, collisions included | 007e213, Release 1.1 |
| reset | either reset, of any width, clears the crossing FIFO | 48 pulses with no ring_clk edge inside, 24 on each reset alone, on RTL and both netlists | 007e213, Release 1.1 (bench, `test=reset_pulse`) |
| reciprocal | faithful to 24 bits | 0 of 8,388,607 nonzero fractions unfaithful, worst error 11.26 of 128 units | e5cf87c, Reciprocal check |
| mutants | 26 of 30, 14 of 20 in control | 100%, 100% in control | 007e213, Release 1.1 |
| coverage | 90% of lines and branches | 98.8% of lines, 96.8% of branches | 007e213, Release 1.1 |
| clock | 1.0 ns, setup at SS with 5% OCV | WNS +24.7 ps in `func`, +319.0 ps in `shift`, TNS 0 | 007e213, Release 1.1 |
| hold at SS, TT and FF | no violation, and 6 ps left for flat timing at the top | +9.1 ps at FF, +16.4 ps at TT, +15.6 ps at SS; in `shift` +10.0 ps at FF | 007e213, Release 1.1 (sign-off; `scripts/check_hold_margin.tcl`) |
| hold repair cells | at most 4,000 (a third of release 1.0's) | 1,334: 1,116 at the tree stage, +106 at global route, +112 in the ECO, all HB4xp67 | 007e213, Release 1.1 (own script) |
| port-register skew | within 30 ps of the mean | 15.0 ps at SS, 11.3 ps at FF (own script); sign-off 22.3 ps | 007e213, Release 1.1 |
| clock-pin slew | at most 60 ps at TT | 58.5 ps (see Status) | 007e213, Release 1.1 |
| fanout | at most 24 loads per net | data nets 24 at most (`net9915`) (own script) | 007e213, Release 1.1 |
| scan enable in shift | reaches every SE pin within the tester's bound at SS and FF | tree 1,320 ps of 4,884 ps allowed at SS, 718 of 4,918 ps at FF; hold slack +91.2 ps at SS, +31.4 ps at FF | 007e213, Release 1.1 (own script) |
| outline | 207.36 x 172.80 um, 35,832 um2 at most | 35,832 um2 | 007e213, Release 1.1 |
| utilization | 53% at sizing | 55.0% routed | 007e213, Release 1.1 |
| cell count | about 50,000 placed; below release 1.0's 95,196 routed | 80,076 synthesized, 82,925 routed | 007e213, Release 1.1 |
| standard-cell area | below release 1.0's 12,924 um2 | 12,026 um2 | 007e213, Release 1.1 |
| SLVT share | at most 32% of cells | 8.23% | 007e213, Release 1.1 (own script) |
| global and detailed route | no overflow, no router violation | overflow 0, router 0 (main route and ECO), sign-off routing check 0 | 007e213, Release 1.1 |
| DRC | no marker beyond a stock block's | 0 (deck on 76 of 378 windows) | 007e213, Release 1.1 |
| LVS | clean | pass | 007e213, Release 1.1 |
| slew and capacitance | Liberty's and the SDC's limits | pass at SS, TT and FF | 007e213, Release 1.1 |
| static IR drop | at most 3% per rail | 0.75% on VSS, 0.68% on VDD, ideal feed over the M9 pins | 007e213, Release 1.1 |
| power | below release 1.0's 50.1 mW | 49.5 mW at TT over the workload's full-traffic window (SRAMs 22.7 mW from their Liberty) | 007e213, Release 1.1 |
| equivalence, gate-level simulation, crossings | pass | pass | 007e213, Release 1.1 |
| release | `SIGNOFF PASS` with nothing open | `SIGNOFF PASS`, 29 passed, nothing open | e80f275, Release 1.1 (`--release`) |

The fixed latencies, the fanout limit, the scan shift and the reset
simulation were also measured on the final netlist by the project's own
scripts (`make own-checks`), and the hand-off SDCs give sign-off's port
slacks within 0.001 ps (`make views`). The own scripts are listed in the
run record with their output.

The block has about 83,000 cells against the first estimate of 50,000. The
synthesized netlist already has 80,076. About 35,700 of them are the FP32
arithmetic (four 24x24 multipliers, five adders and the reciprocal), six
26x16 multipliers scale the factor sums, and the three point buffer slots
take about 3,300 cells each (run record Point buffer depth). The clock
tree, the hold repair and the timing repair add about 1,500 cells after
placement in release 1.1, against about 15,000 in release 1.0.

## Releases

| release | commit | routed cells | hold repair cells | standard-cell area | power at TT | setup WNS at SS | hold WNS at FF | verdict |
|---|---|---|---|---|---|---|---|---|
| 1.0 | 6369bf3 | 95,196 | 12,551 | 12,924 um2 | 50.1 mW | +26.5 ps | +2.5 ps | `SIGNOFF PASS` (Closure 3, `--release`) |
| 1.1 | e80f275 | 82,925 | 1,334 | 12,026 um2 | 49.5 mW | +24.7 ps | +9.1 ps | `SIGNOFF PASS` (Release 1.1, `--release`) |

To rebuild a release, check out its commit into an empty work tree, point
`build/` at an empty folder and run `make signoff`. The commits after a
release's commit add only its records and documents.

Release 1.1 keeps the outline, the pin edges and every limit of release
1.0. The pins moved within their regions on each edge, because the flow
places them by the netlist (integration notes, Pins). It repairs two
defects of the RTL:

- A reset pulse with no ring_clk edge inside, on either reset, let the
  crossing FIFO's read side leave reset before the write pointer had
  cleared, so old ring writes were applied again. The read side now leaves
  reset only after the write side has (specification, Clocks and resets;
  bench run `test=reset_pulse`).
- With `BACKLOG_LIMIT` raised, the point queue wrote words with one point
  to its SRAM and drained at about 0.8 points a cycle. A point now waits
  for its partner, every word holds two points, and the queue drains at
  one point a cycle at any limit (specification, Point backlog; bench run
  `test=drain`).

It changes the flow as follows:

- Each SRAM is clocked early by the hold that its inputs need, from a stage
  of the register tree that the tree stage finds by timing
  (specification, SRAM clock offset). Its inputs needed 874 pins of hold
  repair before, and none after.
- Each scan chain is stitched within one clock-gate branch as far as its
  length allows, and after the tree its runs are ordered by clock arrival,
  with the chain's last flop kept at its end; 122 crossings remain, against
  5,392 before (specification, Scan chains).
- Hold repair uses the platform's delay cells (HB4xp67 was chosen), freed
  for the hold pass only.
- A late clock buffer whose registers lie over 80 um from its parent is
  placed at the registers, which keeps their clock-pin slew under the
  limit. A leaf buffer whose registers are all late is hung on its
  parent's input net, and the tree builder's dummy-load buffers are passed
  over.
- The ECO repairs hold to 10 ps and routes the die again, and runs another
  round, three at most, while hold at SS or FF is under the 6 ps margin
  that flat timing at the top needs (specification, Timing closure).
  `scripts/check_hold_margin.tcl` measures that margin on the final
  database.
- The scan enable tree is timed in shift at SS and FF against the tester's
  bound by the project's own script (`scripts/check_scan_enable.tcl`).

Earlier builds of release 1.1 are kept in the run records Release 1.1,
first build (d0170d2, which failed equivalence and clock-pin slew) and
Release 1.1, candidate (183e0ac, the flow without the RTL repairs, whose
`make signoff` stopped in the views' self-test).

## Status

Every check of the sign-off command passes on release 1.1's database, in
full and with `--release`, and every own script passes on its final
netlist. No item is open in `tb/pending`. These limits remain:

- One bound of the specification is missed: the SRAM clock offset must
  leave at least 150 ps of input setup slack at the worse corner, and
  `u_record.u_batch2` and `u_batch3` keep 121.2 and 102.3 ps at SS on the
  final database (151.0 and 162.4 ps at the tree stage, 19.5 and 31.6 ps
  at global route). Their setup is met, and sign-off passes. The cause of
  the loss after the tree stage was not traced (run record Release 1.1,
  SRAM paths).
- Every figure that involves the SRAMs rests on their typical-only Liberty
  and is an estimate, at SS and FF alike.
- The static IR drop uses an ideal feed over every M9 pin shape, because the
  bump positions are not known to the project.
- The power grid has M8 straps only over the SRAMs, because M8 straps over
  the standard-cell rows stopped the grid generator (PDN-0179).
- The DRC deck runs on 76 of the die's 378 windows. The project's own via-pad
  check covers the power grid over the whole die.
- The clock-pin slew is 58.5 ps at TT, 1.5 ps under the 60 ps limit, at
  `u_recip.c0_r5[1]`, whose leaf buffer the tree builder placed about
  50 um from its 19 registers. A change elsewhere that moves that leaf can
  break the limit, and the tree stage does not yet check clock-pin slew.
- The flow fixes each pin group's region on its edge, not each pin's
  position, so the positions move with the netlist. Release 1.1's pins
  differ from release 1.0's on the same edges, and the integration notes
  give the new spans. No pin placement file holds them for later releases.
- The 6 ps hold margin rests on the specification's figure of 4 to 6 ps by
  which flat timing at the top reads worse than the block alone. No run of
  this project has timed the block flat inside a top.
- `make signoff` took 3 h 57 min on this machine for release 1.1. Every
  stage through the ECO ran on 12 threads, because `make final` builds the
  router's stages as prerequisites of `make eco`, although the Makefile's
  comment gives 4 to placement and 8 for the tree. The ECO routes the whole
  die again from its guides once it has changed anything; routing only the
  changed nets and their neighbours was tried and stopped (run record
  Hold 5).
- The sign-off report's port skew item bounds each port register's clock
  arrival to 50 ps (5% of the period) from its clock's mean, and read
  22.3 ps. The specification's 30 ps is held by the project's own script.
- After the scan reordering, 18 chain crossings still capture on a flop
  clocked later than the launching one, because each chain keeps its last
  flop at its end; hold repair covers them.
- The placement of a late clock buffer at its registers rests on the
  candidate's case (99 um, four registers) and a threshold of 80 um. In
  release 1.1 two such buffers stand 117 and 123 um from their parents, and
  the clock-pin slew limit held.
- The router's own count can miss a marker at a patch that it added itself,
  as the M3 corner-spacing marker of Route 1 and Route 2 showed. Sign-off's
  routing check covers it.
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
while a detailed route ran on the same machine. On the landing of commit
d0170d2 it passed in 1,171 s, and on that of commit d1f3ad0 in 604 s.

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
