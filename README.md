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

Release 1.1 is the released design, at 5 multipliers (16.9 frames/s).
staghorn24, the 24 frames/s grade at 10 multipliers, is in development
beside it (see below).

It ships in two revisions. The base revision, staghorn, reads a bicubic tap
outside the frame as zero. The ECO revision, staghorn_eco, reads the nearest
edge pixel instead. Release 1.1 of both is made by scripted ECOs on release
1.0's routed base database: the base revision adds the fix of review row C6
(the beat completed in the flush cycle of an abandoned frame is no longer
sent), and the ECO revision adds edge replication on top of that.

![routed layout, Metal2 to Metal5, run release-1](doc/images/layout.png)

The picture shows release 1.0's routed base layout in run release-1, the
start of both ECOs: the ten SRAMs in orange, Metal5 in red, Metal4 in
orange, Metal3 in green and Metal2 in blue. The keep-out is the clear square
right of centre, crossed only on Metal5. The ECOs' cells are shown in
`doc/images/fix_area.png` and `doc/images/eco_area.png` (run record
12-release-1.1).

## Status

Release 1.1 is commit ce12154, built by run release-2:
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder, in a
clean checkout where the sign-off command compares the locked limits (run
record 12-release-1.1). It rebuilt release 1.0's base database, whose
setup and hold slack under release 1.0's configuration equal release-1's
recorded figures, made both 1.1 revisions from it by ECO and signed them
off. The sign-off command gave

    SIGNOFF PASS staghorn: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS staghorn_eco: 31 passed; not applicable: levels, faults, record

and the project's scripts passed on both revisions: the routed floorplan
check (the ECO revision's chains at 1,030 and 1,031 flops), the layout
check, the routed macro clock advance, the scan shift simulation and the
four-state simulation. `make signoff` (since named `make
signoff-released`) exited 0 after 3 h 04 min at 4 threads (8 for detailed
routing and sign-off). In the same checkout, with
the recorded figures committed, `signoff run --release` then passed for
both configurations:

    SIGNOFF PASS staghorn: 32 passed; not applicable: levels, faults
    SIGNOFF PASS staghorn_eco: 32 passed; not applicable: levels, faults

Later commits add the late_abandon case to the bench and records of
runs, and staghorn24 (below). At commit 4a865d4, run late-abandon ran the
sign-off command's lock, design, bench, coverage, mutants and gate-level
simulation checks on release-2's build of both revisions, and all passed.
staghorn24 turned the column gap and the layout check's estimate into
settings and gave each revision's simulations a work folder of its own.
At commit a52375a, run rebuild-1.1 ran `make signoff-released` from a clean
checkout, beside staghorn24's first pass, and exited 0 after 3 h 59 min.
Its databases repeated release-2's byte for byte through the base revision
1.1's DEF and netlist. The ECO revision's rerouting came out with two more
antenna diodes (54,478 cells). Both sign-off runs passed, and their check
`record` found every figure within its tolerance of release-2's recorded
one (staghorn 1.1 equal in every digit):

    SIGNOFF PASS staghorn: 32 passed; not applicable: levels, faults
    SIGNOFF PASS staghorn_eco: 32 passed; not applicable: levels, faults

Release 1.0 is commit b6b006f, built by run release-1 (run record
11-release). It is the start of both ECOs and carries the fault of review
row C6 in both revisions.

Closed:
- Specification (`doc/interface.rst`, with the ECO revision's edge rule and
  the beats of an abandoned frame), plan (`doc/plan.rst`) and the review
  table (`doc/design_review.rst`, including C1 to C6 for the changes after
  the first routed pass).
- Bit-exact reference model with both edge rules, full RTL, and a
  self-checking bench of twelve runs for each revision, two of which run
  an abandon case after another case. CI runs the model's tests,
  `signoff run --only lock,design,bench,coverage,mutants` on the base
  revision's patched sources, the bench of the ECO revision, both abandon
  cases at 10 multipliers, and the flow through placement with its checks
  and `signoff run --early`.
- Both forms of the fault of review row C6 are produced by the bench: the
  abandon case loses a row's last tlast, and the late_abandon case (added
  after release 1.1, commit 4a865d4) gives a false tlast at the new width's
  last word. Both 1.1 revisions pass both cases in bench, coverage, mutants
  and gate-level simulation of release-2's netlists (run late-abandon, run
  record 13-late-abandon).
