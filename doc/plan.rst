staghorn implementation plan
============================

staghorn registers a mask frame to a contrast frame and subtracts it, for
the digital subtraction angiography path of an X-ray image processor. It sits
between the chip's frame-store controller (west) and its display pipeline
(east). It takes configuration, block-matching traffic and raster lines on a
64-bit AXI4-Stream, estimates a dense shift field with a nine-lane block
matcher and a subpixel fit, warps the mask with a Catmull-Rom bicubic filter
and streams the subtracted frame out through an asynchronous FIFO. The port
behaviour and the arithmetic are specified in the interface document; the
units and their signals in the units page.

The block is built in IHP SG13G2 as one flat design named ``staghorn``. It
is about 31,000 placed cells and ten SRAM macros, which is small enough for a
flat run, and its congested region (line banks, tap selector, warp) cannot be
separated from its macros anyway.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - clk_core
     - 115 MHz (8.695 ns) at the slow corner (1.08 V, 125 C); hold also at
       the fast corner
   * - clk_disp
     - 74.25 MHz (13.468 ns), asynchronous, output FIFO read side and m_axis
   * - modes
     - functional; scan shift at 25 MHz (40 ns) on both clocks
   * - uncertainty
     - setup 3% of the period (0.261, 0.405 and 1.2 ns); hold 50 ps; 5% OCV
   * - west stream (s_axis)
     - input and output delay 3.5 ns on clk_core
   * - east stream (m_axis)
     - input and output delay 6.0 ns on clk_disp
   * - outline
     - 1.5:1, short edges west and east; clocks, resets and scan south
   * - utilization
     - 52% (standard cells without fill, decap and taps, plus macros, over
       the core, on the routed design)
   * - keep-out
     - 150 x 150 um, a third of the width in from the east edge at
       mid-height; no cells, no Metal1 to Metal4 routing
   * - layers
     - signals Metal1 to Metal5; grid on Metal5 and TopMetal1; TopMetal2 is
       the chip's
   * - static IR drop
     - within 3% per rail
   * - global routing
     - no overflow in any macro channel
   * - throughput
     - a 1024 x 1024 frame pair in 4.8 M cycles (10 multipliers) or 6.8 M
       (5 multipliers), smaller frames pro rata

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - value
     - notes
   * - clk_core
     - clock port
     - 8.695 ns
     - everything but the FIFO read side
   * - clk_disp
     - clock port
     - 13.468 ns
     - FIFO read side and m_axis
   * - rst_core_n
     - reset port
     - active low
     - asynchronous assertion, two-flop release in clk_core
   * - rst_disp_n
     - reset port
     - active low
     - the same in clk_disp
   * - func
     - mode
     - both clocks at speed
     - scan_en = 0, test_mode = 0
   * - shift
     - mode
     - both clocks at 40 ns
     - scan_en = 1, test_mode = 1

The two clocks meet only in the output FIFO. Its Gray pointers cross through
three-flop synchronizers and each side learns of the other side's reset
through a two-flop synchronizer, which it uses as a synchronous clear. The
reset indicator is one stage shorter than the pointer synchronizers, so a
pointer that jumps because of a reset is never seen before the clear. No
flop of a running domain is cleared asynchronously by the other domain's
reset. Each reset must stay low for 4 cycles of the slower clock of the mode
(54 ns in func, 160 ns in shift), which covers the other side's detection
(two flops) and its clear (one cycle) before either side leaves reset.

Every crossing is bounded by a maximum delay of one clk_core period
(8.695 ns) with latency ignored, and has no hold check. There are no clock
groups and no blanket false paths.

