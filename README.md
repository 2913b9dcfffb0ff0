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
block is one flat design of about 54,400 placed cells around ten SRAM
macros.

It ships in two revisions. The base revision, staghorn, reads a bicubic tap
outside the frame as zero. The ECO revision, staghorn_eco, reads the nearest
edge pixel instead; it is made by a scripted ECO on the base's routed
database and differs from it in 58 added cells.

![routed layout, Metal2 to Metal5, run release-1](doc/images/layout.png)

The picture shows the routed layout of the base revision in run release-1: the ten SRAMs in orange,
Metal5 in red, Metal4 in orange, Metal3 in green and Metal2 in blue. The
keep-out is the clear square right of centre, crossed only on Metal5.

## Status

Release 1.0 is commit b6b006f, built by run release-1:
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder, in a
checkout where the sign-off command compares the locked limits (run record
11-release). The sign-off command gave

    SIGNOFF PASS staghorn: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS staghorn_eco: 31 passed; not applicable: levels, faults, record

Every project script passed on the base revision: the floorplan check on the
placed and the routed layout, the layout check, the routed macro clock
advance, the scan shift simulation through nine chains and the four-state
simulation. On the ECO revision the layout check, the macro clock advance
and the scan shift simulation passed, and two failed, so `make signoff`
ended with an error. The floorplan check fails on chain balance (an open
item, below). The four-state simulation compared the ECO netlist with the
base's expectations; with the script corrected after the release (commit
a3b0df1 and the next) it passes on release-1's ECO netlist. `signoff run --release`
then gave SIGNOFF PASS for staghorn (31 passed) and for staghorn_eco (32
passed). The design is therefore signed off by the sign-off command in both
revisions, with one project check of the ECO revision open. Figures below name their run.