- Constraints for both modes, and the flow from synthesis through scan,
  floorplan, grid, placement, clock tree, routing, the scripted repair on the
  routed database, fill, GDS and views.
- Release 1.1 of both revisions by ECO (`eco/fix`, `eco/edge`,
  `flow/eco.tcl`), each signed off against its own resynthesized patched
  RTL with release 1.0's database frozen, and the ECO revision's chains
  balanced again by `flow/scan_balance.tcl`.
- Hand-off views of both revisions (`make views`), and the pin-order files
  for both neighbours in `pins/`, which sign-off compares with every build.
- staghorn24 up to its RTL freeze: its sources, settings and sign-off
  configuration; the locked bench at 10 multipliers (all twelve runs pass,
  4,575,552 cycles scaled against 4.8 M); both abandon cases fail without
  the fix of review row C6 and pass with it (review row D3,
  `make staghorn24-abandon`, in CI); the first placement against release
  1.1's band and channels (review row D1); the first full pass to GDS with
  every sign-off check and the project's scripts; the outline derived at
  freeze (plan, staghorn24; review rows D1 to D5).

Open:
- Release 1.0 (commit b6b006f) and any build of the frozen sources in
  `rtl/` carry the fault of review row C6: the abandon and late_abandon
  cases fail on them at 5 and at 10 multipliers (run records 12-release-1.1
  and 13-late-abandon). Only the 1.1 revisions, built from the patched
  sources, are fixed.
- One mutant of the draw survives (29 of 30 caught over all modules, 20 of
  20 in control logic, run release-2): `~last_column` in the segment load of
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
- The flush term of `bank_read_next` cannot be seen at the ports (a missing
  term only stalls one mask write for a cycle); it rests on the case
  analysis of review row C5.
- The plan estimated two new flops for the edge ECO. The function needs
  none: the 24 zero-flag registers become constant and are removed. The
  fix adds none either.
- The bench's twelve runs take 28 s of simulation in sign-off's bench
  check (run late-abandon) against the guide of 40 s, and the malformed run
  with the abandon case is the longest at gate level (about 15 minutes a
  start on the final netlist). The late_abandon case covers one output beat
  period around its hit at each multiplier count, not two, because every
  pause costs a whole frame.
- Sign-off's DRC notes in every run that density was not checked, and
  the SRAMs are black boxes in DRC and LVS. The block has no Activ or
  metal fill, and the kit's density deck, run on its own on staghorn 1.1's
  GDS of release-2, fails the minimum density of Activ and of Metal1 to
  TopMetal1 (run record 12-release-1.1, integration notes). Fill is left
  to the chip. The `make signoff` runs ran the
  kit's main and extra rules (862 rules, no marker); the `--release` runs
  ran 590 rules, leaving the extra ones out as the command does above
  10,000 cells.
- The placed count, 54,497 in release-2 (base revision 1.1), is far above
  the specification's estimate of 31,000 (see the table). The plan
  corrects the estimate from the first synthesis to 50,500, and the locked
  ceiling of 62,000 holds. staghorn24 places 59,535 cells (run s24-pass-1)
  against its own estimate of 60,200 and the same ceiling.
- staghorn24 is not signed off. Its sign-off check `rtl` fails in run
  s24-pass-1: 238 of 8,430 registers and 16 macro inputs are reported
  different from the RTL, with 156 registers on each side that have no
  partner by name (merged and flattened registers such as the output FIFO's
  top Gray bits and `u_matcher.block_row`). Two later runs of the check
  alone on the same files gave 337 of 8,589 registers, with 44 netlist
  registers unpartnered. Release 1.1's netlists name those registers in
  the same way and pass. The final netlist equals the synthesized one and
  every bench run passes on both netlists; the cause is not found. `record` fails until the grade's release run records its
  figures. Both stand in `signoff/pending`.
- The ECO stage does not repeat byte for byte: in run rebuild-1.1 the base
  revision 1.1's database differed from release-2's in its bytes though
  not in its DEF, and the ECO revision built on it got two more antenna
  diodes (setup +0.284 ns and hold +0.060 ns against +0.284 and +0.059).
  The cause is not traced.
