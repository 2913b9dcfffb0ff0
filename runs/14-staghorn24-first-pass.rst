staghorn24's first full pass (runs s24-bench and s24-pass-1)
============================================================

staghorn24 is release 1.1's base revision at 10 multipliers on an outline
of its own (plan, staghorn24). This record covers its bench at 10
multipliers, the abandon cases of review row D3, the first placement
against release 1.1's, and the first full pass to GDS with a sign-off run
of every check.

The bench at 10 multipliers (run s24-bench)
-------------------------------------------

At commit a52375a, ``signoff run signoff/staghorn24.toml --only
lock,design,bench`` ran the locked bench on release 1.1's base sources
(``rtl/`` with ``eco/fix``) at ``MULTIPLIERS = 10``. These are staghorn24's
sources, which so far add only the multiplier count. All twelve runs
passed (16 of 16 items, 30 s of simulation). The workload and the
64-pixel-wide frame printed::

    frame 256x128 took 142986 core cycles: formula limit 143485, scaled limit 150000, 4575552 at 1024x1024
    frame 64x256 took 71627 core cycles: formula limit 72189, scaled limit 75000, 4584128 at 1024x1024

So ``frame_pair_cycles_1024`` is 4,575,552 against 4,800,000 (4.7% to
spare). It lies 0.06% above the plan's 1024 x 1024 bound of 4,572,669,
because the workload's fixed costs scale with it, and under the workload's
own bound of 143,485 cycles. The 64-pixel-wide frame takes 71,627 of its
75,000-cycle share. Coverage and mutants at 10 multipliers (commit
e8983be, the same sign-off command) gave 98.57% of lines and 97.85% of branches,
29 of 30 mutants caught over all modules and 20 of 20 in control logic.
The survivor is the same as at 5 multipliers, mutant 18 (``~last_column``
in the shift field's segment load), which the README lists.

Abandon cases (review row D3)
-----------------------------

``make staghorn24-abandon`` runs both abandon cases at 10 multipliers with
``scripts/bench_multipliers.sh`` on staghorn24's sources and on a copy
without the fix of review row C6 (``rtl/`` with staghorn24's patches
only). Each must pass with the fix and fail by an output mismatch without
it:

.. list-table::
   :header-rows: 1

   * - case
     - without the fix
     - with the fix
   * - ``abandon``
     - fails: frame 28 beat 31, tlast 0 where 1 is expected
     - passes
   * - ``late_abandon``
     - fails: frame 6 beat 1503, tlast 1 where 0 is expected
     - passes

The target was seen to fail once on a bad input: given the fixed sources
in place of the unfixed copy, it reported that both cases pass without the
fix and exited 2.

First placement against release 1.1
-----------------------------------

Run s24-pass-1 started from a clean checkout at commit e8983be with
``make signoff-staghorn24``, on the planned die of 2,790 x 1,860 um with a
106 um column gap, at 4 threads (7 for detailed routing and repair). It
stopped after its placement on an error in the make rules (staghorn24's
build folder was named before it was set), which commit 26b4055 fixed,
and resumed there from its placed database; no flow script changed
between the two. Its
synthesis counted 45,290 logic cells (release 1.1's base revision: 40,634).
Its placement took 54,693 cells and 48.2% of the core, and the floorplan
and scan check passed: keep-out, pins, macro orientations, nine chains
(1,059 or 1,060 flops in chains 0 to 7, 90 in chain 8).

``scripts/band_report.tcl`` routed each placed database globally with the
flow's layer adjustments and counted the middle band (from column A's west
edge to the east core edge, between the class 1 and class 0 banks), the
column gap and the two channels. Release 1.1's base placement is release
1.0's (run release-2's ``build/flow/4_place.odb``), which both 1.1
revisions keep:

.. list-table::
   :header-rows: 1

   * - region
     - free area (um2), 1.1 / s24
     - placement density, 1.1 / s24
     - global-route usage, 1.1 / s24
     - gcells at 90% or more, 1.1 / s24
     - overflow
   * - middle band
     - 1,305,104 / 1,424,081
     - 19.5% / 21.9%
     - 52.8% / 52.8%
     - 36 / 97
     - 0 / 0
   * - column gap
     - 79,725 / 184,562
     - 27.3% / 29.6%
     - 60.0% / 63.4%
     - 7 / 209
     - 0 / 0
   * - north channel
     - 148,901 / 154,431
     - 22.3% / 21.5%
     - 62.7% / 54.9%
     - 155 / 46
     - 0 / 0
   * - south channel
     - 148,901 / 154,431
     - 22.8% / 21.4%
     - 63.2% / 58.2%
     - 160 / 184
     - 0 / 0

