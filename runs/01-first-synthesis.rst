First synthesis and the multiplier count
=========================================

The first synthesis of the whole RTL (ORFS, flat, ``ABC_AREA = 1``, slow
corner) was run with both legal values of ``MULTIPLIERS`` on the same
sources (commit 5477006). ``flow/cell_count.tcl`` counted the netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - MULTIPLIERS = 10
     - MULTIPLIERS = 5
   * - logic cells, no buffers or ties
     - 44,776
     - 40,350
   * - of which flops
     - 7,766
     - 7,562
   * - clock gates
     - 89
     - 89
   * - ABC buffers (removed at floorplan)
     - 48,088
     - 9,200
   * - projected placed cells, +15% to +20% and 2,070 macro ties
     - 53,562 to 55,801
     - 48,473 to 50,490

The projection follows the plan: tree, repair and hold buffers add 15 to 20%
on this kit, and the ten macros bring about 207 tied pins each. Both values
lie well above 31,000, and 5 lies nearer, so ``MULTIPLIERS`` is set to 5. A
pixel then takes 4 cycles, and the workload measures 208,520 cycles for its
256 x 128 frame pair (bench run ``workload``, signoff bench check), which
scales to 6,672,640 cycles for 1024 x 1024 against 6.8 M (98.1% of the
budget).

The plan's estimate of 31,000 placed cells was low. The unit counts from
quick per-unit syntheses show where:

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - quick synthesis
   * - unpacker
     - 3,500
     - 8,712
   * - matcher with lanes
     - 9,000
     - 8,070
   * - subpixel fit
     - 800
     - 1,057
   * - shift field
     - 1,500
     - 2,844
   * - warp (10 multipliers)
     - 7,500
     - 9,713
   * - tap selector
     - 2,500
     - 2,313

The unpacker's four lanes each carry a 33-entry lookup of 16-bit values and
a 17 x 9 multiply, about 1,700 cells a lane, which the plan did not count.
The shift field has two small multipliers and its row blend. The full flow
with ``ABC_AREA = 1`` maps for speed and adds about 40% over the quick
syntheses. We keep the function as specified and correct the estimate
instead: the design is about 40,000 logic cells, and about 48,000 to 50,000
placed. The locked ceiling of 62,000 cells holds.

The first placement (MULTIPLIERS = 10) also showed one tie cell for every
flop without a reset, 7,847 of them, and 1,429 on the SRAM test pins. Ties
are shared between loads in later runs.
