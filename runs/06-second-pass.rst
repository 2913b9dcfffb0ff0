Second pass: make signoff from a clean checkout (run pass-2)
============================================================

Run pass-2 is the first ``make signoff`` that ran through from a clean
checkout, at commit 2253a6b. It was cloned into an empty folder and built
every stage, the routed repair (two rounds), fill, GDS and views, then ran
the sign-off command and the project's scripts. The RTL had the column-code
copies and the per-bank write data (review finding C1), and the die was the
2,702 x 1,801 um derived from route-C. Flow stages ran at 4 threads and
detailed routing at 8. The whole target took 2 h 7 min, of which the
sign-off command took 55 min.

Figures
-------

Our own figures come from each stage's summary. The routed ones use the
repair stage's extraction with the sign-off corner scaling.

.. list-table::
   :header-rows: 1

   * - step (run pass-2)
     - setup WNS / TNS, slow (ns)
     - hold WNS fast / slow (ns)
   * - placement
     - -0.556 / -5.532
     - +0.069 / +0.030
   * - clock tree
     - -0.657 / -5.938
     - +0.026 / +0.033
   * - global route, after repair
     - -0.770 / -2.131
     - +0.027 / +0.100
   * - routed, extracted
     - -0.673 / -8.900
     - -0.097 / -0.166
   * - repair round 1
     - -3.798 / -121.138
     - -0.087 / +0.112
   * - repair round 2
     - -1.113 / -9.118
     - +0.028 / +0.110
   * - sign-off
     - -0.885 / 11 endpoints
     - +0.049 (fast, both modes)

Global routing had no overflow on any layer and detailed routing ended with
0 violations. The sign-off command gave::

  SIGNOFF FAIL staghorn (not signed off): 24 passed; failed: antenna, record;
  open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
  levels, faults

DRC, LVS, IR drop, grid, routing, crossings, equivalence, gate-level
simulation, coverage, mutants, power (43.95 mW) and the throughput goal
passed. Of the project's scripts, the floorplan check, the routed macro
advance, the scan shift simulation through all nine chains and the
four-state simulation of the final netlist passed. The layout check failed
only on the placed-cell count (54,930 against 31,000); utilization was
53.3%.

Diagnosis
---------

- The tree stage missed setup by 0.657 ns from ``u_tap_select.source_column``
  to the new column-code copies. With the copies loading straight from the
  code logic, 5.4 ns of logic and the wires out to four row classes shared
  one cycle. The codes are now registered once, as the source position
  arrives, and the copies load from that register (commit ad8ae53).
- The tree stage put 1,289 hold buffers in, 832 of them in front of macro
  inputs against the planned 760 (review finding C2). The tree now aims at a
  1.0 ns macro advance (commit 70a0c4a).
- Repair round 1 made setup worse. Its new sg13g2_buf_1 fan-out buffers were
  timed without wire, and once routed they drove 0.3 to 1.2 pF with up to
  7.5 ns of slew. Round 2 recovered most of it, and sign-off's worst path is
  one of them::

    fanout18477/X (sg13g2_buf_1)   cap 300.3 fF  slew 1.889  delay 1.460

  That path runs from the warp's stage register through ``bank_read`` and
  the line banks' ``mask_ready`` to ``u_unpacker.beat_index``, from the
  middle band to the west pins, and misses by 0.885 ns.
- The clock-pin slew check failed on four registers (640 ps at typical)
  that the tree builder hung on upper tree nets up to 700 um long.
- Five nets kept antenna violations after the repair's single antenna round
  (ratios 244 to 347 against 200), and 22 pins stayed over slew.
- ``record`` failed because the figures moved since route-C; the file was
  not renewed from this run.

The outline for the frozen RTL follows from this run's routed cell area
(1,043,300 um2): 2,729 x 1,819 um, as derived in the plan.

Not checked here: the delay-cell count in the layout check was added after
this commit, so this run did not print it.
