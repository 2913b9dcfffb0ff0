Integration notes
=================

staghorn is hardened as one flat block with ten SRAM macros inside. The chip
places it between the frame-store controller on its west side and the
display pipeline, which lies across the die, on its east side. Clocks,
resets and test access come in on the south edge. This page gives what the
chip needs to connect, time and power it.

Revisions
---------

We deliver the block in two revisions. They differ only in what the warp
reads for a filter tap outside the frame. Release 1.1 of both is made by a
functional ECO on release 1.0's routed base database, which the chip has
already integrated, and both carry the fix of review row C6 (the beat
completed in the flush cycle of an abandoned frame is not sent):

.. list-table::
   :header-rows: 1

   * - revision
     - tap outside the frame
     - build folder
   * - staghorn
     - reads 0
     - ``build/fix``
   * - staghorn_eco
     - reads the nearest edge pixel
     - ``build/eco``

The interface document gives the rule in its section Edge replication
(revision staghorn_eco). Packets, output format, resets and cycle counts are
the same in both. So are the outline, the pins, the supply grid, the keep-out
and the set of views with their names and corners, so the chip picks a
revision by the edge behaviour its image processing wants and can swap one
for the other without touching its floorplan or routing. The figures on this
page come from run pass-6 of the base revision.

staghorn24, the 24 frames/s grade at 10 multipliers, is a separate block
on a larger outline. Its two revisions, staghorn24 and staghorn24_eco,
differ in the same way. The last section of this page gives what changes
for the chip.

Views
-----

``make gds`` builds release 1.0's base database and GDS in ``build/flow``,
the start of both ECOs. ``make eco-fix`` and ``make eco`` build the base and
ECO revisions of release 1.1 from it in ``build/fix`` and ``build/eco``, and
``make views pins FLOW_DIR=build/fix -o build/fix/6_final.odb`` (or
``build/eco``) writes a revision's hand-off set under the same names there.
``make signoff-released`` does all of it for both revisions.

.. list-table::
   :header-rows: 1

   * - view
     - file, under the build folder
   * - layout
     - ``6_final.gds``
   * - abstract
     - ``views/staghorn.lef``
   * - netlist
     - ``views/staghorn.v``, without fill cells
   * - timing model
     - ``views/staghorn_slow.lib``, ``views/staghorn_typical.lib``,
       ``views/staghorn_fast.lib``
   * - parasitics
     - ``views/staghorn_slow.spef``, ``views/staghorn_typical.spef``,
       ``views/staghorn_fast.spef``
   * - constraints
     - ``views/staghorn_func.sdc``, ``views/staghorn_shift.sdc``
   * - pin order
     - ``pins/west_frame_store.txt``, ``pins/east_display.txt``,
       ``pins/south_chip.txt``

The corners are those of the kit's Liberty files:

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - parasitics
   * - slow
     - sg13g2_stdcell_slow_1p08V_125C
     - slow_1p08V_125C
     - capacitance x 1.12
   * - typical
     - sg13g2_stdcell_typ_1p20V_25C
     - typ_1p20V_25C
     - nominal
   * - fast
     - sg13g2_stdcell_fast_1p32V_m40C
     - fast_1p32V_m55C
     - capacitance x 0.88

Notes on the views:

- Each timing model is written in an OpenROAD session of its own, so no
  corner's clock-to-output ends up in another corner's model. The models
  come from the functional constraints without the ports' driving cells, so
  their arcs do not include the port driver.
- The kit has one set of extraction rules. The three SPEF files come from
  one nominal extraction and differ only in their capacitance unit
  (``*C_UNIT`` 1.12, 1 and 0.88 PF). Resistance is nominal at every corner.
- The SDC of each mode is the project's constraints read on the built clock
  tree, so every port budget names its reference register pin.
- The GDS holds filler cells but no Activ, GatPoly or metal fill, and fails
  the kit's minimum densities on its own (Activ 31.8%, Metal1 25.0%, Metal2
  to Metal5 8.3 to 18.4% against 35%, TopMetal1 5.7% against 25%, in
  staghorn 1.1 of run release-2). The chip's fill has to cover the block.
  The abstract obstructs every layer over the block, so that fill has to
  be placed from the merged GDS, not from the abstract.