Units and sizes
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - planned cells
     - memories
   * - staghorn_unpacker
     - headers, packet rules, four-lane log conversion, steering
     - 3,500
     -
   * - staghorn_config
     - frame size, offset, log table
     - 1,000
     -
   * - staghorn_frame_ctrl
     - frame state, counters, hold and flush
     - 800
     -
   * - staghorn_block_buffer
     - rotating base, loads into free slots
     - 500
     - block_ram (256x64)
   * - staghorn_matcher
     - nine SAD lanes, window shift registers, 81 x 20-bit surface
     - 9,000
     -
   * - staghorn_subpixel
     - minimum, parabola per axis, serial divider
     - 800
     -
   * - staghorn_shift_field
     - two points a word, bilinear interpolation along the row
     - 1,500
     - shift_field_ram (512x64)
   * - staghorn_line_banks
     - pin registers, capture registers, write arbitration
     - 2,000
     - bank_e0 to bank_e3, bank_o0 to bank_o3 (512x64)
   * - staghorn_tap_select
     - select codes, column select, row-bank select
     - 2,500
     -
   * - staghorn_warp
     - phase table, MULTIPLIERS 16x9 multipliers, subtract and clamp
     - 7,500
     -
   * - staghorn_out_fifo
     - 8 x 66-bit asynchronous FIFO
     - 1,200
     -
   * - staghorn_axis_out
     - m_axis register
     - 300
     -

The planned counts above came from the architecture estimate, 31,000 placed
cells in all. The first synthesis came out at 44,776 logic cells with 10
multipliers and 40,350 with 5 (flat, slow corner, buffers and ties aside).
Quick syntheses of single units put the difference mainly in the unpacker
(8,700 cells, since each of its four lanes carries a 33-entry lookup and a
17 x 9 multiply), the shift field (2,800) and the warp. We keep the function
and correct the estimate from that synthesis, as derived below. The run
records give the figures.

``MULTIPLIERS`` in ``staghorn_pkg`` is 10 or 5. A bicubic pixel takes 20
products (16 horizontal, 4 vertical). With 10, eight multipliers do two tap
rows a cycle and two do the vertical taps, so a pixel takes 2 cycles; with 5
the split is 4 and 1 and a pixel takes 4 cycles. The value is chosen after
the first synthesis as the one whose projected placed count lies nearer
31,000. The projection adds 15 to 20% for tree, repair and hold buffers and
about 207 tie cells for each macro's fixed pins. It gave 53,600 to 55,800
cells with 10 and 48,500 to 50,500 with 5, so ``MULTIPLIERS`` is 5 and a
pixel takes 4 cycles.

The corrected placed-cell estimate is the top of that range, 50,500 cells
(40,350 logic cells x 1.20 + 10 x 207 tie cells). The layout check holds
the placed count to it within 10%, that is 45,450 to 55,550 cells. The
specification's estimate of 31,000 stays in the README beside the measured
count, and its ceiling of 62,000 cells stays as it is.

Cycle budget
------------

Each lane takes one block pixel and one window pixel a cycle, so a point
needs 9 x 16 x 16 = 2,304 cycles. For each pass (dy) and block row the
buffer's single port reads 4 block words and 6 window words, which leaves
864 of the 2,304 port cycles free. The next point's first 48 words go into
the 48 spare words at any time, and its next 48 words into the current
point's window rows 0 to 7 during the last pass, which no longer reads them.
The remaining 112 words load after the match. A point therefore costs
2,416 cycles, and only the first point's 209-beat load is exposed.

Raster packets R(-8) to R(-1) go to the line banks, which are idle during
matching, so they cost nothing when sent between block packets. The warp
takes 2 cycles a pixel (4 with 5 multipliers) and at most one cycle a row
change. With 300 cycles allowed for the last fit and pipeline fill:

.. list-table::
   :header-rows: 1

   * - frame pair
     - points
     - bound, 10 multipliers
     - limit
     - bound, 5 multipliers
     - limit
   * - 1024 x 1024
     - 1,024
     - 4,572,669
     - 4,800,000
     - 6,669,821
     - 6,800,000
   * - 256 x 128 (workload)
     - 32
     - 143,485
     - 150,000
     - 209,021
     - 212,500
   * - 64 x 64 (smallest)
     - 4
     - 18,429
     - 18,750
     - 26,621
     - 26,563

