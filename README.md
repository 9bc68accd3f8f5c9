# Azolla-PCU

Azolla-PCU is the position-pass cull and factor unit of a GPU geometry engine.
For every tessellation patch it takes the nine clip-space positions of a 3x3
grid of domain points, one point per clock, decides whether the patch lies
wholly outside the view frustum, computes four edge and two inside
tessellation factors, and writes a 64-bit record that the tessellator reads in
the second pass. It is one flat hard macro, `azolla_pcu`, in ASAP7 at
1.0 GHz, with eight SRAM macros.

![Closure 1, routed: flops coloured by unit, other cells grey, SRAMs dark grey with their pin edge in yellow](runs/closure_1.png)

## Targets and results

Each figure names the commit and the run that produced it. Closure 1 is
the run on one clean checkout recorded in `runs/closure_1.rst`. Its stages to
detailed routing ran at aa6f64a, finish and sign-off at c2fd94c, and its
database is the router's own, because the post-route ECO did not finish.
Timing figures rest in part on the SRAMs' typical-only Liberty, so they are
estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| throughput | 1 point per cycle | 1000 points per 1000 cycles | c2fd94c, Closure 1 (bench, `test=workload`) |
| patch latency | at most 36 cycles from the ninth point | 35 at most over all bench runs on RTL, 28 on the final netlist (own script) | c2fd94c, Closure 1 |
| record latency | at most 5 cycles | 5 on RTL and on the final netlist, collisions included | c2fd94c, Closure 1 |
| reciprocal | faithful to 24 bits | 0 of 8,388,607 fractions unfaithful, worst error 11.26 of 128 units | e5cf87c, `runs/recip_check.rst` |
| mutants | 26 of 30, 14 of 20 in control | 100%, 100% in control | c2fd94c, Closure 1 |
| coverage | 90% of lines and branches | 98.8% of lines, 96.8% of branches | c2fd94c, Closure 1 |
| clock | 1.0 ns, setup at SS with 5% OCV | WNS +29.2 ps, TNS 0, both modes | c2fd94c, Closure 1 |
| hold at SS, TT and FF | no violation | **missed**: 4 endpoints at FF, worst -8.1 ps (scan_in[7] to u_patch.e4_cap[1]/SI); 1 at TT, -2.2 ps; SS +3.3 ps | c2fd94c, Closure 1 |
| port-register skew | within 30 ps of the mean | 24.4 ps at SS, 14.1 ps at FF (own script); sign-off 21.7 ps | c2fd94c, Closure 1 |
| clock-pin slew | at most 60 ps at TT | **missed**: 64.6 ps on 4 of 11,683 pins | c2fd94c, Closure 1 |
| fanout | at most 24 loads per net | data nets 24 at most (`net9988`, own script); **missed** by one clock leaf, `clkbuf_4_2_0_clk_regs`, with 25 | c2fd94c, Closure 1 |
| outline | 207.36 x 172.80 um, 35,832 um2 at most | 35,832 um2 | c2fd94c, Closure 1 |
| utilization | 53% at sizing | 53.6% after placement, 57.6% routed | aa6f64a and c2fd94c, Closure 1 |
| cell count | about 50,000 placed | 81,189 synthesized, 79,980 placed, 95,095 routed (12,916 um2) | aa6f64a, c2fd94c, Closure 1 |
| SLVT share | at most 32% of cells | 7.26% | c2fd94c, Closure 1 (own script) |
| global and detailed route | no overflow, no router violation | overflow 0, router 0, sign-off routing check 0 | c2fd94c, Closure 1 |
| DRC | no marker beyond a stock block's | 0 (deck on 76 of 378 windows); grid via pads 0 over the whole die (own script) | c2fd94c, Closure 1 |
| LVS | clean | pass | c2fd94c, Closure 1 |
| slew and capacitance | Liberty's and the SDC's limits | pass at SS, TT and FF | c2fd94c, Closure 1 |
| static IR drop | at most 3% per rail | 0.69%, ideal feed over the M9 pins | c2fd94c, Closure 1 |
| power | | 50.1 mW at TT over the workload's full-traffic window (SRAMs 22.7 mW from their Liberty) | c2fd94c, Closure 1 |
| equivalence, gate-level simulation, crossings | pass | pass | c2fd94c, Closure 1 |

On the final netlist of Closure 1 the project's own latency script measured
a patch latency of 28 cycles at most from the ninth point and a record
latency of 5 cycles at most, over the workload and record-collision runs of
the testbench. The largest data-net fanout is 24, on `net9988`. The scan
shift through all 32 chains and the four-state reset simulation pass, and
the hand-off SDCs give sign-off's 1,208 port slacks within 0.001 ps
(`make own-checks`, `make views`).

## Status

