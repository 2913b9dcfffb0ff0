Plan review
===========

The plan was reviewed before design work with only the requirements and
the plan at hand. Concrete cases were worked through it, and only faults
that a case could show are reported. A second reading of the plan against
the requirements followed and added four cases (S1 to S4). After the first
routed pass the architecture changed in two places (C1), and that change was
reviewed in the same way, which added C2 to C4. C5 is a later RTL change,
read by a reviewer who did not make it, and C6 a fault found in the
released RTL by reading the warp. The plan and the
interface document carry every fix below. Each row names the bench run or
layout run that covers it; the run names are the bench's ``+test=`` values.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Fixed costs per row (16 cycles) and per frame (a serial preload of
       eight rows, point loads not hidden) do not scale with pixels. A
       64 x 64 frame took 19,404 cycles against its 18,750 share of 4.8 M,
       a 32 x 1024 frame was 8% over, and the 256 x 128 workload at 5
       multipliers scaled to 6.85 M against 6.8 M.
     - serious
     - The next point's load overlaps the match (96 of its 208 words, 2,416
       cycles a point), a row change costs at most one cycle, R(-8) to
       R(-1) are accepted during matching, and the smallest frame is
       64 x 64. The budget is derived for 64 x 64, 256 x 128 and
       1024 x 1024 at both multiplier counts (plan, Cycle budget).
     - ``workload`` (FIGURE lines and the throughput goal), ``narrow``
       (a 64-pixel-wide frame against its own scaled limit), ``surfaces``
       (64 x 64 frames)
   * - R2
     - A display reset alone made the core drop the rest of the frame. When
       both resets are released together the two FIFO-side synchronizers
       can resolve a cycle apart, the core sees a display-only reset and
       drops all of the first frame, and the bench waits for ever. A display
       reset during matching also threw away a frame that had not started.
     - serious
     - Output is dropped only when the FIFO is emptied under a frame whose
       first output beat had already been written, and only until the next
       frame's first beat.
     - ``both_resets``, ``disp_reset`` (during matching: frame whole; during
       the warp: rest dropped, next frame whole)
   * - R3
     - A configuration packet after R(H-1) changes width, offset and table
       while up to 4 contrast words and the warp pipeline of the old frame
       are in flight, and m_axis back-pressure stretches that window. A
       1024-wide frame followed by a 256-wide one gave wrong pixels at
       x 1008 to 1023 of its last row.
     - serious
     - A configuration header is held (s_axis_tready low) until the
       previous frame's output beats are all in the output FIFO.
     - ``back_to_back`` (different width, offset and table, m_axis stalled
       across the boundary)
   * - R4
     - The later tap change (edge pixels, about 80 gates and two flops, at
       most 200 cells) fits only if the netlist keeps a select code per tap.
       If synthesis folds the four tap multiplexers of a class into one
       rotator, the change needs a new multiplexer on every tap bit, 256
       cells.
     - moderate
     - The tap selector is driven by registered per-tap select codes that
       keep their names through synthesis; the change rewrites only the
       logic that computes them.
     - CI check ``scripts/check_select_registers.sh`` on the synthesized
       netlist
   * - R5
     - The bound of 4.5 pixels on the shift assumed a parabola, which is
       undefined on a flat or saturated surface (0/0) and on a minimum at
       dx or dy = plus or minus 4. Sums saturate at 20 bits once the mean
       absolute difference passes 4,096.
     - moderate
     - Offset 0 on a border minimum or a zero denominator; the offset is
       within plus or minus 128/256 by construction; ties resolved by rule
       (see S1).
     - model unit tests in ``model/test_model.py``; bench run ``surfaces``
       (saturated surface, border minimum on each axis, tie)
   * - R6
     - Macro input hold had been budgeted at the fast corner (0.41 ns). At
       the slow corner A_ADDR needs 0.80 to 0.94 ns and A_DIN up to
       1.05 ns, so flops at the pins with the macro clocked 0.3 ns early
       miss hold by about 0.3 ns on some 760 pins.
     - moderate
     - Macros are clocked about 0.7 ns early, sized from the slow-corner
       hold. Hold at every macro input is checked at both corners, with
       delay cells along the pin faces where the advance falls short.
     - ``scripts/macro_clock_advance.tcl`` on the placed and later the
       built-tree database, at both corners
   * - R7
     - The outline was to be fixed from the synthesized area. Tree, repair
       and hold buffers add 15 to 20%, and about 2,000 tie cells serve the
       macros' fixed pins, so the routed design would land near 56%.
       The placed count would be about 34,000 while MULTIPLIERS was to be
       chosen on a synthesis count.
     - serious
     - The outline is derived at RTL freeze from the cell area of the first
       routed pass. MULTIPLIERS is chosen on the projected placed count.
     - ``scripts/check_floorplan.tcl`` (placed utilization) and
       ``scripts/check_layout.tcl`` (routed utilization by the plan's
       definition); the first synthesis record in ``runs/``
   * - S1
     - A featureless or saturated block (identical frames, a uniform region
       behind a collimator) has 81 equal SADs. The first in scan order is
       (-4, -4) and the border rule only zeroes the fraction, so the point
       gets a shift of (-4, -4). A textured neighbour gets (0, 0), and the
       interpolated field in between displaces real structure by two
       pixels.
     - serious
     - Among equal minima the smallest dx*dx + dy*dy wins, then the first
       in scan order. A flat or saturated surface gives (0, 0).
     - model unit tests; bench run ``surfaces`` (flat region)
   * - S2
     - Each reset cleared the FIFO flops of the other, still running, clock
       domain asynchronously. A display reset just before a clk_core edge
       changed the write pointer and full state while the warp sampled
       them; a core reset changed the read side in mid-cycle of clk_disp and
       could withdraw m_axis_tvalid before tready.
     - serious
     - Each side synchronizes the other side's reset (assertion and
       release) and uses it as a synchronous clear. Pointer synchronizers
       have three stages, one more than the reset indicator, so the clear
       arrives first. A beat offered on m_axis stays until taken.
     - ``core_reset``, ``disp_reset``, ``both_resets`` (reset swept over the
       cycles of a transfer between clocks, AXI stability assertion)
   * - S3
     - After a core reset in mid-packet the controller keeps its pixel beat
       on s_axis. The unpacker took it as a header; if it decoded as a
       configuration, a frame started whose block packets never came, and
       s_axis_tready stayed low for ever.
     - serious
     - Bit 63 marks a header and is clear in every payload beat. After a
       core reset, beats are discarded up to the first configuration
       header.
     - ``core_reset`` (source keeps its beat and restarts with garbage)
   * - S4
     - A core reset alone sends the display a partial frame, although the
       plan promised whole frames. The next beat is the first beat of a
       later frame, and the cut row never gets its tlast.
     - moderate
     - The interface document now states that a core reset or a
       configuration packet in an open frame abandons the output frame,
       possibly in mid-row; tuser always starts a new frame and the display
       pipeline discards a partial one.
     - ``core_reset`` (partial frame accepted only there, next frame whole)
   * - C1
     - First routed pass (run route-C): the column-select codes, shared by
       the four row classes, fan out across both macro columns, and setup
       misses by 2.77 ns on them. One write-data register drives the A_DIN
       pins of all eight line banks, whose slew reaches 1.8 ns against
       0.595 ns.
     - serious
     - Each row class holds its own copy of the column codes, loaded from
       one set of next-state logic and kept apart in synthesis. Each bank
       has its own write-data register at its pins. Unpacked, that array
       became a memory cell in synthesis, so it is packed.
     - all bench runs; ``scripts/check_select_registers.sh`` (48 column
       select and 16 zero flops); the second routed pass in ``runs/``
   * - C2
     - The 512 A_DIN pins now have their register at the pin. From the SRAM
       Liberty they need 1.01 to 1.05 ns of hold at the slow corner, which a
       0.7 ns advance and 0.38 ns of clock-to-output do not cover once OCV
       is applied, so each may need a delay cell. At one cell a pin the
       total is about 680 against the planned 760; at the block buffer's
       rate (99 cells on 64 pins) it is about 960.
     - moderate
     - Hold at the macro inputs is repaired only on the built tree, and the
       delay cells in front of macro inputs are counted on the routed
       layout against 760.
     - ``scripts/check_layout.tcl`` (delay-cell count);
       ``scripts/macro_clock_advance.tcl`` on the routed layout
   * - C3
     - The change adds about 40,500 um2 after scan and tree, so the outline
       derived from route-C (2,702 x 1,801 um) gives about 52.9% instead of
       52%.
     - minor
     - The outline is derived again at RTL freeze from the routed pass of
       the frozen RTL.
     - ``scripts/check_layout.tcl`` (utilization); the freeze note in the
       plan
   * - C4
     - ``scripts/check_select_registers.sh`` printed PASS for every register
       and exited 0 when the netlist was missing.
     - minor
     - The script fails when it cannot read the netlist.
     - the script on a missing file (fails)
   * - C5
     - Second routed pass (run pass-2): the line banks' ``mask_ready`` was
       decoded from the warp's stage registers through ``bank_read``, which
       also drives the address and enable registers of all eight banks.
       From the middle band to the unpacker's beat counter by the west pins
       it missed setup by 0.885 ns, and later passes met it only through
       strong buffers, so any change beside the line banks could reopen it.
     - moderate
     - ``mask_ready`` comes from a register of its own in the line banks
       (``write_blocked``), loaded with the warp's ``bank_read_next``, the
       value that ``bank_read`` takes in the next cycle. The register
       drives only the ready and the write decode.
     - every bench run, with the workload's 208,523 cycles unchanged; the
       routed timing of run pass-7. That ``write_blocked`` equals
       ``bank_read`` in every cycle rests on a case-by-case reading of the
       warp's stage 0 (reset, flush, issue, phase advance at 5 and 10
       multipliers). The bench cannot see the flush term: without it a
       flush that meets an issue stalls one mask write for a cycle and
       changes nothing at the ports.
   * - C6
     - A configuration header in an open frame raises ``flush`` at the
       same edge at which its parameter beat loads the new
       ``width_blocks``. The warp still pushes the beat it completes in the
       flush cycle, and that beat's tlast compares ``push_word`` with the
       new width. A row's last beat completed there loses its tlast, and a
       beat at the new width's last word of a wider row gets one. The bench
       showed the first with the header sent 106 core cycles after the
       last input beat of R(1) of a 64 or 96-wide frame at 5 multipliers,
       and 50 at 10. The second needs a raster packet without a mask row
       (R(H-8) on), where the unpacker and the warp hold nine contrast
       words. It showed with a 64-wide header sent 42 core cycles after
       R(62) of a 96 x 64 frame at 5 multipliers, and 18 at 10 (row 62's
       word 15 with tlast).
     - moderate
     - ``beat_push`` is gated by ``flush``, applied as a functional ECO to
       both revisions (release 1.1).
     - ``malformed`` with its second case ``abandon`` (the header swept
       over every core cycle of the last two output beats of row 1, from 64
       to 96 wide and from 96 to 64), and ``late_abandon`` (the header
       swept over one output beat period around the completion of row 62's
       word 15, from 96 to 64 wide)