- The abstract has the pins below and obstructs every layer the block uses,
  Metal1 to TopMetal1, over the block. Over the keep-out, Metal1 to Metal4
  are left open. TopMetal2 holds nothing of the block. In the abstract
  written from the database of run pass-6 (commit 1fc172f), the
  obstructions reach y = 1812.025 um, where the block's highest shape ends.

Outline
-------

The die is 2,729 x 1,819 um with the core 20 um inside it, fixed at RTL
freeze (see the plan, section RTL freeze). Long edges face north and south.
No pin is on the north edge.

Pins
----

Pins are placed by ``flow/floorplan.tcl`` in bus order, each on a routing
track. The pin order files list every signal pin of an edge with its
direction, layer, centre and rectangle. ``scripts/pin_order.tcl`` writes
them from the final database (``make pins``, into ``pins/`` of the build
folder), and the copies committed under ``pins/`` come from run pass-6. A
fresh build of either revision must give the same files.

.. list-table::
   :header-rows: 1

   * - file
     - neighbour
     - pins, in file order
     - layer
     - pitch
     - pin size
   * - ``west_frame_store.txt``
     - frame-store controller
     - s_axis_tdata[0] to [63], s_axis_tvalid, s_axis_tlast, s_axis_tready,
       south to north
     - Metal3
     - 3.36 um
     - 1.0 x 0.2 um
   * - ``east_display.txt``
     - display pipeline
     - m_axis_tdata[0] to [63], m_axis_tvalid, m_axis_tlast, m_axis_tuser,
       m_axis_tready, south to north
     - Metal3
     - 3.36 um
     - 1.0 x 0.2 um
   * - ``south_chip.txt``
     - chip clocking, reset and test
     - rst_core_n, rst_disp_n, test_mode, scan_en, scan_in[0] to [8],
       scan_out[0] to [8], then clk_core, clk_disp, west to east
     - Metal2
     - 1.44 um, clocks 9.6 um
     - 0.2 x 1.0 um

In run pass-6 the pin centres lie at:

.. list-table::
   :header-rows: 1

   * - edge
     - first pin
     - last pin
   * - west (x = 0.5 um)
     - s_axis_tdata[0], y = 796.74 um
     - s_axis_tready, y = 1018.50 um
   * - east (x = 2728.5 um)
     - m_axis_tdata[0], y = 795.06 um
     - m_axis_tready, y = 1020.18 um
   * - south, test (y = 0.5 um)
     - rst_core_n, x = 1056.96 um
     - scan_out[8], x = 1087.20 um
   * - south, clocks (y = 0.5 um)
     - clk_core, x = 1895.52 um
     - clk_disp, x = 1905.12 um

Each stream is centred on mid-height. The frame-store controller should
order its stream bits the same way, bit 0 southmost, so that the west
channel needs no crossing. The display pipeline likewise for m_axis on the
east edge. The test pins sit in the gap west of the line banks and the two
clocks in the gap between the two line-bank columns.

Power
-----

The block's VDD and VSS pins are its TopMetal1 vertical straps, and the chip
connects to them from TopMetal2 through TopVia2. The straps are 2.2 um wide,
in VSS and VDD pairs 2.8 um apart, at a pitch of 75.6 um. In the abstract
of run pass-6 each net has 36 straps from about y = 22 um to about 1796 um,
with left edges at x = 32.66 um (VSS) and 37.66 um (VDD) plus multiples of
75.6 um, and four short segments beside the line-bank rows in the gap
between the two columns.

Inside, the Metal1 followpins (0.44 um) reach the TopMetal1 straps through
stacked vias. The SRAM supply pins run north-south on Metal4 (VDD! and
VDDARRAY! both on VDD, VSS! on VSS). Metal5 straps, 2.0 um wide every 30 um,
cross them over each SRAM and join TopMetal1. The static drop inside the
block is held within 3% per rail at the workload's power, which sign-off's
IR check, fed over all TopMetal1 pin shapes, passed in run pass-6. The
chip's own grid adds to it.

Keep-out
--------