Closed:
- Specification (`doc/interface.rst`, with the ECO revision's edge rule),
  plan (`doc/plan.rst`) and the review table (`doc/design_review.rst`,
  including C1 to C5 for the changes after the first routed pass).
- Bit-exact reference model with both edge rules, full RTL, and a
  self-checking bench of twelve runs for each revision. CI runs the model's
  tests, `signoff run --only lock,design,bench,coverage,mutants` on the
  base, the bench of the ECO revision, and the flow through placement with
  its checks and `signoff run --early`.
- Constraints for both modes, and the flow from synthesis through scan,
  floorplan, grid, placement, clock tree, routing, the scripted repair on the
  routed database, fill, GDS and views.
- The ECO revision: the patch in `eco/`, the ECO stage (`make eco`) on the
  base's final database, its sign-off configuration with the frozen base.
- Hand-off views of both revisions (`make views`), and the pin-order files
  for both neighbours in `pins/`, which sign-off compares with every build.
- The four classes that pass-6 left open: recovery from the reset pins,
  slew and capacitance on long routed nets, the antenna net, and the
  placed-cell check (run record 09-closure).

Open:
- ECO revision: scan chains 0 to 7 differ by 12 flops (1,022 to 1,034)
  against the floorplan check's 1, since the ECO removes 24 registers and
  closes each chain over them (`signoff/pending`, release-1).
- One mutant of the draw survives (29 of 30 caught over all modules, 20 of
  20 in control logic, release-1): `~last_column` in the segment load of
  the shift field (`segment_load`). A segment boundary always lies left of
  the last block, so the inverted term is never true, and every segment load
  waits one cycle in SEGMENT_WAIT instead. The warp never takes a pixel shift
  in the cycle after it took one, at 4 cycles a pixel (5 multipliers) or at
  2 (10 multipliers), and the next blend is needed at least 32 pixels later,
  so the delay reaches no output. A bench build at 10 multipliers with the
  mutation passed all eleven base runs with port traces equal to the
  unmutated build, and a bounded model check of the shift field's handshakes
  found no difference to depth 209; no unbounded proof finished. We take the
  mutant to be equivalent, and it stays listed as a survivor.
- Weakness found in pass-7's timing: the unpacker's beat counter still
  takes the contrast FIFO's ready from the warp's head pointer across the
  die in one cycle (+0.739 ns at the slow corner in pass-7), the same form
  that `mask_ready` had before review row C5.
- Weakness found by a probe: at 10 multipliers, a configuration packet that
  arrives 50 cycles after a frame was cut by a malformed packet gives one
  beat with a wrong tlast, because the flush cycle pushes a beat after the
  width has changed. The RTL before C5 fails the same way, no committed test
  reaches it, and the shipped value of `MULTIPLIERS` is 5.
- The flush term of `bank_read_next` cannot be seen at the ports (a missing
  term only stalls one mask write for a cycle); it rests on the case
  analysis of review row C5.
- The plan estimated two new flops for the ECO. The function needs none: the
  24 zero-flag registers become constant and are removed.
- The placed count, 54,497 in release-1, is far above the specification's
  estimate of 31,000 (see the table). The plan corrects the estimate from
  the first synthesis to 50,500, and the locked ceiling of 62,000 holds.

## Targets and results

Both revisions from release-1 (commit b6b006f).

| target | specification | staghorn | staghorn_eco |
|---|---|---|---|
| clk_core setup | 115 MHz at 1.08 V, 125 C | +0.275 ns | +0.275 ns |
| reset recovery | met | +1.327 ns | met (`slack` passes) |
| hold | met at every corner | +0.060 ns (fast) | +0.060 ns (fast) |
| modes | func and shift | both timed at slow, typical and fast | the same |
| uncertainty and OCV | 3% setup, 50 ps hold, 5% derate | `sdc` passes | `sdc` passes |
| west and east port budgets | 3.5 ns and 6.0 ns | `sdc` and `clocks` pass | `sdc` and `clocks` pass |
| throughput | 6.8 M cycles a 1024 x 1024 pair (5 multipliers) | 208,523 cycles for 256 x 128, 6.67 M scaled (0.981 of the budget) | the same |
| 64-wide frame | its share of the same limit | 104,394 of 106,250 cycles (64 x 256) | the same |
| slew, capacitance, fanout | Liberty limits | `electrical` passes | `electrical` passes |
| antennas | none | `antenna` passes | `antenna` passes |
| outline | 1.5:1, short edges west and east | 2,729 x 1,819 um (aspect 1.500) | the same, frozen |
| utilization | 52% routed | 52.2% | 52.2% |
| keep-out | 150 x 150 um, no cells, no Metal1 to Metal4 | none found | none found |
| static IR drop | 3% per rail | `ir` passes | `ir` passes |
| global-route overflow | none in any macro channel | 0 on every layer | 0 |
| DRC, LVS | clean | both pass | both pass |
| scan | full scan, 9 chains, balanced | 9 chains (1,033 to 1,034), shift simulation passes | 9 chains (1,022 to 1,034, open), shift simulation passes |
| placed cells | about 31,000 | 54,497 (plan's corrected estimate 50,500 within 10%) | 54,473 |
| ECO cells | at most 200 added or moved | | 58 added, 0 moved |
| power | | 44.1 mW on the workload | 43.9 mW |
| coverage, mutants | at least 85% of mutants, 70% in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |

## Documents

- `doc/plan.rst`: the implementation plan (targets, clocks, units, cycle
  budget, memory read path, floorplan, clock tree, power, scan).
- `doc/interface.rst`: ports, packets, arithmetic, request ordering and
  resets, fully enough to verify from, with the ECO revision's edge rule.
- `doc/units.rst`: units and the signals between them.
- `doc/integration.rst`: revisions, views, pin order, supplies, keep-out,
  port timing and reset rules.
- `doc/design_review.rst`: faults found in the plan and later changes, their
  fixes and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `staghorn_pkg` holds `MULTIPLIERS` |
| `eco/` | the ECO revision's patches of the RTL and the bench, and its design file |
| `model/` | bit-exact reference model (Python) and its unit tests |
| `tb/`, `tests/` | self-checking testbench; cases generated by `tests/gen_cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the project's own checks, simulations and pictures |
| `pins/` | pin order for the neighbours, generated by `scripts/pin_order.tcl` |
| `signoff/` | sign-off configurations of both revisions and the specification's locked limits |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the project's sign-off: only its SIGNOFF PASS signs the design off. It also
uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, GNU patch and Python 3 with NumPy, and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, `signoff run signoff/staghorn.toml --only
lock,design,bench,coverage,mutants`, the ECO revision's bench, the flow
through placement with the floorplan, scan and select-register checks and
the macro clock advance, and `signoff run --early` on the placed database.
It takes about 10 minutes on 15 cores.

    make place          synthesis, floorplan, grid, scan and placement
    make route          clock tree, then global and detailed routing
    make repair         three rounds of repair on the routed database
    make gds            fill, final database and GDS
    make views pins     LEF, Liberty, netlist, SPEF and SDC, and the pin order
    make eco            the ECO revision from the base's final database
    make signoff        all of the above for both revisions from a clean
                        checkout, then the sign-off command and the project's
                        scripts on each; it fails if any of them fails
                        (SIGNOFF_FLAGS=--record renews runs/signoff.csv)

Build products go to `build/`, which may be a link to a larger disk.
