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
block is one flat design of about 54,400 routed cells around ten SRAM macros.

![routed layout, Metal2 to Metal5, run pass-6](doc/images/layout.png)

The picture shows the routed layout of run pass-6: the ten SRAMs in orange,
Metal5 in red, Metal4 in orange, Metal3 in green and Metal2 in blue. The
keep-out is the clear square right of centre, crossed only on Metal5.

## Status

The design is **not signed off**. `make signoff` has run through from a
clean checkout in runs pass-2 (commit 2253a6b) and pass-3 (commit 70a0c4a),
and in run pass-6 (commit 1fc172f) from the routed database of pass-5
(commit d4786e4), whose stages up to routing are the same. The figures here
come from pass-6 unless a row says otherwise. Its verdict was:

    SIGNOFF FAIL staghorn (not signed off): 24 passed; failed: antenna, clocks;
    open: slack, electrical

`clocks` failed only because a pending row for clock slew had nothing left
under it; that row is removed since. Setup and hold are met in both modes at
every corner. DRC, LVS, IR drop, grid, routing, crossings, equivalence,
gate-level simulation, the RTL comparison, coverage, mutants, power and the
throughput goal pass. Every miss stands in `signoff/pending` with its
figure, and the run records in `runs/` give the diagnosis of each.

The RTL is frozen at commit ad8ae53. The outline derived from the routed
cell area of pass-2 is 2,729 x 1,819 um (plan, section RTL freeze); pass-3
and pass-6 used it, and pass-6 routed at 52.2%.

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
- `make signoff` with the sign-off command and the project's scripts.
- Own scripts on the routed layout of pass-6: the scan shift simulation
  through all nine chains and the four-state simulation of the final netlist
  pass; the floorplan check on the placed and the routed layout (keep-out
  free of cells and of Metal1 to Metal4 shapes, pin sides, macro
  orientations, chains, layers) passes; the macro clock advance passes at
  the slow corner with hold met at both; utilization, delay cells at macro
  inputs and channel overflow pass.
- Setup and hold at the slow and fast corners in both modes.
- RTL freeze with the derived outline.

Open:
- Recovery from the core reset pin misses by 0.099 ns on two endpoints. Its
  6.0 ns budget counts from the mean register clock arrival (about 2.4 ns at
  the slow corner) inside the 8.695 ns bound, which leaves 0.3 ns for the
  input buffer and the synchronizer's recovery. A shorter tree is the likely
  fix and has not been tried.
- Electrical: 5 pins over slew on two-pin nets from the south channel to the
  middle band, and 7 over capacitance on class 2 column-select registers and
  their fan-out buffers. The repair left those nets alone; the cause is not
  found.
- Antennas: one net over the ratio (252.5 against 200).
- The size: 54,438 routed cells against the planned 31,000. The estimate
  was corrected from the first synthesis (run record 01-first-synthesis);
  the locked ceiling of 62,000 cells holds.
- pass-6 started from pass-5's routed database rather than from an empty
  build folder; a run of `make signoff` from an empty folder at the final
  commit has not been made.
- One mutant survives in the draw (29 of 30 caught over all modules, 20 of
  20 in control logic): an inverted condition in the shift field
  (`~last_column` in the logic of `segment_load`) that a wider condition
  always covers, so it only adds a cycle that the warp never waits for with
  5 multipliers. No test at the ports can see it; it is listed here as a
  known weakness of the bench.
- Weakness found by reasoning: the line banks' `mask_ready` is decoded from
  the warp's stage state and reaches the unpacker's beat counter in the same
  cycle, across the die. Pass-2 missed setup by 0.885 ns on that path, and
  only strong buffers close it now; a registered ready in the line banks
  would remove it and is not made.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup | 115 MHz at 1.08 V, 125 C | +0.245 ns | pass-6 sign-off |
| recovery | met | -0.099 ns (2 endpoints, core reset pin) | pass-6 sign-off |
| hold | met at every corner | +0.062 ns (fast) | pass-6 sign-off |
| clk_disp | 74.25 MHz, asynchronous | +4.098 ns setup | pass-6 sign-off |
| modes | func and shift | both timed at slow, typical and fast | pass-6 sign-off |
| uncertainty and OCV | 3% setup, 50 ps hold, 5% derate | `sdc` passes | pass-6 sign-off |
| west and east port budgets | 3.5 ns and 6.0 ns | `sdc` passes | pass-6 sign-off |
| throughput | 6.8 M cycles a 1024 x 1024 pair (5 multipliers) | 208,523 cycles for 256 x 128, 6.67 M scaled (0.981 of the budget) | bench `workload` |
| 64-wide frame | its share of the same limit | 104,394 of 106,250 cycles (64 x 256) | bench `narrow` |
| outline | 1.5:1, short edges west and east | 2,729 x 1,819 um | pass-6 |
| utilization | 52% routed | 52.2% | pass-6, `check_layout.tcl` |
| keep-out | 150 x 150 um, no cells, no Metal1 to Metal4 | none found | pass-6, `check_floorplan.tcl` on the routed layout |
| layers | signals Metal1 to Metal5, no TopMetal2 | Metal2 to Metal5 used, `routing` passes | pass-6 |
| static IR drop | 3% per rail | `ir` passes | pass-6 sign-off |
| global-route overflow | none in any macro channel | 0 on every layer | pass-5 routing, `check_layout.tcl` |
| DRC, LVS | clean | both pass | pass-6 sign-off |
| scan | full scan, 9 chains | 9 chains, shift simulation passes | pass-6 |
| placed cells | about 31,000 | 54,438 | pass-6 |
| macro input delay cells | at most about 760 | 611 | pass-6, `check_layout.tcl` |
| power | | 44.3 mW on the workload | pass-6 sign-off |
| coverage | 90% lines and branches | `coverage` passes | pass-6 sign-off |
| mutants | 26 of 30, 14 of 20 | `mutants` passes, one survivor (18) | pass-6 sign-off |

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
    make repair         three rounds of repair on the routed database
    make gds            fill, final database and GDS
    make views          LEF, Liberty, netlist, SPEF and SDC for hand-off
    make signoff        all of the above from a clean checkout, then the
                        sign-off command and the project's scripts; it fails
                        if any of them fails (SIGNOFF_FLAGS=--record renews
                        runs/signoff.csv)

The whole of `make signoff` took 2 h 7 min in run pass-2 (flow stages at 4
threads, detailed routing at 8, sign-off at 8 jobs).

Build products go to `build/`, which may be a link to a larger disk.