``scripts/route_map.py`` draws the same global routes, one pixel pair a
gcell, from the map file that ``scripts/band_report.tcl`` writes with
``BAND_MAP`` set: usage over Metal2 to Metal5 from white through yellow to
red at 100%, overflow in magenta (none here), macros and the keep-out in
grey. The vertical lines are the TopMetal1 straps' via stacks.

.. image:: ../doc/images/release11_route_map.png
   :alt: global-route usage of release 1.1's placement

Release 1.1's placement (release-2's ``build/flow/4_place.odb``).

.. image:: ../doc/images/staghorn24_route_map.png
   :alt: global-route usage of s24-pass-1's placement

staghorn24's placement (s24-pass-1). The band around the keep-out carries
the larger warp at about the same usage, and the hot spots sit where the
class 2 and 3 result buses leave the channels for the column gap, as in
release 1.1.

The band takes 5,000 more cells, mostly the warp's extra multipliers, and
its density rises by 2.4 points, while its routing usage stays at 52.8%.
The wider column gap takes 2,500 more cells than release 1.1's narrow one,
and its full gcells (209) sit along the class 2 and 3 result buses that run
down it. No macro channel overflows. On the routed layouts the same script
gave the band 25.2% against 23.1% and the column gap 33.2% against 32.2%,
with usage of 51.6% and 61.8% against 51.6% and 61.3%, and no overflow.

.. image:: ../doc/images/staghorn24_place.png
   :alt: placement of s24-pass-1

The placement of s24-pass-1: the ten SRAMs, the standard cells in blue and
the keep-out in red. The warp and the row-bank select fill the band around
the keep-out, and the wider column gap holds the class 2 and 3 column
select.

Placed timing
-------------

At the slow corner with scan flops, clock gates, 5% OCV, uncertainty and
the planned macro clock advance, the placement met the period::

    setup WNS slow: 0.004 ns
    setup TNS slow: 0.000 ns
    hold WNS fast:  0.063 ns

The closest paths were the matcher's one-cycle SAD accumulate (``sum[1]``
to ``sum[12]`` of lane 8, +0.004 ns), which the plan keeps as a loop, and
the warp's horizontal multipliers (+0.057 ns). The vertical pass of review
row D4 lay far from 5% of the period (0.435 ns): ``vertical_terms`` +1.601
ns and ``vertical_sum`` +2.298 ns, so no pair-sum stage was added.

The routed pass
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS (fast)
     - notes
   * - clock tree
     - +0.002
     - +0.030
     - clk_core 8,474 registers, insertion 2.01 to 2.57 ns (slow)
   * - global route, repaired
     - -0.001
     - +0.031
     - no overflow (empty congestion report)
   * - detailed route
     - -0.485
     - -0.045
     - 0 violations; 31 slew and 28 capacitance misses
   * - repair rounds 1, 2, 3
     - +0.003, +0.136, +0.105
     - +0.030, +0.031, +0.032
     - no slew or capacitance miss after round 3
   * - sign-off (extracted)
     - +0.305
     - +0.056
     - setup: ``u_matcher.block_row[0][1]`` to lane 4's ``difference[14]``;
       hold: ``u_warp.vertical_terms[0]`` to the scan input of
       ``vertical_sum[0]``

The routed database's one long path ran from the warp's ``tap_row_group``
through the row-bank select to ``u_tap_select.tap_data[104]`` (-0.485 ns,
a fan-out of 128 data bits behind one select register at 10 multipliers).
The first repair round buffered it to +0.003 ns. Detailed routing took 34
minutes, the three repair rounds 77, and the sign-off run 71, with the
released line's rebuild running beside it.

Cells by kind
-------------

``scripts/cell_kinds.tcl`` on the final databases (fill, decap and taps
aside):

