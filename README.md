# staghorn

staghorn is the mask registration and subtraction engine of an X-ray
angiography image processor, built in IHP SG13G2. It takes configuration,
block-matching traffic and raster lines of a contrast frame and its mask on
a 64-bit AXI4-Stream, estimates a dense shift field with a nine-lane block
matcher (all 81 displacements within plus or minus 4 pixels at every point
of a 32-pixel grid) and a subpixel parabola fit, warps the mask with a
Catmull-Rom bicubic filter, subtracts it from the contrast frame in the log
domain and sends the result through an asynchronous FIFO to a second 64-bit
AXI4-Stream. clk_core runs at 115 MHz and the output side at 74.25 MHz.
The block is one flat design around ten SRAM macros.

It is built in two grades and two revisions of each. Release 1.1 runs at 5
multipliers (4 cycles a pixel, 16.9 frames/s). staghorn24 runs at 10
multipliers (2 cycles a pixel, 24 frames/s) on a larger outline. The base
revision of each grade reads a bicubic tap outside the frame as zero, and
the ECO revision (staghorn_eco, staghorn24_eco) reads the nearest edge
pixel, made by a scripted ECO on the base revision's routed database.

![staghorn24 routed layout, run s24-record](doc/images/staghorn24_layout.png)

staghorn24's routed layout in run s24-record (commit 96c154c): the ten
SRAMs in orange, Metal5 in red, Metal4 in orange, Metal3 in green and
Metal2 in blue. The keep-out is the clear square right of centre.

## Results

Release 1.1 is commit ce12154, run release-2 (run record 12-release-1.1),
rebuilt with the same figures in run rebuild-1.1 (commit a52375a).
staghorn24 is run s24-record (commit 96c154c, run record
15-staghorn24-closure), `make signoff-staghorn24 SIGNOFF_FLAGS=--record`
from an empty build folder in a clean checkout. staghorn24_eco has no run
of record yet.

| target | specification | staghorn 1.1 | staghorn_eco 1.1 | staghorn24 |
|---|---|---|---|---|
| clk_core setup | 115 MHz at 1.08 V, 125 C | +0.275 ns | +0.284 ns | +0.900 ns |
| hold | met at every corner | +0.060 ns (fast) | +0.059 ns (fast) | +0.056 ns (fast) |
| modes | func and shift, at slow, typical and fast | timed | timed | timed |
| throughput, 1024 x 1024 pair | 4.8 M cycles (24 frames/s), 6.8 M accepted at 5 multipliers | 6.67 M (5 multipliers) | 6.67 M | 4.58 M (10 multipliers) |
| abandoned frame | a prefix of the frame, with its tlast and tuser | both cases pass | both cases pass | both cases pass |
| slew, capacitance, fanout | Liberty limits | pass | pass | pass |
| outline | 1.5:1, short edges west and east | 2,729 x 1,819 um | the same, frozen | 2,762 x 1,841 um (locked area) |
| utilization | 52% routed | 52.2% | 52.2% | 51.9% |
| keep-out | 150 x 150 um, no cells, no Metal1 to Metal4 | clean | clean | clean |
| static IR drop | 3% per rail | pass | pass | 1.06 mV (0.09%) |
| global-route overflow | none in a macro channel | 0 | 0 | 0 |
| DRC, LVS | clean | pass | pass | pass |
| scan | full scan, 9 chains, balanced | 1,033 to 1,034 flops | 1,030 to 1,031 | 1,055 to 1,056 |
| placed cells | about 31,000 (plan: 50,500 at 5, 60,200 at 10; ceiling 62,000) | 54,497 | 54,476 | 58,535 |
| ECO cells | at most 200 added or moved | 37 added, 0 moved | 99 added, 0 moved | |
| power on the workload | | 44.12 mW | 43.95 mW | 54.00 mW |
| mutants, coverage | sign-off bar: 85%, 70% in control | 29 of 30, control 20 of 20 | the same | the same; lines 98.6%, branches 97.9% |
| project scripts | floorplan, layout, macro clock advance, scan shift, four-state | all pass | all pass | layout check (806 delay cells against 760) and macro clock advance (0.458 ns against 0.5) fail |
| sign-off | SIGNOFF PASS | PASS (32 passed, `--release` passes) | PASS (32 passed, `--release` passes) | PASS (30 passed; `--release` not run) |