Review of staghorn24
--------------------

The plan's section on staghorn24, the 24 frames/s grade at 10 multipliers
on a new outline beside the released line, was reviewed in one further pass
that had only the requirements, the plan and the released design's records.
It worked the grade's budgets. Its findings were checked against the cited
figures, and the plan carries the fixes. Run s24-pass-1 is staghorn24's
first full pass (run record 14-staghorn24-first-pass).

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The plan widened the middle band by moving the class 0 and class 1
       macro rows apart. Four macro rows (4 x 191.34 um) and two 90 um
       channels already fill the core height, so the band is
       1,820 - 945.36 = 874.6 um on a 1,820 um core. A taller band needs a
       taller die, which at 1.5:1 lowers utilization below 52% (2,828 x
       1,885 um gives 50.4%). The taller core adds only 41 x 1,615 = 66,200
       um2 to the band against 0.107 mm2 of new multiplier cells, while the
       west zone gains 153,400 um2.
     - serious
     - The growth goes into the width. Column A moves west by about 60 um
       against column B, which widens the column gap and adds about 52,000
       um2 to the band, and the west zone stays about as wide as in release
       1.1.
     - first placement of s24-pass-1: the band's placement density and
       global-route usage against release 1.1's (``scripts/band_report.tcl``),
       no overflow in a macro channel; the layout check on the routed
       layout
   * - D2
     - The plan expected about 59,000 placed cells and a 5% margin to the
       62,000 ceiling. Release 1.1 places 1.28 times its logic count
       besides its ties, which gives about 60,200 at 10 multipliers, a 2.9%
       margin. The layout check held the count to 50,500 within 10% (at
       most 55,550), so it would fail the derivative.
     - moderate
     - staghorn24's estimate is 60,200, its own in the layout check, which
       also holds the count to the 62,000 ceiling. The reserve is named:
       about 1,600 ties, the hold cells at the macro inputs, repair buffers.
     - ``scripts/check_layout.tcl`` on s24-pass-1's routed layout; the
       locked cell ceiling in sign-off
   * - D3
     - The plan registered the contrast FIFO's ready in the derivative. The
       die grows by 61 um, so the path (+0.739 ns) gains little, and a
       registered ready costs a FIFO entry. R(1)'s last beat would then be
       taken one contrast word (8 core cycles) later, and the late_abandon
       case, which covers one output beat around its hit, could pass
       without reaching the false tlast.
     - moderate
     - The unpacker is kept as released, and the weakness stays listed.
       Both abandon cases are run on staghorn24's sources with the fix of
       review row C6 removed, where both must fail.
     - ``make staghorn24-abandon`` (in CI): without the fix abandon fails at
       frame 28 beat 31 and late_abandon at frame 6 beat 1503, both by an
       output mismatch in tlast; with it both pass
   * - D4
     - The plan said the warp's adder depth at 10 multipliers is that of 5.
       That holds for the horizontal pass only. The vertical pass adds two
       products and the partial sum each cycle, three operands where 5
       multipliers add two.
     - moderate
     - If that accumulate lies within 5% of the period at the first
       placement, a pair-sum stage goes ahead of it. Its latency fits the
       300 cycles of fill. At the first placement it did not: the warp
       already registers the cycle's signed terms ahead of the accumulate
       (worst slack +1.601 ns), and the accumulate itself adds two operands
       (+2.298 ns), so no stage is added.
     - placed timing of s24-pass-1 at the slow corner with scan, clock
       gates, OCV and uncertainty; the workload's 4,575,552 cycles scaled
       against 4.8 M
   * - D5
     - A full rebuild of release 1.1 took 3 h 04 min. The derivative adds a
       full build about 10% larger, an ECO and two sign-offs, so make
       signoff in series takes more than 6 h 10 min, past the working
       session in which a release run must finish.
     - moderate
     - make signoff builds the released line and staghorn24 as independent
       targets that run side by side at pinned thread counts, about 3.5 h.
     - s24-pass-1 and rebuild-1.1, which ran the two targets side by side
       from clean checkouts; release 2.0's runs release-2.0-a (released
       line, 3 h 23 min) and s24-release (2 h 40 min beside it); one run of
       ``make signoff`` at one commit with all four builds passing is still
       to come (run record 16-release-2.0)
