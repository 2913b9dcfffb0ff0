Routed repair
=============

The first sign-off of run route-C failed on setup, recovery, hold, slew,
capacitance and clock slew, all on wires that global routing had
underestimated. We repair the routed database with a scripted stage
instead of routing again. ``make repair`` (rules in ``flow/repair.mk``) runs
``flow/repair.tcl`` in three sessions:

- ``REPAIR_STEP=extract`` extracts ``5_route.odb`` and writes
  ``5_route_slow.spef`` and ``5_route_fast.spef``, with the figures before
  repair.
- ``REPAIR_STEP=repair`` round 1 reads them, repairs, routes the changed
  nets, fills, writes ``6_repair_1.odb`` and extracts it.
- Round 2 does the same from ``6_repair_1.odb`` and its extraction, and
  writes ``6_repair.odb``.

Run repair-C below was made on a copy of the route-C folder::

  cp -r build/flow build/repair
  make -f Makefile -f flow/repair.mk repair FLOW_DIR=build/repair -o build/repair/5_route.odb

The ``-o`` keeps make from routing the copy again. Repair ran at 4 threads and
detailed routing at 8. Round 1 ran as a one-round version of the script,
without the antenna step, and its outputs were renamed to those of round 1.
Round 2 then ran with ``-o build/repair/6_repair_1.odb`` as well.

Diagnosis
---------

Timing repair in route-C sized the tap selector's select fanout on the
global-route estimate. The routed wires of those sg13g2_buf_1 fan-out
buffers carry 0.5 to 0.6 pF, so their slew reaches 3 to 4 ns, and the
selects into ``u_tap_select.gen_class[*].taps[*]`` miss setup by up to
2.9 ns. The same holds for the core reset fanout (recovery at the RESET_B
pins) and for the shared write-data flops that drive A_DIN of all eight line
banks. The two ``u_reset_disp`` flops sit about 650 um below the leaf
buffers of the display clock, and each leaf net runs the whole way down to
one of them, which gives their clock pins 0.5 ns of slew.

Extraction follows sign-off: nominal RC from the platform's rules, with
capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one.
With that scaling our figures before repair are within 0.1 ns and a few
percent of sign-off's own (setup -2.77 ns, 314 slew and 117 capacitance
violations). Unscaled, the same layout read -1.93 ns, which is the figure
of the finish stage.

Fix
---

Each repair round does the following:

- reads the extracted parasitics per corner and the functional SDC;
- inserts an sg13g2_buf_8 halfway between each ``u_reset_disp`` flop and
  its leaf buffer;
- runs ``repair_design`` with 20% slew and capacitance margins, then
  ``repair_timing -setup`` with 0.1 ns and ``-hold`` with 0.03 ns;
- legalizes with every unchanged cell LOCKED, so only new and resized
  cells move;
- destroys the wires of every net whose pins changed or moved, then runs
  ``global_route -end_incremental`` and ``detailed_route``;
- repairs antennas once and routes again if ``check_antennas`` fails;
- places the fill cells again and writes the round's database.

Nets changed by the repairs lose their extracted values and are timed
without wire until the closing extraction (EST-0027), so a round sees them
as better than they are. In round 1 that left new sg13g2_buf_1 buffers
driving 0.2 pF (fanout17548, 1.05 ns of slew), and the worst setup path
moved to ``u_shift_field.producer_row[*]``. Round 2 repairs those nets on
their extracted values.

The first attempt extracted the routed database in the same session as the
repair. ``detailed_route`` then stopped with DRT-1010 (unsupported
non-orthogonal wire) on 46 wires, because extraction rewrites the
routed wires. Extraction before repair now runs in a session of its own.

Results
-------

Figures from our own timing on the extracted layout, with the sign-off
corner scaling. Slew and capacitance count the pins over the Liberty limit
at the slow corner.

.. list-table::
   :header-rows: 1

   * - run repair-C
     - before (5_route)
     - round 1 (6_repair_1)
     - round 2 (6_repair)
   * - setup WNS slow (ns)
     - -2.865
     - -1.690
     - -0.192
   * - setup TNS slow (ns)
     - -118.293
     - -88.861
     - -0.384
   * - hold WNS fast / slow (ns)
     - -0.218 / -0.190
     - +0.015 / +0.162
     - +0.030 / +0.153
   * - max slew violations
     - 325
     - 94
     - 92
   * - max capacitance violations
     - 119
     - 13
     - 11
   * - u_reset_disp clock-pin slew, slow (ns)
     - 0.61
     - 0.07
     - 0.05
   * - detailed-route violations
     -
     - 0
     - 0
   * - antenna nets
     -
     - 17 (no repair in that version)
     - 3
   * - session time (s)
     - 82
     - 625
     - 744

Round 1 resized 93 cells and inserted 149 buffers for slew and
capacitance, 72 hold buffers and the two clock buffers. Round 2 resized 9
cells and inserted 10 buffers and 4 hold buffers. Every round legalized
with a displacement of at most 52 um.

The two failing endpoints left are the recovery checks at RESET_B of
``u_reset_core.first_stage`` and ``second_stage`` (-0.192 ns)::

  Endpoint: u_reset_core.second_stage$_DFF_PN0_
                                      -0.192   slack (VIOLATED)

What is left
------------

- Slew at the slow corner is still over on 49 SRAM A_DIN pins of the line
  banks (limit 0.595 ns, up to 1.77 ns), on 20 tap D pins and on the 21
  gates that drive them over long wires (3.47 ns on ``_71616_/Y``). Round 2
  inserted only 10 buffers on them, since it times changed nets without
  wire. The A_DIN nets need a driver per bank or a buffer tree placed by
  hand.
- Capacitance is over on 10 SRAM A_DOUT pins (limit 0.064 pF, by up to 9
  fF) and on one fan-out buffer.
- Round 2 of this run put a second clock buffer on each ``u_reset_disp``
  branch, so ``6_repair.odb`` has two buffers in series there. The script now
  skips a branch that such a buffer already drives. A dry run of that step
  inserted both buffers on ``5_route.odb`` and none on ``6_repair_1.odb``, but
  the stage has not been run again with it.
- Three antenna nets are left (net12948, u_tap_select.tap_column_select[6],
  net17553).
- Clock slew was read only at the slow corner, and the shift mode was not
  timed. Sign-off has not been run on ``6_repair.odb``.
- The finish stage still reads ``5_route.odb``, and the Makefile does not
  yet include ``flow/repair.mk``, so no GDS has been written from the
  repaired database.