**The block is not signed off.** The last full `signoff run` is Closure 1's,
which ends in `SIGNOFF FAIL`: 24 checks pass, among them drc, lvs, routing,
equivalence, gate-level simulation, crossings, power and IR drop, and
slack, clocks and electrical fail. Each miss stands in `signoff/pending`
with its figure and cause. The table above is that run's.

Closure 2 (`runs/closure_2.rst`), a second `make signoff` from a clean
clone, carries the fixes for all three misses. It routed clean with the
tree stage's new rules. Its ECO, rerun at 8749976 with a full route from
the guides, routed with 0 violations and reads hold +2.5 ps at FF and setup
+26.5 ps at SS on its own extraction. Its full sign-off run on that
database ends in `SIGNOFF FAIL azolla_pcu (not signed off): 24 passed;
failed: slack, clocks, electrical`, and those three groups fail only on
`nothing fails under the pending row ...: remove the row`: every check
passed, hold, clock slew, fanout, drc, routing, lvs and IR drop included
(setup +26.5 ps at SS, hold +2.5 ps at FF, clock-pin slew 48.2 ps at TT,
port skew 21.0 ps, 95,196 cells, 12,924 um2, 57.6%). The rows are now
removed, so `signoff/pending` is empty. A `make signoff` with them removed,
the views on this database and `--release` have not run yet, so the block
is not signed off and the table above stays Closure 1's.

Fixed at the cause since Closure 1, and passed in Closure 2's sign-off run:

- Clock fanout. The tree stage splits every clock buffer that drives more
  than 24 pins and stops if one is left. Closure 2's largest clock fanout
  is 23, where Closure 1 had 25.
- Clock-pin slew. Late port registers no longer move up onto the net above
  their leaf buffer. They get a buffer of their own two stages up, so that
  no other branch carries their wire.
- Hold. The ECO routes the die again from its guides once the repair has
  changed anything, because routing only the changed nets stopped on
  DRT-1231 at the scan pins of untouched flops in both runs that tried it.
  Sign-off's worst hold is +2.5 ps at FF, +10.9 ps at TT, +14.0 ps at SS.

Open:

- Run time. The ECO's full route takes about as long as the main route
  (1 h 1 min), so `make signoff` now takes about four and a half hours.
- The router's own count can miss a marker at a patch that it added
  itself, as the M3 corner-spacing marker of Route 1 and Route 2 showed.
  Closure 1's routing has none, and sign-off's routing check covers it.
- The static IR drop uses an ideal feed over all M9 pin shapes, because the
  bump positions are not known to the project yet.
- The block has about 95,000 cells, against the architecture's estimate of
  50,000. Most of it is arithmetic at full precision, scan and hold buffers
  (`runs/point_buffer_depth.rst`).
- The power grid has M8 straps only over the SRAMs, because M8 straps over
  the standard-cell rows stopped the grid generator (PDN-0179).
- With `BACKLOG_LIMIT` raised far above its reset value the point queue can
  lag the backlog rule by a few cycles (specification, Point backlog).
- The canonical order of edge corners is not built in the RTL, because it
  cannot change the result (specification, Half-edge lengths and factors).

## Release 1.0

Release 1.0 is not cut yet. `signoff run --release` on Closure 1's
database (commit c2fd94c, recorded in `runs/closure_1.rst`) ends in
`SIGNOFF FAIL azolla_pcu (not signed off): 25 passed; failed: slack, clocks,
electrical`, so the release waits for a closure run that signs off.

It will contain the RTL, the testbench and model, the constraints, the flow
with its ECO stage, the sign-off configuration and the run records. The views are
built, not committed: run `make final` and then `make views`, which writes
GDS, LEF, Liberty at SS and FF, the final netlist, SPEF at SS and FF and the
hand-off SDCs into `build/views/`, each read back and checked. The
integration notes (`doc/integration.rst`) say how to place, time and connect
the macro.

Known limits: no full sign-off verdict on the fixed database yet; every
figure that involves the SRAMs rests on their typical-only Liberty and is an
estimate; the static IR drop uses an ideal feed.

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

It runs the model checks (including the exhaustive reciprocal check and its
self-test), the unit tests, the `signoff` lock, design, bench, coverage and
mutant checks, the flow through global placement, where the scan chains are
stitched, `signoff run --early` on the globally placed database, and the
floorplan and scan check on it. On a clean clone with an empty HOME it took
16.5 minutes (990 s) at commit a0e17de.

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

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench and the queue SRAM model |
| `model/` | bit-exact reference model, coefficient table generator, reciprocal check |
| `tests/` | case generator, generated cases in `tests/cases/`, unit tests |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's own |
| `flow/` | OpenROAD-flow-scripts settings, stage hooks, the ECO stage and the view writers |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and `signoff.csv` |