The bound is ``209 + 2416 N + c W H + H + 300`` cycles with c = 2 or 4. At
5 multipliers the 64 x 64 bound exceeds its share of the limit by 58 cycles
when all 300 cycles of allowance are used; the measured figure decides.

Memory read path
----------------

A 512x64 read takes 6.42 to 6.60 ns from clock to data at the slow corner.
Of the 8.695 ns period, the setup uncertainty (0.261 ns), the 5% derate on
the read (0.33 ns) and the capture flop's setup (about 0.15 ns) leave about
1.3 ns. Each bank's address, enable, write and write-data flops drive the
macro pins directly, and its 64-bit read data goes straight into capture
flops beside the pins, so the read cycle carries only wire. The first routed
pass had one write-data register for all eight banks, and its A_DIN pins
saw up to 1.8 ns of slew, so each bank now has its own.

Macro input hold at the slow corner is 0.80 to 0.94 ns on A_ADDR and up to
1.05 ns on A_DIN (0.41 ns at the fast corner). We planned to clock the
macros about 0.7 ns ahead of their address and capture registers. The read
path gains the advance and the address path, whose setup at the macro is
negative, absorbs it. Where the advance leaves a hold miss, delay cells go in
the rows along the pin faces; at most about 760 are needed (12,400 um2).
With a register at every A_DIN pin, the 5% derate on both clock paths and a
tree target of 0.8 ns, the second pass still took 832 such cells, so the
tree now aims at 1.0 ns at the slow corner on the placement estimate.

Floorplan
---------

The die follows from 52% utilization. With about 0.82 mm2 of placed cells
(synthesis plus 15 to 20% of tree, repair and hold buffers, and about 2,000
tie cells) and 1.444 mm2 of macros (nine 784.48 x 191.34 um and one
784.48 x 118.78 um), the core is about 4.35 mm2. At 1.5:1 that is a die of
about 2,600 x 1,733 um with the core 20 um inside it. The outline is fixed
at RTL freeze from the cell area of the first routed pass. The scripts take
the die size from one setting and derive every position from it. The
positions below are those of the planned die. The first placement had more
cell area than planned, so the first routed pass used 2,667 x 1,778 um (run
record 02-first-placements). Its 993,348 um2 of cells put the outline for
52% at 2,702 x 1,801 um, which the second pass used.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ad8ae53. From here an RTL change needs a reason
from a report, a review or a failing test. The outline is derived from the
routed cell area of the second pass (run pass-2, commit 2253a6b, whose RTL
differs from the frozen one only in the tap selector's code registers, four
flops more):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells without fill, decap and taps
     - 1,043,300 um2 (54,470 cells)
   * - macros
     - 1,444,102 um2
   * - core at 52%
     - 4,783,465 um2
   * - die at 1.5:1, core 20 um inside
     - 2,729 x 1,819 um (4.964 mm2), core 2,689 x 1,779 um

The third pass uses this outline.

The SRAMs are 784.48 um wide with every pin on one long edge. Macros block
Metal1 to Metal4, so signals cross them only on Metal5, which is horizontal,
and vertical traffic needs gaps.

.. list-table::
   :header-rows: 1

   * - zone
     - x (um)
     - y (um)
     - contents
   * - west zone
     - 20 to 925
     - full height
     - unpacker by the west pins, configuration, matcher, subpixel fit,
       shift-field interpolator
   * - block_ram
     - 60 to 844
     - 1,594 to 1,713, R0 (pins down)
     - matcher below it
   * - shift_field_ram
     - 60 to 844
     - 60 to 251, MX (pins up)
     - interpolator above it
   * - west gap
     - 925 to 965
     - full height
     - write buses into the channels, south test pins
   * - column A
     - 965 to 1,750
     - see stack
     - even-word banks
   * - column gap
     - 1,750 to 1,796
     - full height
     - class 2 and 3 column-select results, clock trunks
   * - column B
     - 1,796 to 2,580
     - see stack
     - odd-word banks

