Edge-replication ECO on the pass-6 database (runs eco-1 to eco-6)
==================================================================

The revision staghorn_eco reads every bicubic tap from inside the frame,
with its row and column clamped to the nearest edge pixel. The fetch window
of the warp is already clamped, so only the select codes in front of the tap
multiplexers change. These runs patch the RTL, resynthesize it and edit the
final routed database of run pass-6 with ``make eco``. Their RTL is the base
RTL of pass-6 (commit c9d8b53) with the patch, since the registered
mask_ready change came after that database.

RTL change
----------

Per tap, the column code becomes 0 left of the frame, 7 right of it (W is a
multiple of 32, so column W - 1 is pixel 3 of an odd word) and the column's
low bits inside. The row class becomes 0 above the frame and 3 below it. The
zero flags are never set in this revision. They keep their names in the
source, and synthesis removes their registers as constants.

.. list-table::
   :header-rows: 1

   * - registers
     - base
     - staghorn_eco
   * - ``column_select_pending``, ``tap_row_class``
     - 12 and 8, next state 0 out of frame
     - 12 and 8, next state clamped
   * - ``tap_column_select``
     - 48, copies of the pending codes
     - unchanged
   * - ``column_zero_pending``, ``tap_column_zero``, ``tap_row_zero``
     - 4, 16 and 4
     - removed (constant 0)

No register is added, so no clock leaf takes a new sink. The plan's
estimate of two flops is not needed by the function.

The patched bench passes on the patched RTL (sign-off ``bench``, 15 of 15
runs, against the staghorn_eco expectations). Resynthesis with the base's
settings gives 49,768 cells, 24 flops fewer than the base.

How the patch is found
----------------------

The stage finds the changed registers by name and their fan-in cones by
query. Synthesis restructured the new cones (316 gates), and only 53 of their
gates matched base gates by structure, so a copy would have added 263 cells,
over the 200 allowed.
``flow/eco_patch.py`` therefore builds each new next state from nets that
the base already has. It simulates both cones on 4,096 patterns and looks
for the new function as up to five two-input gates over existing nets,
reading only nets whose base arrival leaves room for the gates after them
(0.4 ns a gate, 0.3 ns margin). Yosys then proves the patched cones equal to
the resynthesized ones. Each failed proof adds its counterexample to the
patterns, and eco-5 needed 16. With one AND of the patch turned into an OR,
the proof fails, as it must.

The stage closes each scan chain over the removed registers, following hold
buffers on their outputs, and puts a tie cell in each removed register's
place where its output still has loads (the zero inputs of the tap
multiplexers). Gates of the old cones that no longer reach a load are
removed. New cells start at the mean place of their neighbours and are
legalized with every other cell locked.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - result
   * - eco-1
     - cone copy with reuse of equal base nets, 156 gates and 21 ties
     - routed; setup -1.196 ns on the column codes, and scan chains broken
       where a successor's scan input sat behind a hold buffer; not kept
   * - eco-2
     - first resubstitution, 44 gates
     - routed; setup -0.117 ns on 4 column codes, whose sg13g2_*_1 gates
       drove about 50 fF each
   * - eco-3
     - gates at drive 2, placement passes toward neighbours, 40 gates
     - routed, met (tap selector +0.187 ns)
   * - eco-4
     - antenna diodes on dead nets destroyed
     - repair_antennas crashed (signal 11 in setDiodeLoc); diodes are now
       disconnected and removed after the antenna rounds
   * - eco-5
     - as below, from an empty ECO folder
     - routed, met; the figures below
   * - eco-6
     - the committed scripts (name handling and congestion record tidied)
     - the same patch, places, scan order and stage figures as eco-5

Eco-5
-----

``make eco`` took 45 s for synthesis and 755 s for the ECO stage (4
threads, 8 for detailed routing). The stage's own figures, from the
extraction scaled by 1.12 and 0.88 as sign-off does, with the base's
functional SDC:

.. list-table::
   :header-rows: 1

   * - figure (run eco-5)
     - pass-6 database
     - eco-5 database
   * - setup WNS / TNS, slow (ns)
     - -0.124 / -0.262
     - -0.120 / -0.255
   * - worst setup into the tap selector, slow (ns)
     - +0.735
     - +0.238
   * - hold WNS fast / slow (ns)
     - +0.034 / +0.091
     - +0.032 / +0.091
   * - worst hold into the tap selector, fast (ns)
     - +0.072
     - +0.074