A 150 x 150 um square, centred at two thirds of the width and at
mid-height, holds no cells and no Metal1 to Metal4 routing. It is left for
the chip's process and temperature monitor. ``flow/floorplan.tcl`` places it
at x = 1744.333 to 1894.333 um and y = 834.5 to 984.5 um, as a placement
blockage and routing obstructions on Metal1 to Metal4, and run pass-6's
database holds that box. Metal5 and TopMetal1 are the block's there. Two
pairs of supply straps cross it (left edges at x = 1771.46 and 1776.46 um,
1847.06 and 1852.06 um), and in run pass-6 Metal5 signal wires do too.

Clocks and resets
-----------------

clk_core (115 MHz) and clk_disp (74.25 MHz) are asynchronous to each other.
Both are buffered inside the block, which expects a driver no weaker than
sg13g2_buf_8 at each clock pin.

The resets assert asynchronously and are released inside through a
two-flop synchronizer of their own clock. The chip must hold each reset low
for at least 4 cycles of the slower clock of the mode, 54 ns in functional
mode and 160 ns in scan shift. That covers the other domain's detection of
the reset and its clear. The interface document, section Resets, gives
what a reset of one domain alone does. For the neighbours it means:

.. list-table::
   :header-rows: 1

   * - neighbour
     - rule
   * - frame-store controller
     - s_axis_tready is low during a core reset. After rst_core_n rises,
       every beat up to the first configuration header is accepted and
       discarded, so the controller may restart its stream with the reset or
       carry on. Every frame pair must still begin with its configuration
       packet.
   * - display pipeline
     - m_axis_tvalid is low during a display reset. After a core reset alone
       the block may still send beats of the cut frame for up to 3 clk_disp
       cycles, and a beat already offered stays offered until it is taken.
       An m_axis_tuser that arrives before H rows have ended starts a new
       frame, and the display pipeline must discard the partial one.
   * - chip (south edge)
     - Reset pulses as above. In scan shift the tester holds both resets
       high, and with test_mode at 1 the reset pins drive the flop resets
       directly.

Port timing
-----------

The budgets below are those of the project's constraints, in both modes
unless noted. They count from the mean arrival of the clock at the block's
registers, and every port is driven by or drives a flop inside the block
with little logic between.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (max, min)
     - output load
   * - s_axis_tdata, s_axis_tvalid, s_axis_tlast, s_axis_tready
     - clk_core
     - 3.5 ns, 0 ns
     - 10 fF
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
       m_axis_tready
     - clk_disp
     - 6.0 ns, 0 ns
     - 50 fF
   * - scan_in[0] to [7], scan_out[0] to [7]
     - clk_core
     - 10.0 ns, 0 ns (setup in shift only)
     - 10 fF
   * - scan_in[8], scan_out[8]
     - clk_disp
     - 10.0 ns, 0 ns (setup in shift only)
     - 10 fF
   * - rst_core_n, test_mode, scan_en
     - clk_core
     - 6.0 ns, 0 ns
     -
   * - rst_disp_n
     - clk_disp
     - 6.0 ns, 0 ns
     -

Inputs are modelled as driven by sg13g2_buf_4. In functional mode the
clocks run at 8.695 ns (clk_core) and 13.468 ns (clk_disp), with setup
uncertainty of 0.261 and 0.405 ns. In scan shift both run at 40 ns with
1.2 ns. Hold uncertainty is 0.05 ns throughout.

A reset pin asserts asynchronously and is released through its domain's
two-flop reset synchronizer. Its release must reach the pin at most 6.0 ns
after the edge of its clock at the chip's clock pin, and the block takes at
most the remaining 2.695 ns to the synchronizer, recovery included. Removal
has no check, since the synchronizer resolves a release close to the edge.
Each reset must stay asserted for the minimum length that the interface
document gives, which covers the other domain's synchronizer.

Test
----

Nine scan chains run from scan_in[i] to scan_out[i]: chains 0 to 7 in
clk_core and chain 8 in clk_disp. In shift mode (test_mode = 1, scan_en = 1,
both clocks at 25 MHz) the SRAMs are disabled and every clock gate is open.
The scan order of each run is written to the build folder's ``reports/``.