Both columns stack, from the south: class 3 banks MX (y 20 to 211), the
south channel (211 to 301), class 1 banks MX (301 to 493), the middle band
(493 to 1,240), class 0 banks R0 (1,240 to 1,432), the north channel (1,432
to 1,522) and class 2 banks R0 (1,522 to 1,713).

Classes 0 and 1 face the middle band, and classes 2 and 3 face the north and
south channels, which hold their capture registers and column select. Their
64-bit results run down the column gap past one macro row into the band. The
row-bank select and the warp sit in the band beside the keep-out, and the
output FIFO at the band's east end by the east pins. The 512 captured bits
never cross the band: each class's 128 bits run along its own face toward
the column gap, and only 4 x 64 bits reach the warp. The channels are 90 um
wide, which leaves rows along each pin face for the hold cells of the macro
inputs.

The keep-out is centred at (2W/3, H/2), about x 1,658 to 1,808 and y 792 to
942 for the planned die. It gets a hard placement blockage, a routing
blockage on Metal1 to Metal4 and no followpins.

Pins are placed by script in bus order: s_axis on the west edge and m_axis
on the east edge, both near mid-height; clk_core and clk_disp at the south
end of the column gap; resets, test_mode and the scan ports at the south end
of the west gap.

Clock tree, power and scan
--------------------------

- clk_core enters at the column gap and runs up it to the middle band. The
  tree clocks every macro about 1.0 ns ahead of its address and capture
  registers (see the memory read path above). Hold at every macro input is checked at both corners. The
  kit's fanout limit of 8 holds on every net of the tree, and the leaves
  beside staghorn_tap_select keep one free load each for later changes.
- The grid has Metal1 followpins, Metal5 horizontal straps and TopMetal1
  vertical straps. The TopMetal1 straps are the block's VDD and VSS pins.
  Metal5 straps cross the SRAMs' Metal4 supply pins (VDD! and VDDARRAY! on
  VDD, VSS!) and join the TopMetal1 straps above them. Over the standard
  cells the TopMetal1 straps take the Metal1 rails through stacked vias.
  Metal5 runs parallel to the rails there, so straps on it would only block
  the stacks beneath them and take tracks from the one layer that crosses
  the macros. Static drop stays within 3% per rail.
- There are nine scan chains: 0 to 7 in clk_core, balanced and stitched by
  placement, and 8 in clk_disp. Clock gates are sg13g2_slgcp_1 behind
  ``staghorn_clock_gate`` with test enable scan_en. In test_mode the reset
  synchronizers pass the reset pin. No chain ends on a synchronizer's first
  stage.

Provisions for the tap change
-----------------------------

A later revision is expected to replace out-of-frame taps by the nearest
edge pixel. It touches only the logic that computes the select codes in
staghorn_tap_select (about 80 gates and two flops) with macros, grid and tree
frozen and at most 200 cells added or moved. So the tap selector keeps its
registered select codes (``tap_column_select``, ``tap_column_zero``,
``tap_row_class``, ``tap_row_zero``) by name through synthesis, placement
density around it is kept near 50%, its clock leaves keep free loads, and a
scan chain runs through it.

The column codes are held in four equal copies, one for each row class,
which load together from one set of next-state logic. A single copy shared
by the four classes spread its fan-out over both macro columns and missed
setup by 2.8 ns in the first routed pass. The change in front of the codes
is therefore the same size as with one copy.

Verification
------------