The negative setup is the recovery at the core reset synchronizer and a
-0.015 ns matcher path, both present in the base and away from the change. Sign-off on eco-5
(the logic and timing groups and every layout check but power and IR, with
design, bench and goals) gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, crossings
     - pass
   * - equiv (against the resynthesized netlist)
     - pass, 55 s
   * - rtl (against the patched RTL)
     - pass, 204 s
   * - frozen (ports, pins, pin order, outline, clock tree)
     - pass; 24 clock-tree changes allowed by ``except``, the removed sinks
   * - slack
     - recovery -0.092 ns on the two reset synchronizer stages (pass-6:
       -0.099); otherwise +0.112 ns on the reset pin's delay bound, +0.246 ns
       between registers and +0.464 ns into the tap selector; hold
       +0.058 ns, fast, both modes
   * - electrical
     - 5 slew and 7 capacitance misses, the base's (worst 3.006 ns and
       631 fF), none on an ECO net
   * - parasitics, corners, clocks, sdc, constrained, exceptions
     - pass
   * - design, bench, placement, goals
     - pass; eco_cells_touched (cells added plus moved) is 60 against 200
   * - routing, antenna, grid, macros
     - pass (the base's open antenna net has a diode now)

.. list-table::
   :header-rows: 1

   * - sign-off figure (run eco-5)
     - value
   * - cells_added
     - 60 (40 gates, 20 ties)
   * - cells_moved
     - 0
   * - cells_resized
     - 0
   * - cells_removed
     - 83 (24 registers, 59 gates)
   * - nets_rerouted
     - 367
   * - antenna diodes added (not in cells_added)
     - 27

The stage's antenna round found 3 nets over the ratio and added 27
sg13g2_antennanp diodes: 24 and 2 on two reset fan-out nets of the tap
selector, rerouted because the removed registers hung on them, and 1 on the
base's open antenna net net17853. Sign-off counts no diode among the added
cells. Counted as cells, the ECO adds 87 and moves none.

The 40 gates are 22 sg13g2_or2_2, 10 sg13g2_and2_2 and 8 sg13g2_nor2b_2, and
most of them sit in one cluster in the middle band. The ties stand where the
zero registers were, spread over the tap selector.

.. image:: ../doc/images/eco_area.png

The picture (``make eco-picture``, scripts/eco_picture.py) shows the cell
outlines around the added gates of eco-5, gates in red and ties in blue.
Ties outside the frame are not shown.

The scan chains lost 24 flops (chain 0 to 7: 1,028, 1,023, 1,033, 1,034,
1,031, 1,032, 1,030 and 1,034, chain 8 unchanged at 90).
scripts/scan_shift_sim.sh passes on the eco-5 netlist with the stage's scan
order report, as ``make eco-scan-shift-sim`` runs it.

Bench of the ECO revision
-------------------------

The ECO bench comes from the base bench by ``eco/staghorn_tb.patch``, which
changes only the expectation file that each case reads, from
``NAME.expect.hex`` to ``NAME.eco.expect.hex``. ``tests/gen_cases.py`` writes
both through the model, the first with the base rule (taps outside the frame
read 0) and the second with edge replication. Streams and bench programs are
shared, so every base case also runs as an ECO case. The ``edges`` case adds
three frames (64 x 64, 1024 x 64 and 64 x 96) whose border points are
registered 3 to 4 pixels outward, so that taps fall beyond all four edges
and corners, up to 5 pixels out. The bench runs the eleven base cases and
``edges``, and checks every output bit.

On the base RTL all twelve runs of the ECO bench fail at their first output
beat, for example::

  mismatch in frame 0 beat 0 (row 0 word 0)
    expected 7436 7473 73c3 7232 last 0 user 1
    got      ffff ffff ffff ffff last 0 user 1
  BENCH FAIL test=edges output mismatch, frame 0 beat 0 (at 86678.485 ns, core cycle 9968)

On the patched RTL all twelve pass (sign-off ``bench`` of staghorn_eco, 16
of 16 items). The matcher never registers more than 4 pixels, so no tap
reaches row or column -6, the outermost tap row and column on the far
side (H + 5 and W + 5) are read only with zero weight, and the bench
reaches -5 and W + 4. The full 4.5-pixel range is
covered by the model's unit tests of the four edges and the four corners.

Not checked
-----------

- Power, IR drop and the decks (DRC, LVS) were not run on eco-5.
- Gate-level simulation, coverage and mutants of the ECO revision.
- The ECO on a base built from the current RTL. It must run there unchanged,
  and its patch and figures will differ.
- The reset recovery and the electrical misses are the base's open items.
  They fail for staghorn_eco as they do for the base.