## Closed

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`, with
  staghorn24's section and its changes after the RTL freeze) and review
  (`doc/design_review.rst`, rows R1 to R7, C1 to C6 and D1 to D5).
- Bit-exact reference model, full RTL and a self-checking bench of twelve
  runs for each revision, with the sustained workload, both abandon cases
  and the reset cases.
- Release 1.1 of both revisions, signed off (SIGNOFF PASS, `--release`
  passes), with views and pin-order files, by ECO on release 1.0's routed
  database.
- staghorn24 at 10 multipliers: 142,986 cycles for the 256 x 128
  workload, 4,575,552 scaled to 1024 x 1024 against 4.8 M; both abandon
  cases fail without the fix of review row C6 and pass with it; RTL frozen
  and outline derived and locked (2,762 x 1,841 um); the `rtl` check
  passes after four changes that keep every cycle (plan, Changes after the
  RTL freeze); its run of record from an empty build folder (s24-record) with every
  sign-off check (`rtl` included) and the scan shift, four-state and
  routed floorplan scripts; its views and pin-order files.
- staghorn24_eco's sources, configuration and rules (`make
  signoff-staghorn24` builds and signs it off after staghorn24); its bench
  at 10 multipliers passes (16 of 16 items, in CI).

## Open

- Mutant 18 survives in both grades (29 of 30 caught, 20 of 20 in
  control logic): `~last_column` in the shift field's segment load. A
  segment boundary always lies left of the last block, so the inverted
  term only delays a segment load by a cycle that no output sees. No
  unbounded proof finished; it stays listed.
- The unpacker takes the contrast FIFO's ready from the warp's head pointer
  across the die in one cycle (+0.739 ns in release 1.1's last closure
  pass), in both grades (review row D3).
- The flush term of `bank_read_next` cannot be seen at the ports; it rests
  on the case analysis of review row C5.
- Fill is left to the chip: the GDS fails the kit's minimum densities on its
  own (integration notes).
- `rtl/` holds release 1.0's frozen sources, which carry the fault of
  review row C6 (abandon and late_abandon fail on them). Only the 1.1
  revisions and staghorn24, built from patched copies, are fixed.
- The released ECO revisions are not yet rebuilt with the corrected ECO
  stage. In run rebuild-1.1 the base revision 1.1's database differed from
  release-2's in its bytes though not in its DEF, and the ECO revision got
  two more antenna diodes. The cause was found in the ECO stage (dead
  gates swept in the order of their handles' addresses, which changes the
  object numbers that new cells take) and fixed; two runs of staghorn24's
  ECO now give byte-equal databases (run record 15).
- The ECO revision 1.1's worst hold path (a line-bank scan input,
  `write_data[416]` to `bank_address[17]`) lost 56 ps at the slow corner
  against the base revision, still +0.059 ns; the cause is not traced.
- staghorn24 is not signed off: two of the project's scripts fail on run
  s24-record. The layout check counts 806 delay cells in front of macro
  inputs against the plan's 760, and the routed macro clock advance at
  `bank_o2` is 0.458 ns against 0.5 ns. The macro clock branch to the
  far odd banks arrives late (1.98 ns at the tree stage), so the tree
  builds only 0.23 ns of the 1.0 ns advance there, and the routed
  advance then rests on the registers' routed tree. Hold at every macro
  input is met (sign-off hold +0.056 ns). Both stand in
  `signoff/pending`. A delay gate on the clock leaves of those banks'
  registers brought the advance to about 1.0 ns at the tree stage in a
  first reading, which is not yet part of the flow.
- staghorn24_eco passed every sign-off check on a working build, in two
  partial runs (59 cells added, none moved). Its run from a clean
  checkout, its views and release 2.0 are open.
- Release 2.0 (both grades from one `make signoff`, `--release` for all
  four builds) has not run. The released line's scripts changed (a
  placement setting whose default keeps the released command, and the ECO
  stage above), so the release run must also show release 1.1's recorded
  figures again.

## Documents

- `doc/plan.rst`: the plan, with the derivation of sizes, cycle budget,
  floorplan, clock tree, power and scan, and staghorn24's section.
- `doc/interface.rst`: ports, packets, arithmetic, ordering and resets,
  with the edge rule.
- `doc/units.rst`, `doc/integration.rst`, `doc/design_review.rst`.
- `runs/index.rst`: every run, and a record of each run that decided
  something, with the history of both grades.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the project's sign-off: only its SIGNOFF PASS signs the design off. It also
uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU patch and Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests and, for release 1.1, `signoff run
--only lock,design,bench,coverage,mutants` on the base revision's patched
sources, the ECO revision's bench, and the flow through placement with the
floorplan, scan and select-register checks, the macro clock advance and
`signoff run --early`. Then for staghorn24: both abandon cases with and
without the fix of review row C6, the same sign-off checks at 10
multipliers, staghorn24_eco's bench, and its flow through placement with
the same checks. From a clean clone with an empty
HOME it passed in 18 min 57 s at commit 5d7c762, while other runs shared
the machine.

    make place          synthesis, floorplan, grid, scan and placement
    make route          clock tree, then global and detailed routing
    make repair         three rounds of repair on the routed database
    make gds            fill, final database and GDS
    make views pins     LEF, Liberty, netlist, SPEF and SDC, and the pin order
    make eco-fix        the base revision 1.1 from release 1.0's final database
    make eco            the ECO revision 1.1 from the base revision 1.1's
    make signoff-released
                        the released line from a clean checkout, then for each
                        1.1 revision its views, the sign-off command and the
                        project's scripts; it fails if any of them fails
                        (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
    make staghorn24-TARGET
                        any target above in staghorn24's build, for example
                        staghorn24-place
    make signoff-staghorn24
                        staghorn24 from synthesis to GDS, then staghorn24_eco
                        by ECO, and for both their views, the sign-off command
                        and the project's scripts
    make signoff        signoff-released and signoff-staghorn24 side by side

Build products go to `build/`, which may be a link to a larger disk.