- staghorn24's next pass on the derived outline, its closure, its ECO
  revision (staghorn24_eco), its views and pin-order files and its release
  have not been run. `make signoff` as one command, with both lines side by
  side, has not run either: its two targets ran side by side from separate
  clean checkouts (runs rebuild-1.1 and s24-pass-1).
- The unpacker's contrast-FIFO ready path (above) is kept in staghorn24 as
  released (review row D3).

## staghorn24, in development

staghorn24 is the grade that the specification plans: release 1.1's base
revision at 10 multipliers, 2 cycles a pixel, a 1024 x 1024 frame pair in
at most 4.8 M cycles (24 frames/s), on an outline of its own. Its sources
are release 1.1's base sources with the patches in `staghorn24/`, applied
by make to a copy, and its flow is the released flow with the settings in
`flow/staghorn24.mk` (plan, staghorn24). The released line builds as it
did: at commit a52375a, run rebuild-1.1 repeated release-2's released-line
build from a clean checkout, and both 1.1 revisions signed off again with
release-2's recorded figures (see Status and run record
14-staghorn24-first-pass).

Stage: first full pass to GDS with a sign-off run of every check (run
s24-pass-1, commit 26b4055, run record 14-staghorn24-first-pass). The RTL
is frozen at that commit, and the outline for the next pass, derived from
the pass's routed cells at 52% and 1.5:1, is 2,762 x 1,841 um (5.085 mm2),
which `flow/staghorn24.mk` now carries. staghorn24 is not signed off: the
sign-off command gave

    SIGNOFF FAIL staghorn24 (not signed off): 27 passed; failed: rtl, crossings, record

`crossings` failed on a name in the configuration and passes since it was
corrected; `rtl` and `record` stand in `signoff/pending` (see Open). The
project's scripts all passed on the pass: routed floorplan and scan check,
layout check, routed macro clock advance, scan shift simulation and
four-state simulation.

![staghorn24 routed layout, run s24-pass-1](doc/images/staghorn24_layout.png)

| target | specification | staghorn24, s24-pass-1 |
|---|---|---|
| throughput | 4.8 M cycles a 1024 x 1024 pair, 10 multipliers | 142,986 cycles for 256 x 128, 4,575,552 scaled (run s24-bench) |
| 64-wide frame | its share of the same limit | 71,627 of 75,000 cycles (64 x 256) |
| placed timing | within 5% of the period (0.435 ns) | setup +0.004 ns, slow corner, after placement |
| clk_core setup, hold | 115 MHz at 1.08 V, 125 C; hold at every corner | +0.305 ns (slow), +0.056 ns (fast), sign-off |
| slew, capacitance, fanout, DRC, LVS, IR drop | as for release 1.1 | all pass; IR drop 0.83 mV (0.07%) |
| outline | 1.5:1, short edges west and east | 2,790 x 1,860 um for this pass; 2,762 x 1,841 um derived at freeze |
| utilization | 52% routed | 51.1% |
| placed cells | estimate 60,200, ceiling 62,000 | 59,535 |
| global-route overflow | none in any macro channel | 0 (layout check) |
| power | | 54.57 mW on the workload |
| mutants, coverage | as for release 1.1 | 29 of 30 and 20 of 20; lines 98.57%, branches 97.85% |
| sign-off | SIGNOFF PASS | FAIL: rtl, crossings (since corrected), record |

## Targets and results

Both revisions of release 1.1 from release-2 (commit ce12154). Release 1.0's
figures (release-1) are in run record 11-release.