.. list-table::
   :header-rows: 1

   * - kind
     - staghorn 1.1 (release-2)
     - staghorn24 (s24-pass-1)
   * - logic
     - 40,742
     - 45,257
   * - ties
     - 2,846
     - 3,063
   * - hold cells
     - 1,748
     - 1,744
   * - tree
     - 2,333
     - 2,390
   * - repair buffers
     - 6,274
     - 6,499
   * - antenna diodes
     - 554
     - 582
   * - total
     - 54,497
     - 59,535

The total is 1.1% under the estimate of 60,200 and 2,465 under the
ceiling of 62,000. Besides its ties the pass places 1.25 cells for each
logic cell, against 1.27 in release 1.1.

Sign-off
--------

``signoff run signoff/staghorn24.toml`` ran every check on the pass::

    SIGNOFF FAIL staghorn24 (not signed off): 27 passed; failed: rtl, crossings, record; not applicable: frozen, rebuilt, levels, faults

Slack, corners, clocks, electrical, sdc, constrained and exceptions passed
in both modes at all three corners; DRC, LVS, antenna, routing, grid and IR
drop (0.83 mV, 0.07%) passed; gatesim passed all 24 items on the
synthesized and final netlists; power on the workload was 54.57 mW; the
goals ``frame_pair_cycles_1024`` (4,575,552), ``bench_multipliers`` (10)
and ``die_aspect`` (1.500) passed.

- ``crossings``: the entry for the output FIFO's Gray pointers named
  ``write_binary[3]`` and ``read_binary[3]``, as in release 1.1, where
  synthesis keeps each merged top pointer bit under the binary count's
  name. At 10 multipliers it keeps the Gray name, so those names matched
  nothing. The configuration now lists ``write_gray`` and ``read_gray``
  alone, and ``--only crossings`` on the pass's build then passed.
- ``rtl``: 238 of 8,430 registers and 16 of 2,838 macro inputs were
  reported different from the RTL, with 156 registers on each side
  without a partner by name. The unpartnered registers are ones that
  synthesis merges or flattens: the Gray bits above, ``u_matcher.block_row``
  (2 x 128 in the netlist, 16 x 16 on the check's RTL side, so that
  ``block_row[1][0]`` names different bits on the two sides), and some
  registers of the shift field and the warp's vertical pass. Two later
  runs of the check alone on the same files agreed with each other but
  not with the full run: 337 of 8,589 registers differ, no macro input,
  and 44 netlist registers have no partner (``u_matcher.block_row[0][16]``
  to ``[31]``, 27 ``u_warp.vertical_table`` registers, one shift-field
  state bit). Release 1.1's netlists name these registers in the same way
  and passed, so the difference lies in how the check pairs them with its
  reading of the RTL at 10 multipliers. The final netlist equals the
  synthesized one (``equiv`` passed all six items), and every bench run
  passed on both netlists. The cause is not found, and the check stays in
  ``signoff/pending``.

  One possible cause was tried in two scratch builds at commit aafb0e4, not
  committed: the check alone against each build's floorplan database
  (scan flops in, before placement). With the sources as they are, 518
  registers on each side had no partner, most of them the matcher's
  unpacked register arrays (``window_row``, 240 on each side, and
  ``block_row``, 224). With ``block_row`` declared packed
  (``logic [15:0][15:0]``) its registers all paired and 294 were left,
  ``window_row`` among them. With ``window_row`` packed as well, 54 were
  left on each side: shift-field state registers (``consumer_state``,
  ``producer_pair``, ``final_pair``, ``last_row``, ``point_word``), the
  warp's ``vertical_table`` and the pair ``u_warp.issue_row`` and
  ``u_shift_field.row``; the check then reported 8,107 registers
  different. The arrays' unpacked declarations are therefore one cause
  but not the only one, and the rest is not explained yet. The next pass
  takes this up, with this run as its reason.
- ``record``: ``runs/signoff.csv`` has no row for staghorn24. Its figures
  will be recorded by this grade's release run.

The project's scripts on the final database passed: the routed floorplan
check, the layout check (59,535 cells against 60,200 within 10% and the
62,000 ceiling, utilization 51.1%, 608 delay cells in front of macro
inputs against 760, eight macro channels without overflow), the routed
macro clock advance (0 of 10 macros off target; advance 0.79 to 1.27 ns at
the slow corner), the scan shift simulation through all nine chains and
the four-state simulation.

