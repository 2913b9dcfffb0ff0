# staghorn

staghorn is the mask registration and subtraction engine of an X-ray
angiography image processor, built in IHP SG13G2. It takes configuration,
block-matching traffic and raster lines of a contrast frame and its mask on a
64-bit AXI4-Stream, estimates a dense shift field with a nine-lane block
matcher (all 81 displacements within plus or minus 4 pixels at every point
of a 32-pixel grid) and a subpixel parabola fit, warps the mask with a
Catmull-Rom bicubic filter, subtracts it from the contrast frame in the log
domain and sends the result through an asynchronous FIFO to a second 64-bit
AXI4-Stream. clk_core runs at 115 MHz, the output side at 74.25 MHz. The
block is one flat design of about 53,000 routed cells around ten SRAM macros.

![placed layout](doc/images/layout.png)

## Status

The design is **not signed off**. The first full pass is routed and
streamed. `signoff run signoff/staghorn.toml` on it (run route-C, commit
b99a353) ended SIGNOFF FAIL on five checks. Two are mended since: the
crossings list names the FIFO pointers' merged top bits (`--only crossings`
passes, commit e346b93) and `runs/signoff.csv` holds the recorded figures.
Slack, electrical and clock-pin slew stand in `signoff/pending`. DRC, LVS, IR drop, antennas, routing, gate-level
simulation, equivalence, the RTL comparison, coverage, mutants, power and
the throughput goal pass. The figures below come from that run unless a row
says otherwise; `runs/index.rst` lists every run and `runs/04-routing.rst`
the sign-off in full.

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and the review
  table (`doc/design_review.rst`), including four cases of a second reading.
- Bit-exact reference model, full RTL, self-checking bench of eleven runs;
  CI runs `signoff run --only lock,design,bench,coverage,mutants` and the
  flow through placement with its checks and `signoff run --early`.
- Constraints for both modes, the flow from synthesis to GDS and views.
- Own scripts: the four-state netlist simulation and the scan shift
  simulation through all nine chains pass (synthesized netlist and placed
  netlist of commit 455009d).

Open:
- Timing closure of the routed layout: setup -2.766 ns, recovery
  -0.702 ns and hold -0.184 ns at sign-off, with slew and capacitance
  violations, from wires longer than the estimate that repair used. The
  scripted repair stage on the routed database (`make eco`, run eco-C in
  `runs/05-eco.rst`) brings setup to -0.192 ns and hold to +0.030 ns on its
  own extraction, with 92 slew and 11 capacitance violations left (SRAM
  A_DIN pins behind the shared write-data flops, long tap-select nets). Its
  result does not yet feed the finish stage, so no GDS or sign-off exists
  for it. RTL changes may follow where repair is not enough (column-select
  codes per row class, write-data flops per bank).
- The macro clock advance reaches 0.42 to 0.68 ns at the slow corner
  against about 0.7 ns, and less at the fast corner; the script that
  measures it estimates wires before propagating clocks and needs fixing.
- The size: 52,925 routed cells against the planned 31,000. The estimate was
  corrected from the first synthesis (run record 01-first-synthesis); the
  locked ceiling of 62,000 cells holds.
- RTL freeze and the outline derived from the routed pass are not declared.
  From route-C's cell area (993,348 um2) and 52%, the die would be about
  2,702 x 1,801 um.
- One mutant survives in the draw (29 of 30 caught over all modules, 20 of
  20 in control logic): an inverted condition in the shift field
  (`~last_column` in the logic of `segment_load`) that a wider condition
  always covers, so it only adds a cycle that the warp never waits for with
  5 multipliers. No test at the ports can see it; it is listed here as a
  known weakness of the bench.
- `make signoff` has not yet run through from a clean checkout; the pass
  above ran stage by stage in a working tree.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup | 115 MHz at 1.08 V, 125 C | -2.766 ns (105 endpoints) | route-C sign-off |
| recovery | met | -0.702 ns (21 endpoints) | route-C sign-off |
| hold | met at every corner | -0.184 ns fast (5 endpoints) | route-C sign-off |
| clk_disp | 74.25 MHz, asynchronous | no clk_disp path among the failures | route-C sign-off |
| modes | func and shift | both timed at slow, typical and fast | route-C sign-off |
| uncertainty and OCV | 3% setup, 50 ps hold, 5% derate | `sdc` passes | route-C sign-off |
| west and east port budgets | 3.5 ns and 6.0 ns | `sdc` passes | route-C sign-off |
| throughput | 6.8 M cycles a 1024 x 1024 pair (5 multipliers) | 208,523 cycles for 256 x 128, 6.67 M scaled (0.981 of the budget) | bench `workload` |
| 64-wide frame | its share of the same limit | 104,394 of 106,250 cycles (64 x 256) | bench `narrow` |
| outline | 1.5:1, short edges west and east | 2,667 x 1,778 um | place-C |
| utilization | 52% routed | 53.5% | route-C, `check_layout.tcl` |
| keep-out | 150 x 150 um, no cells, no Metal1 to Metal4 | none found | place-C, `check_floorplan.tcl` |
| layers | signals Metal1 to Metal5, no TopMetal2 | Metal2 to Metal5 used, `routing` passes | route-C |
| static IR drop | 3% per rail | `ir` passes | route-C sign-off |
| global-route overflow | none in any macro channel | 0 on every layer | route-C |
| DRC, LVS | clean | both pass | route-C sign-off |
| scan | full scan, 9 chains | 9 chains, shift simulation passes | place-C |
| placed cells | about 31,000 | 52,925 | route-C |
| power | | 42.8 mW on the workload | route-C sign-off |
| coverage | 90% lines and branches | 98.7% lines, 98.1% branches | signoff `coverage` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | signoff `mutants` |

## Documents

- `doc/plan.rst`: the implementation plan (targets, clocks, units, cycle
  budget, memory read path, floorplan, clock tree, power, scan).
- `doc/interface.rst`: ports, packets, arithmetic, request ordering and
  resets, fully enough to verify from.
- `doc/units.rst`: units and the signals between them.
- `doc/integration.rst`: views, pin order, supplies, port timing.
- `doc/design_review.rst`: faults found in the plan, their fixes and the
  tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `staghorn_pkg` holds `MULTIPLIERS` |
| `model/` | bit-exact reference model (Python) and its unit tests |
| `tb/`, `tests/` | self-checking testbench; cases generated by `tests/gen_cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the project's own checks and simulations |
| `signoff/` | sign-off configuration and the specification's locked limits |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the project's sign-off: only its SIGNOFF PASS signs the design off. It also
uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy, and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, `signoff run signoff/staghorn.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with the
floorplan, scan and select-register checks and the macro clock advance, and
`signoff run --early` on the placed database. It takes about 7 minutes on
15 cores.

    make place          synthesis, floorplan, grid, scan and placement
    make signoff        the whole flow from a clean checkout, then sign-off
    make views          GDS, LEF, Liberty, netlist, SPEF and SDC for hand-off

Build products go to `build/`, which may be a link to a larger disk.