| target | specification | staghorn 1.1 | staghorn_eco 1.1 |
|---|---|---|---|
| clk_core setup | 115 MHz at 1.08 V, 125 C | +0.275 ns | +0.284 ns |
| reset recovery | met | +1.325 ns | +1.319 ns |
| hold | met at every corner | +0.060 ns (fast) | +0.059 ns (fast) |
| modes | func and shift | both timed at slow, typical and fast; shift hold +0.060 ns (fast) | the same; shift hold +0.059 ns (fast) |
| uncertainty and OCV | 3% setup, 50 ps hold, 5% derate | `sdc` passes | `sdc` passes |
| west and east port budgets | 3.5 ns and 6.0 ns | `sdc` and `clocks` pass | `sdc` and `clocks` pass |
| throughput | 6.8 M cycles a 1024 x 1024 pair (5 multipliers) | 208,523 cycles for 256 x 128, 6.67 M scaled (0.981 of the budget) | the same |
| 64-wide frame | its share of the same limit | 104,394 of 106,250 cycles (64 x 256) | the same |
| abandoned frame | beats sent as a prefix of the frame, with its tlast and tuser | abandon and late_abandon cases pass (release 1.0 fails both; late_abandon from run late-abandon) | the same |
| slew, capacitance, fanout | Liberty limits | `electrical` passes | `electrical` passes |
| antennas | none | `antenna` passes; the kit's deck without diode credit marks nothing on the GDS | the same |
| outline | 1.5:1, short edges west and east | 2,729 x 1,819 um (aspect 1.500), frozen | the same, frozen |
| utilization | 52% routed | 52.2% | 52.2% |
| keep-out | 150 x 150 um, no cells, no Metal1 to Metal4 | none found | none found |
| static IR drop | 3% per rail | `ir` passes | `ir` passes |
| global-route overflow | none in any macro channel | 0 (layout check) | 0 (layout check) |
| DRC, LVS | clean | both pass | both pass |
| scan | full scan, 9 chains, balanced | 9 chains (1,033 to 1,034), shift simulation passes | 9 chains (1,030 to 1,031), shift simulation passes |
| placed cells | about 31,000 | 54,497 (plan's corrected estimate 50,500 within 10%) | 54,476 |
| ECO cells against release 1.0 | at most 200 added or moved | 37 added, 0 moved | 99 added, 0 moved |
| power | | 44.12 mW on the workload | 43.95 mW |
| mutants | at least 85%, 70% in control | 96.7% (29 of 30), control 100% (20 of 20) | 96.7% (29 of 30), control 100% (20 of 20) |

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
| `eco/` | patches of the RTL and the bench for each ECO (`fix`, `edge`), their changed registers, and the revisions' design files |
| `staghorn24/` | staghorn24's patches on release 1.1's base sources and its design file |
| `model/` | bit-exact reference model (Python) and its unit tests |
| `tb/`, `tests/` | self-checking testbench; cases generated by `tests/gen_cases.py` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | the project's own checks, simulations and pictures |
| `pins/` | pin order for the neighbours, generated by `scripts/pin_order.tcl` |
| `signoff/` | sign-off configurations of both revisions and of staghorn24, and the specification's locked limits |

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
lock,design,bench,coverage,mutants` on the base revision's patched sources,
the ECO revision's bench, and the flow through placement with the
floorplan, scan and select-register checks, the macro clock advance and
`signoff run --early` on the placed database. Then the same for staghorn24:
both abandon cases with and without the fix of review row C6
(`make staghorn24-abandon`), `signoff run signoff/staghorn24.toml --only
lock,design,bench,coverage,mutants`, and its flow through placement with the
same checks and `signoff run --early`. From a clean clone with an empty
HOME it took 18 min 38 s on 15 cores (commit aafb0e4), and 22 minutes
while two flow runs shared the machine (commit dbc2962); the released
line's part is about half.

    make place          synthesis, floorplan, grid, scan and placement
    make route          clock tree, then global and detailed routing
    make repair         three rounds of repair on the routed database
    make gds            fill, final database and GDS
    make views pins     LEF, Liberty, netlist, SPEF and SDC, and the pin order
    make eco-fix        the base revision 1.1 from release 1.0's final database
    make eco            the ECO revision 1.1 from the base revision 1.1's
    make signoff-released
                        all of the above from a clean checkout, then for each
                        1.1 revision its views, the sign-off command and the
                        project's scripts; it fails if any of them fails
                        (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
    make staghorn24-TARGET
                        any target above in staghorn24's build, for example
                        staghorn24-place
    make signoff-staghorn24
                        staghorn24 from synthesis to GDS, then its views, the
                        sign-off command and the project's scripts
    make signoff        signoff-released and signoff-staghorn24 side by side

Build products go to `build/`, which may be a link to a larger disk.