The 24 frames/s grade
---------------------

staghorn24 runs the warp at 10 multipliers, 2 cycles a pixel, so a 1024 x
1024 frame pair takes at most 4.8 M core cycles (24 frames/s) against 6.8 M.
Ports, packets, clocks, resets, modes, port budgets, supplies, scan and the
order of the pins on every edge are those of release 1.1, and so are the
names and corners of the views. What differs for the chip is the outline
and what moves with it:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - staghorn24 and staghorn24_eco
   * - die
     - 2,729 x 1,819 um
     - 2,762 x 1,841 um, core 20 um inside
   * - keep-out
     - x 1,744.3 to 1,894.3, y 834.5 to 984.5 um
     - x 1,766.3 to 1,916.3, y 845.5 to 995.5 um
   * - west pins (x = 0.5 um)
     - y 796.74 to 1,018.50 um
     - s_axis_tdata[0] at y 807.66 um to s_axis_tready at 1,029.42 um
   * - east pins
     - x 2,728.5 um, y 795.06 to 1,020.18 um
     - x 2,761.5 um, m_axis_tdata[0] at y 805.98 um to m_axis_tready at 1,031.10 um
   * - south test pins (y = 0.5 um)
     - x 1,056.96 to 1,087.20 um
     - rst_core_n at x 1,030.08 um to scan_out[8] at 1,060.32 um
   * - south clocks
     - x 1,895.52 and 1,905.12 um
     - clk_core at x 1,898.40 um, clk_disp at 1,908.00 um
   * - TopMetal1 straps
     - 36 pairs, VSS left edges at 32.66 um plus multiples of 75.6 um
     - the same x positions, 36 pairs from about y = 22 um to 1,819 um
   * - power on the workload
     - 44.12 mW (staghorn 1.1), 43.94 mW (staghorn_eco 1.1)
     - 54.08 mW (staghorn24), 53.93 mW (staghorn24_eco)
   * - placed cells
     - 54,497 and 54,475
     - 58,540 and 58,521
   * - s_axis_tdata setup and hold at the clock pin, slow corner
     - -0.734 ns, 1.277 ns
     - -0.450 ns, 0.965 ns
   * - s_axis_tready clock-to-output, slow corner
     - 4.377 ns
     - 3.886 ns
   * - m_axis_tdata clock-to-output, slow corner
     - 3.501 ns
     - 3.453 ns
   * - m_axis_tready setup and hold, slow corner
     - 2.065 ns, -0.305 ns
     - 1.115 ns, 0.323 ns
   * - scan_out clock-to-output, slow corner
     - 5.401 ns
     - 5.016 ns (staghorn24), 4.731 ns (staghorn24_eco)

Power and cell counts come from sign-off's figures of runs release-2.0-a
(release 1.1) and s24-release (staghorn24). The port figures are the
worst over each bus in the timing models of the base revisions of those
runs, read by ``scripts/liberty_ports.py``. Each ECO revision lies within
8 ps of its base on the stream ports and within 15 ps on the reset pins,
and staghorn24_eco's scan_out is 0.285 ns earlier than staghorn24's. In
staghorn24 the core clock reaches the west port registers earlier than
in release 1.1, so s_axis_tready comes 0.49 ns earlier and the west inputs
must arrive about 0.3 ns earlier. On the east stream the clock-to-output
moves by at most 0.19 ns (m_axis_tlast), and m_axis_tready needs 0.95 ns
less setup and 0.63 ns more hold. All of these lie within the budgets of
the constraints, which are those of release 1.1. The supplies are again
the TopMetal1 straps, VDD and VSS, with the same pitch and width.

The pin-order files of this grade are ``staghorn24/pins/``, generated by
``scripts/pin_order.tcl`` from the final database of run s24-record, and
both staghorn24 configurations compare every build with them. The keep-out
is again centred at two thirds of the width and at mid-height, and the
supply straps over it are again at x = 1,771.46 and 1,847.06 um (VSS left
edges). The views of both revisions are built by ``make
signoff-staghorn24`` in ``build/staghorn24`` and ``build/staghorn24_eco``
under the names above. In run s24-release both revisions' pin-order files
equal the committed ones.

