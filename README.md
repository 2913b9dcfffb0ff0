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
block is one flat design of about 54,500 routed cells around ten SRAM macros.

![routed layout, Metal2 to Metal5, run pass-3](doc/images/layout.png)

The picture shows the routed layout of run pass-3: the ten SRAMs in orange,
Metal5 in red, Metal4 in orange, Metal3 in green and Metal2 in blue. The
keep-out is the clear square right of centre, crossed only on Metal5.

## Status

The design is **not signed off**. `make signoff` has run through from a
clean checkout twice: run pass-2 (commit 2253a6b) and run pass-3 (commit
70a0c4a). The figures here come from pass-3 unless a row says otherwise.
Its verdict was:

    SIGNOFF FAIL staghorn (not signed off): 24 passed; failed: antenna, record;
    open: slack, clocks, electrical

DRC, LVS, IR drop, grid, routing, crossings, equivalence, gate-level
simulation, the RTL comparison, coverage, mutants, power and the throughput
goal pass. Every miss stands in `signoff/pending` with its figure, and the
run records in `runs/` give the diagnosis of each.

The RTL is frozen at commit ad8ae53. The outline derived from the routed
cell area of pass-2 is 2,729 x 1,819 um (plan, section RTL freeze), and
pass-3 used it.

Closed:
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and the review
  table (`doc/design_review.rst`), including the review of the change made
  after the first routed pass (C1 to C4).
- Bit-exact reference model, full RTL, self-checking bench of eleven runs.
  CI runs the model's tests, `signoff run --only
  lock,design,bench,coverage,mutants`, and the flow through placement with
  its checks and `signoff run --early`.
- Constraints for both modes, and the flow from synthesis through scan,
  floorplan, grid, placement, clock tree, routing, the scripted repair on the
  routed database, fill, GDS and views.
- `make signoff` from a clean checkout, with the sign-off command and the
  project's scripts.
- Own scripts on the routed layout of pass-3: the scan shift simulation
  through all nine chains and the four-state simulation of the final netlist
  pass; the floorplan check (keep-out free of cells and of Metal1 to Metal4
  shapes, pin sides, macro orientations, chains, layers) passes; the macro
  clock advance passes at the slow corner with hold met at both.
- RTL freeze with the derived outline.

Open:
- Timing closure. Pass-3 missed setup by 1.973 ns on the class 3
  column-select gates, which the placer had separated from their registers,
  and recovery by 1.338 ns through weak reset fan-out buffers, with 22 pins
  over slew and one register at 175 ps of clock slew. Placement now keeps
  those registers in their channels, and the routed repair now buffers
  long clock nets, upsizes the reset trees and uses no small buffers or
  delay cells outside hold repair. These changes have not yet been through a
  complete sign-off.
- Antennas: three nets over the ratio after the repair's one antenna round
  in pass-3; the repair now allows three rounds.
- `runs/signoff.csv` still holds route-C's figures, so `record` fails.
- The size: 54,490 routed cells against the planned 31,000. The estimate
  was corrected from the first synthesis (run record 01-first-synthesis);
  the locked ceiling of 62,000 cells holds.
- One mutant survives in the draw (29 of 30 caught over all modules, 20 of
  20 in control logic): an inverted condition in the shift field
  (`~last_column` in the logic of `segment_load`) that a wider condition
  always covers, so it only adds a cycle that the warp never waits for with
  5 multipliers. No test at the ports can see it; it is listed here as a
  known weakness of the bench.
- Weakness found by reasoning: the line banks' `mask_ready` is decoded from
  the warp's stage state and reaches the unpacker's beat counter in the same
  cycle, across the die. Pass-2 missed setup by 0.885 ns on that path. The
  repair closes it only with strong buffers; a registered ready in the line
  banks would remove it and is not made.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup | 115 MHz at 1.08 V, 125 C | -1.973 ns (21 endpoints) | pass-3 sign-off |
| recovery | met | -1.338 ns (56 endpoints) | pass-3 sign-off |
| hold | met at every corner | +0.048 ns (fast) | pass-3 sign-off |
| clk_disp | 74.25 MHz, asynchronous | no clk_disp path among the failures | pass-3 sign-off |
| modes | func and shift | both timed at slow, typical and fast | pass-3 sign-off |
| uncertainty and OCV | 3% setup, 50 ps hold, 5% derate | `sdc` passes | pass-3 sign-off |
| west and east port budgets | 3.5 ns and 6.0 ns | `sdc` passes | pass-3 sign-off |
| throughput | 6.8 M cycles a 1024 x 1024 pair (5 multipliers) | 208,523 cycles for 256 x 128, 6.67 M scaled (0.981 of the budget) | bench `workload` |
| 64-wide frame | its share of the same limit | 104,394 of 106,250 cycles (64 x 256) | bench `narrow` |
| outline | 1.5:1, short edges west and east | 2,729 x 1,819 um | pass-3 |
| utilization | 52% routed | 52.2% | pass-3, `check_layout.tcl` |
| keep-out | 150 x 150 um, no cells, no Metal1 to Metal4 | none found | pass-3, `check_floorplan.tcl` on the routed layout |
| layers | signals Metal1 to Metal5, no TopMetal2 | Metal2 to Metal5 used, `routing` passes | pass-3 |
| static IR drop | 3% per rail | `ir` passes | pass-3 sign-off |
| global-route overflow | none in any macro channel | 0 on every layer | pass-3 |
| DRC, LVS | clean | both pass | pass-3 sign-off |
| scan | full scan, 9 chains | 9 chains, shift simulation passes | pass-3 |
| placed cells | about 31,000 | 54,490 | pass-3 |
| macro input delay cells | at most about 760 | 613 | pass-3, `check_layout.tcl` |
| power | | 44.3 mW on the workload | pass-3 sign-off |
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
`signoff run --early` on the placed database. It takes about 8 minutes on
15 cores.

    make place          synthesis, floorplan, grid, scan and placement
    make route          clock tree, then global and detailed routing
    make eco            three rounds of repair on the routed database
    make gds            fill, final database and GDS
    make views          LEF, Liberty, netlist, SPEF and SDC for hand-off
    make signoff        all of the above from a clean checkout, then the
                        sign-off command and the project's scripts; it fails
                        if any of them fails (SIGNOFF_FLAGS=--record renews
                        runs/signoff.csv)

The whole of `make signoff` took 2 h 7 min in run pass-2 (flow stages at 4
threads, detailed routing at 8, sign-off at 8 jobs).

Build products go to `build/`, which may be a link to a larger disk.