The reference model (``model/staghorn_model.py``) computes every output bit
from the interface document and makes the bench's expected outputs. The
self-checking bench (``tb/staghorn_tb.sv``) was written from the interface
document apart from the RTL. Its runs stay under 40 s
together and cover the workload (256 x 128, throughput and power activity),
a 64-pixel-wide frame against its own cycle limit, back-pressure on both
streams, back-to-back frames with different configurations, shifts of plus
and minus 4.5 pixels, frame borders, the subpixel rules, malformed traffic
and each reset alone and together in mid-traffic.

staghorn24, the 24 frames/s grade
---------------------------------

Releases 1.0 and 1.1 run at 5 multipliers, 4 cycles a pixel and 16.9
frames/s. staghorn24 is the grade that the specification plans, 10
multipliers and a 1024 x 1024 frame pair in 4.8 M cycles (24 frames/s). It
is a new implementation of the same block beside the released line: the
same top, ports, clocks, modes, constraints, pin order and flow scripts, on
an outline of its own. Its function is release 1.1's base revision, fix of
review row C6 included.

The released line stays buildable as it was. ``rtl/`` keeps release 1.0's
sources, and staghorn24's sources are a copy that make patches in
``build/staghorn24/src``: the fix in ``eco/fix``, then the patches in
``staghorn24/``. The first sets ``MULTIPLIERS`` to 10. Each later one needs
a reason from a report, a review row or a failing run, and is listed under
"Changes after the RTL freeze" below. The flow runs the released stages
with staghorn24's settings in ``flow/staghorn24.mk`` (outline, column gap,
synthesis and placement settings, the layout check's estimate),
and ``signoff/staghorn24.toml`` includes the locked
``signoff/staghorn24.limits.toml``. The unpacker is kept as released, and
the weakness of its contrast-FIFO ready path stays listed (review row D3).

Size
~~~~

At 10 multipliers eight multipliers do two tap rows a cycle and two do the
vertical taps. The first synthesis of staghorn24's sources counted 45,290
logic cells against 40,634 for release 1.1's base revision at 5 (+11.5%),
buffers and ties aside. Release 1.1 places about 1.28 cells besides its
ties for each logic cell, which gives about 60,200 placed cells at 10
multipliers. The layout check takes 60,200 as this grade's estimate, within
10%, beside the specification's ceiling of 62,000 (review row D2). If the
ceiling is reached, the reserve is about 1,600 tie cells that further
merging can remove, the hold cells at the macro inputs (a larger macro
clock advance) and repair buffers.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The release 1.1 topology is kept, and the scripts derive every position
from the outline. The first pass uses the planned die of 2,790 x 1,860 um
(1.5:1, core 20 um inside). Four macro rows and two channels already fill
the core height, so most of the growth is in the width. The five extra
multipliers (about 0.107 mm2) go in the middle band with the warp, and the
band gains only about 66,000 um2 from the taller core. Column A therefore
moves west by 60 um against column B (a column gap of 106 um instead of 46),
which adds about 52,000 um2 to the band and leaves the west zone as wide as
in release 1.1 (review row D1). The channels stay 90 um, the keep-out stays
150 x 150 um at (2W/3, H/2), and the pin order of every edge is the
released one.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - staghorn24, first pass
   * - die
     - 2,729 x 1,819 um
     - 2,790 x 1,860 um
   * - column A (even-word banks)
     - x 1,092.96 to 1,877.44
     - x 1,093.92 to 1,878.40
   * - column gap
     - 46 um
     - 106 um
   * - column B (odd-word banks)
     - x 1,923.84 to 2,708.32
     - x 1,984.80 to 2,769.28
   * - middle band (between class 1 and class 0 banks)
     - y 497.52 to 1,319.22
     - y 497.52 to 1,360.80
   * - keep-out
     - x 1,744 to 1,894, y 834.5 to 984.5
     - x 1,785 to 1,935, y 855 to 1,005

The edge ECO's provisions are kept: the tap selector's cells are padded to
about half density, its clock leaves keep a free load, and a scan chain runs
through it.

Cycle budget at 10 multipliers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bound of the cycle budget above holds with c = 2. The bench, run on
staghorn24's sources, measures:

.. list-table::
   :header-rows: 1

   * - frame pair
     - bound
     - measured
     - share of 4.8 M
   * - 256 x 128 (workload)
     - 143,485
     - 142,986 (4,575,552 scaled to 1024 x 1024)
     - 150,000
   * - 64 x 256 (64-pixel-wide frame)
     - 72,189
     - 71,627 (4,584,128 scaled)
     - 75,000

The workload leaves 4.7% of the 4.8 M limit. Its fixed costs make it
scale slightly above the 1024 x 1024 bound of 4,572,669.

Timing
~~~~~~

Each horizontal pass still sums four products in a cycle, as with 5
multipliers. The vertical pass adds the products of two tap rows a cycle.
The released warp already registers the signed terms of a cycle
(``vertical_terms``) ahead of the accumulate, so the accumulate adds two
operands at both counts, and only the terms' sum takes the second product.
At the first placement both lay well clear of 5% of the period (0.435 ns):
the terms' worst slack was +1.601 ns and the accumulate's +2.298 ns. No
pair-sum stage is added (review row D4).

Build and run time
~~~~~~~~~~~~~~~~~~

``make staghorn24-TARGET`` runs any released target in staghorn24's build,
for example ``make staghorn24-place``. ``make signoff`` builds the released
line and staghorn24 side by side as independent targets
(``signoff-released``, ``signoff-staghorn24``), the released line on 4
threads (8 in detailed routing and repair) and staghorn24 on 4 (7), so that
the two never ask for more than 15 cores while they build. Once
staghorn24's final database is built, ``signoff-staghorn24`` makes
staghorn24_eco from it by the released ECO stage and signs off both
revisions side by side. staghorn24 alone took 1 h 02 min to GDS and
1 h 01 min more for its views, sign-off run and scripts (run
s24-record-1), while other runs shared the machine. In release 2.0's run
the released line took 3 h 23 min beside staghorn24 (run release-2.0-a),
and staghorn24 with staghorn24_eco 2 h 40 min beside the released line's
sign-off (run s24-release). Both lines side by side therefore take about
3.5 h, as planned (review row D5). In s24-release the ECO revision's
sign-off run was killed for lack of memory while four sign-off runs
shared the machine's 48 GiB, and was repeated alone. In one run of ``make
signoff`` the two lines' sign-off runs could also overlap, four at a time,
so each sign-off run now waits for one of two machine-wide slots
(``scripts/slot.sh``, ``SIGNOFF_SLOTS`` in ``flow/backend.mk``). With
them, one ``make signoff`` built and signed off all four builds in 3 h 21
min, staghorn24's half in 2 h 33 min, and the machine's used memory
peaked at 34.3 GB (run release-2.0-b).

RTL freeze of staghorn24
~~~~~~~~~~~~~~~~~~~~~~~~

staghorn24's RTL is frozen at commit 26b4055, the commit of its first full
pass (run s24-pass-1): ``rtl/`` with the fix in ``eco/fix`` and
``staghorn24/multipliers.patch``. Its timing called for no RTL change. The
placed timing met the period, the vertical accumulate stayed clear of the
pair-sum stage (review row D4), and the routed repair closed the one long
path of the routed database, from the warp's tap-row group to the row-bank
select (-0.485 ns before repair, +0.105 ns after it). From here an RTL
change needs a reason from a report, a review row or a failing run. The
pass's failing ``rtl`` check is such a reason. It does not pair the
matcher's unpacked register arrays, and some shift-field and warp
registers, with the netlist's registers. Declaring the arrays packed
paired them in a scratch build but left the rest (run record
14-staghorn24-first-pass). A change of that kind keeps the logic and the
area, so the outline below stands.

