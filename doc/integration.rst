Integration notes
=================

staghorn is hardened as one flat block with ten SRAM macros inside. The chip
places it between the frame-store controller on its west side and the
display pipeline, which lies across the die, on its east side. This page
gives what the chip needs to connect, time and power it.

Views
-----

``make views`` writes the hand-off views of the routed block under
``build/flow/views/``, and ``make gds`` the layout in ``build/flow/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``6_final.gds``
   * - abstract
     - ``staghorn.lef``
   * - timing
     - ``staghorn_slow.lib``, ``staghorn_fast.lib`` (one corner written per
       session)
   * - netlist
     - ``staghorn.v``
   * - parasitics
     - ``staghorn_slow.spef``, ``staghorn_fast.spef``
   * - constraints
     - ``staghorn_func.sdc``, ``staghorn_shift.sdc``

Timing views are written from an SDC without driving cells on the ports, so
the arcs do not include the port driver.

Outline
-------

The die is 2,729 x 1,819 um with the core 20 um inside it, fixed at RTL
freeze (see the plan, section RTL freeze). Long edges face north and south.

Pins
----

Pins are placed by ``flow/floorplan.tcl`` in bus order. Pitches and layers:

.. list-table::
   :header-rows: 1

   * - edge
     - pins, from south to north or west to east
     - layer
     - pitch
   * - west
     - s_axis_tdata[0] to s_axis_tdata[63], s_axis_tvalid, s_axis_tlast,
       s_axis_tready, centred on mid-height
     - Metal3
     - 3.36 um
   * - east
     - m_axis_tdata[0] to m_axis_tdata[63], m_axis_tvalid, m_axis_tlast,
       m_axis_tuser, m_axis_tready, centred on mid-height
     - Metal3
     - 3.36 um
   * - south, west gap
     - rst_core_n, rst_disp_n, test_mode, scan_en, scan_in[0] to
       scan_in[8], scan_out[0] to scan_out[8]
     - Metal2
     - 1.44 um
   * - south, column gap
     - clk_core, clk_disp
     - Metal2
     - 9.6 um

The frame-store controller should order its stream bits the same way, bit 0
southmost, so that the west channel needs no crossing. The display pipeline
likewise for m_axis on the east edge.

Power
-----

The block's VDD and VSS pins are its TopMetal1 vertical straps. The chip
connects to them from TopMetal2, which the block does not use. Inside, the
Metal1 followpins reach the TopMetal1 straps through stacked vias, and
Metal5 horizontal straps over the SRAMs cross their Metal4 supply pins
(VDD! and VDDARRAY! on VDD, VSS!) and join TopMetal1. The static drop inside
the block is held within 3% per rail at the workload's power (the sign-off
``ir`` check, fed over all TopMetal1 pin shapes); the chip's own grid adds
to it.

Clocks and resets
-----------------

clk_core (115 MHz) and clk_disp (74.25 MHz) are asynchronous to each other.
Both are buffered inside the block, which expects a driver no weaker than
sg13g2_buf_8 at each clock pin. The resets are asynchronous and released
inside through synchronizers. Each reset must stay low for at least 4
cycles of the slower clock of the mode (54 ns in functional mode, 160 ns in
scan shift). What a reset of one domain alone does is given in the
interface document, section Resets.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (max, min)
     - load
   * - s_axis_*
     - clk_core
     - 3.5 ns, 0 ns
     - 10 fF
   * - m_axis_*
     - clk_disp
     - 6.0 ns, 0 ns
     - 50 fF
   * - scan_in, scan_out
     - shift clocks
     - 10 ns, 0 ns
     - 10 fF
   * - other inputs
     - 
     - 6.0 ns, 0 ns
     - 10 fF

Budgets count from the mean arrival of the clock at the block's registers.
Every port is driven by or drives a flop inside the block with little logic
between. scan_out is observed only in shift mode.

Keep-out
--------

A 150 x 150 um square, centred a third of the width in from the east edge
at mid-height, holds no cells and no Metal1 to Metal4 routing. It is left for
the chip's process and temperature monitor.

Test
----

Nine scan chains run from scan_in[i] to scan_out[i]: chains 0 to 7 in
clk_core and chain 8 in clk_disp. In shift mode (test_mode = 1, scan_en = 1,
both clocks at 25 MHz) the SRAMs are disabled and every clock gate is open.
The scan order of each run is written to ``build/flow/reports/``.
