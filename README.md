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

![staghorn24 routed layout, run s24-release](doc/images/staghorn24_layout.png)

staghorn24's routed layout in run s24-release: the ten SRAMs in orange,
Metal5 in red, Metal4 in orange, Metal3 in green and Metal2 in blue. The
keep-out is the clear square right of centre.

## Results

Release 2.0 holds four builds. All four come from run release-2.0-b,
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder in a
clean checkout at commit c8fc441, which signed off all four with every
project script passing in 3 h 21 min (run record 17-one-command). Its
recorded figures equal, byte for byte in `runs/signoff.csv`, those of the
two earlier runs at two commits that first gave them (release-2.0-a for
the released line, s24-release for staghorn24; run record
16-release-2.0).

| target | specification | staghorn 1.1 | staghorn_eco 1.1 | staghorn24 | staghorn24_eco |
|---|---|---|---|---|---|
| clk_core setup | 115 MHz at 1.08 V, 125 C | +0.275 ns | +0.276 ns | +0.923 ns | +0.198 ns |
| hold | met at every corner | +0.060 ns (fast) | +0.058 ns (fast) | +0.050 ns (fast) | +0.050 ns (fast) |
| modes | func and shift, at slow, typical and fast | timed | timed | timed | timed |
| throughput, 1024 x 1024 pair | 4.8 M cycles (24 frames/s), 6.8 M accepted at 5 multipliers | 6.67 M (5 multipliers) | 6.67 M | 4.58 M (10 multipliers) | 4.58 M |
| abandoned frame | a prefix of the frame, with its tlast and tuser | both cases pass | both cases pass | both cases pass | both cases pass |
| slew, capacitance, fanout | Liberty limits | pass | pass | pass | pass |
| outline | 1.5:1, short edges west and east | 2,729 x 1,819 um | the same, frozen | 2,762 x 1,841 um (locked area) | the same, frozen |
| utilization | 52% routed | 52.2% | 52.2% | 51.9% | 51.9% |
| keep-out | 150 x 150 um, no cells, no Metal1 to Metal4 | clean | clean | clean | clean |
| static IR drop | 3% per rail | 1.52 mV (0.13%) | 1.52 mV | 1.05 mV (0.09%) | 1.05 mV |
| global-route overflow | none in a macro channel | 0 | 0 | 0 | 0 |
| DRC, LVS | clean | pass | pass | pass | pass |
| scan | full scan, 9 chains, balanced | 1,033 to 1,034 flops | 1,030 to 1,031 | 1,055 to 1,056 | 1,052 to 1,053 |
| placed cells | about 31,000 (plan: 50,500 at 5, 60,200 at 10; ceiling 62,000) | 54,497 | 54,475 | 58,540 | 58,521 |
| ECO cells | at most 200 added or moved | 37 added, 0 moved | 99 added, 0 moved | | 59 added, 0 moved |
| power on the workload | | 44.12 mW | 43.94 mW | 54.08 mW | 53.93 mW |
| mutants, coverage | sign-off bar: 85%, 70% in control | 29 of 30, control 20 of 20 | the same | the same; lines 98.6%, branches 97.9% | the same; lines 98.6%, branches 97.4% |
| project scripts | floorplan, layout, macro clock advance, scan shift, four-state | all pass | all pass | all pass | all pass |
| sign-off | SIGNOFF PASS | PASS (31 passed), `--release` passes | PASS (31 passed), `--release` passes | PASS (30 passed), `--release` passes | PASS (31 passed), `--release` passes |

## Closed

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`, with
  staghorn24's section and its changes after the RTL freeze) and review
  (`doc/design_review.rst`, rows R1 to R7, C1 to C6 and D1 to D5).
- Bit-exact reference model, full RTL and a self-checking bench of twelve
  runs for each revision, with the sustained workload, both abandon cases
  and the reset cases.
- Release 1.1 of both revisions, rebuilt by release 2.0's run from release
  1.0's sources with the current scripts: SIGNOFF PASS, `--release`
  passes, views and pin-order files, the project's scripts pass.
- staghorn24 at 10 multipliers: 142,986 cycles for the 256 x 128
  workload, 4,575,552 scaled to 1024 x 1024 against 4.8 M; both abandon
  cases fail without the fix of review row C6 and pass with it; RTL frozen
  and outline locked (2,762 x 1,841 um); the `rtl` check passes after four
  changes that keep every cycle; SIGNOFF PASS with every project script
  and `--release` passing,
  including the macro clock advance and the delay-cell count, which the
  tree stage's delay gates on the far odd banks' register leaves fixed.
- staghorn24_eco by the edge ECO on staghorn24's routed database (59 cells
  added, none moved): SIGNOFF PASS, `--release` passes, the project's
  scripts pass, its views and pin-order files.
- The released ECO revision's 56 ps hold loss is traced to a rerouted
  neighbour of a clock net (run record 16).
- All four builds from one `make signoff` at one commit (run
  release-2.0-b), and `signoff run --release` passing for all four in its
  checkout (32, 32, 31 and 32 passed). Each sign-off run waits for one of two machine-wide
  slots (`scripts/slot.sh`), since four at once ran out of the machine's
  48 GiB in run s24-release; with two, the machine peaked at 34.3 GB.

## Open

- The `rtl` check passes on both staghorn24 revisions, but one compare
  point of about 28,400, `u_warp.vertical_products[24]`, rests on 20,000
  random cycles and not on a proof. The released revisions have none.
- staghorn24_eco's configuration names the cells that the ECO removes, two
  of them hold buffers named by the base's repair. The list has to be
  renewed whenever staghorn24's base database changes.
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
- An ECO can move a clock arrival by some tens of ps through the coupling
  of rerouted neighbours, since the frozen check keeps only the clock
  tree's own cells and wires (the 56 ps above, run record 16).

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
the same checks. From a clean clone with an empty HOME it passed in
19 min 01 s at commit 0cb2188, alone on the machine.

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