The outline is derived as for release 1.0, from the routed cell area of
that pass at 52% and 1.5:1, with the core 20 um inside the die:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells without fill, decap and taps
     - 1,104,957 um2 (59,535 cells)
   * - macros
     - 1,444,102 um2
   * - core at 52%
     - 4,902,037 um2
   * - die at 1.5:1, core 20 um inside
     - 2,762 x 1,841 um (5.085 mm2), core 2,722 x 1,801 um

The first pass ran on the planned 2,790 x 1,860 um, where the same cells
fill 51.1% of the core. The next pass uses the derived outline, with the
column gap of 106 um, and the die's area then joins the locked limits.

Changes after the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``rtl`` check of the first pass compares the final netlist with the RTL
register by register, and it left registers of both sides without a
partner, so that the registers that read them could not be compared. Each
change below removes one group of unpaired registers. None changes a
cycle, an output or the area, and the bench runs unchanged on the patched
sources. The ``rtl`` check was run alone after each step, and it passed
on placed databases with the scan chains stitched and in both full runs
of record (run record 15-staghorn24-closure).

.. list-table::
   :header-rows: 1

   * - unpaired registers
     - what synthesis did
     - change
   * - the matcher's ``block_row`` and ``window_row``, 112 and more on each side
     - flattened the unpacked arrays under other bit names than the check's
       reading of the RTL
     - ``staghorn24/packed_arrays.patch`` declares both arrays packed
   * - 27 netlist registers ``u_warp.vertical_table``
     - merged the phase-table address register into the table's read port and
       registered the table's output instead (memory_dff)
     - synthesis option ``-nordff`` for this grade
   * - shift-field registers ``point_word[11]`` to ``[14]`` and the other sign
       bits, and 16 inputs of the shift-field macro
     - merged the sign-extension copies, which have no reset, into one flop per
       field
     - ``staghorn24/point_fields.patch`` registers the four 12-bit fields and
       extends their signs in wiring
   * - ``final_pair`` and ``last_row[9:5]``, and through them ``row``,
       ``consumer_state``, ``producer_pair`` and ``u_warp.issue_row``
     - merged them with ``last_block[4:1]`` and ``vertical_limit[9:5]``, which
       hold the same bits
     - ``staghorn24/frame_limits.patch`` takes them as bit fields of those
       registers

This grade's synthesis also splits every flop to one bit and names it
after the wire that it drives before mapping
(``flow/synth_register_names.tcl``), as the check's documentation advises
for quicker proofs and clearer failures. With the four changes above the
check passed with and without that setting. Three merges stay in the
netlist, the top Gray bits of the output FIFO's pointers and the sign bit
of ``vertical_terms``, and the check pairs them unaided. A fifth patch,
which kept the shift field's consumer state machine in its declared
encoding, was tried and dropped, since the check passed without it.

Placement is timing-driven in this grade. In the first passes the
handshake from the warp's issue logic back into the shift field's consumer
crossed the band on a weak driver, about 500 um of wire, and was the worst
placed path (-0.125 ns on the derived outline, run s24-outline). With
timing weights the placement stage of the final netlist ends at +0.116 ns,
and that path at +1.103 ns (run s24-record).

The clock of the odd line banks of classes 0 and 2 reaches them last on
the macro branch, at about 1.9 ns, so padding alone builds only 0.2 to
0.4 ns of their 1.0 ns advance, and hold repair then put 806 delay cells
in front of the macro inputs against the 760 planned. In this grade the
tree stage therefore also delays the clock leaves of the address and
capture registers of any macro whose advance stays under 0.6 ns after
padding, with one ``sg13g2_dlygate4sd3_1`` on each leaf (34 at each of
``bank_o0`` and ``bank_o2``). Those registers' paths to and from the logic
have several ns of setup. The routed advance is then 1.359 and 1.208 ns at
those banks and 625 delay cells sit at the macro inputs (run s24-release,
run record 16-release-2.0). The routed repair of this grade also strengthens drivers
within 10% of a slew or capacitance limit, since a net rerouted in the
last round can otherwise end just over its limit.