.. image:: ../doc/images/staghorn24_layout.png
   :alt: routed layout of s24-pass-1

The routed layout of s24-pass-1, Metal2 to Metal5: the SRAMs in orange,
Metal5 in red, Metal4 in orange, Metal3 in green and Metal2 in blue.

The released line, rebuilt (run rebuild-1.1)
--------------------------------------------

staghorn24 made four scripts that the released line reads take settings:
the column gap (``COLUMN_GAP``, 46 um for the released line) in the
floorplan, the placed-count estimate (``PLACED_ESTIMATE``, 50,500) and a
channel width of up to 200 um in the layout check, which also holds the
count to the 62,000 ceiling, and a work folder for each revision in the
two simulations. The layout check's two count lines were seen to fail
on s24-pass-1's layout with the released estimate (50,500) and, in a
scratch copy, with the ceiling lowered to 59,000. At commit a52375a, ``make signoff-released`` ran from a
clean checkout, beside s24-pass-1, at 4 threads (8 for detailed routing
and repair). Its synthesis netlist, its floorplan, placement, routed and
final databases of release 1.0's base, and the base revision 1.1's DEF and
netlist are byte for byte those of release-2; the GDS and SPEF files differ
only in their date lines. The ECO revision 1.1's
rerouting came out slightly different: two more antenna diodes (54,478
cells against 54,476), hold +0.0596 ns against +0.0588 and setup
+0.2838 against +0.2837, while the ECO still added 99 cells and moved
none. Its start, the base revision 1.1's database, differs from
release-2's in its bytes though not in its DEF, and we have not traced
why. Both sign-off runs compared their figures with the recorded ones in
``runs/signoff.csv``; staghorn 1.1's were equal in every digit, and the
ECO revision's within the check's tolerance::

    SIGNOFF PASS staghorn: 32 passed; not applicable: levels, faults
    SIGNOFF PASS staghorn_eco: 32 passed; not applicable: levels, faults

The project's scripts passed on both revisions, and ``make
signoff-released`` exited 0 after 3 h 59 min (release-2 alone: 3 h 04
min).

RTL freeze and outline
----------------------

The pass called for no RTL change, so staghorn24's RTL is frozen at commit
26b4055 (plan, RTL freeze of staghorn24). Its 1,104,957 um2 of routed cells
and 1,444,102 um2 of macros give a core of 4,902,037 um2 at 52%, and with
the core 20 um inside a 1.5:1 die, an outline of 2,762 x 1,841 um (5.085
mm2). The pass itself filled 51.1% of its 2,790 x 1,860 um core.

On the derived outline (run s24-outline, commit 2630d8d, in the working
build) the placement filled 49.2% of the core and met the floorplan and
scan check and ``signoff run --early``. Its placed setup slack was -0.125
ns (one path from the warp's ``issue_column`` to the shift field's
``blend_head``), within 5% of the period, and ``scripts/band_report.tcl``
found no overflow in the band, the column gap or the channels. After the
clock tree it was +0.009 ns, after global routing and its repair -0.054
ns, with an empty congestion report. Detailed routing then
finished with no violation in 30 minutes. The run was not taken further
here, so it has no extracted timing; the next pass starts from these
settings.

What failed or was not checked
------------------------------

- Sign-off's ``rtl`` check fails on s24-pass-1 (above), and ``record``
  fails until the grade's release run. Both are in ``signoff/pending``.
- ``crossings`` failed on the pass and passed with the corrected
  configuration in a run of that check alone; the full sign-off run was
  not repeated.
- The review's test for D5, a release run of both lines with staghorn24's
  ECO revision from one ``make signoff``, has not run. Here the two
  targets ran side by side from two clean checkouts (rebuild-1.1 and
  s24-pass-1), started six minutes apart, on the machine's 15 cores.
  Both ran their detailed routing and repair at once (15 threads) and
  their sign-off runs at once (8 jobs each), with CI for part of the time.
- No hand-off views or pin-order files of staghorn24 are committed, and
  its sign-off configuration does not yet compare pin-order files.
- The abandon cases cover one output beat period around their hits (run
  record 13-late-abandon), and the unpacker's ready path weakness is kept
  (review row D3).
