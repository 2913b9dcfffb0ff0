Release 2.0: staghorn24 closed, staghorn24_eco built, both lines signed off (runs release-2.0-a and s24-release)
=================================================================================================================

Release 2.0 adds the 24 frames/s grade to the released line. Four builds
are signed off: staghorn 1.1 and staghorn_eco 1.1, rebuilt from release
1.0's sources by the released ECO stage, and staghorn24 with its edge
ECO revision staghorn24_eco.

The run from one make signoff (release-2.0-a)
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone at commit
c5cda5a with an empty build folder and the lock compared. It builds the
released line on 4 threads (8 in routing) and staghorn24 on 4 (7 in
routing) side by side. The commit put the delay gates of run record 15
into staghorn24's tree stage as a setting (``MACRO_LEAF_DELAY_CELL``,
empty for the released line).

The released line's half passed every check. Both 1.1 revisions gave
SIGNOFF PASS (31 passed, with ``record`` not applicable under
``--record``), and the project's scripts passed on both: the routed
floorplan check, the layout check (54,497 and 54,475 placed cells, 52.2%,
512 delay cells in front of macro inputs, no overflow in a macro channel),
the routed macro clock advance, the scan shift simulation through nine
chains and the four-state simulation. The released line took 3 h 23 min
from the start of the run, on 4 threads (8 in routing) beside staghorn24.

The released line's flow had changed since release-2 in three places: the
placement setting ``PLACE_TIMING_DRIVEN`` (0 for this line, the released
command), the tree stage's ``MACRO_LEAF_DELAY_CELL`` (empty, nothing
inserted) and the ECO stage (dead gates swept in name order, a buffer for
a patch net over the fanout limit, a scan output's buffer kept). The base
revision 1.1's recorded figures came out equal to release-2's in every
row of ``runs/signoff.csv``. The ECO revision's moved by a few ps:

.. list-table::
   :header-rows: 1

   * - staghorn_eco 1.1
     - release-2
     - release-2.0-a
   * - setup, slow
     - +0.284 ns
     - +0.276 ns
   * - hold
     - +0.059 ns
     - +0.058 ns
   * - cell area
     - 1,041,839 um2
     - 1,041,834 um2
   * - placed cells
     - 54,476
     - 54,475
   * - wire length
     - 4,075,423 um
     - 4,075,432 um
   * - power on the workload
     - 43.945 mW
     - 43.942 mW
   * - cells added, moved, removed
     - 99, 0, 122
     - 99, 0, 122

Against release-2's build, the base revision 1.1's netlist and DEF are
equal, and its database differs in its bytes only, as in run rebuild-1.1.
The ECO revision's added cells, their places and its scan chains are
equal (``reports/eco_cells.txt`` and ``reports/scan_chains.txt``). Its
netlist numbers the patch's new nets differently (``eco_edge_net_19`` for
``eco_edge_net_20``, for example), and its DEF differs in the routes of
rerouted nets, and sign-off counts one placed cell fewer. We did not trace
these differences to a line of the changed stage, nor which route moved
the setup figure. The recorded rows of staghorn_eco are
renewed from this run.

staghorn24 of this run reached its final database in 1 h 09 min. Both of
the project's scripts that failed on s24-record passed on it::

    PASS delay cells in front of macro inputs: 625 (planned at most 760), buffers there: 94
    0 macro figures off target (advance below 0.5 ns at the slow corner or hold slack below 0)

The routed advance is now 1.389 ns at ``bank_o0`` and 1.211 ns at
``bank_o2`` (0.458 ns in s24-record), and the smallest of the ten is
0.676 ns at ``bank_o3``. Sign-off setup was +0.923 ns and hold +0.050 ns
at the fast corner. Three other checks failed::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place21251/X 308.7 fF (at most 300)
    FAIL scan chain 5: 1056 flops, clocks {{} clk_core}, from scan_in[5] to scan_out[5]
    fail placement: 2 changes: hold25878 (removed), hold26021 (removed)

``place21251`` is a placement buffer (``sg13g2_buf_1``) that drives two
line-bank write-data registers 360 and 640 um south of it. After the
second repair round its net stood at 288 fF, 96% of the limit, so the
routed repair's long-net step, which only takes drivers over a limit, left
it. In the last round its capacitance grew to 309 fF on the extracted
wires, and no round follows the last.
The step now also takes drivers within ``LONG_NET_MARGIN`` percent of a
slew or capacitance limit, and staghorn24 sets 10. Read on this run's
second-round database, that takes 18 pins, 16 of them cell outputs (two
fanout buffers, eleven placement buffers and three registers) and two
SRAM outputs, which the step skips. The released line keeps 0, which
gives its command unchanged.

The routed floorplan check traced each scan flop's clock back through
buffers, inverters and clock gates, but not through delay gates, so the
flops behind the new delay gates in chains 5 and 7 had no clock. The
tracer now passes delay gates, and on the same database all nine chains
read one clock each.

The ECO revision's configuration names every cell that the ECO removes.
Two of them are hold buffers that the base revision's routed repair put
in front of zero-flag registers, and their names come from the repair's
counter, which moved with the new tree stage (``hold25845`` and
``hold25992`` in s24-record, ``hold25878`` and ``hold26021`` here). The
list is taken from the ECO stage's ``reports/eco_removed.txt`` of the base
build that it names, so it has to be renewed whenever staghorn24's base
database changes. The released revisions' configurations do not keep
placement, so they name only the zero-flag registers, by pattern.

The staghorn24 half of the run was stopped after these readings and run
again at the fixed commit (below).

The released line's build went on, and its figures stand above. In the
same checkout, with those figures committed (fa23f2a, which changes only
``runs/signoff.csv``), ``signoff run --release`` passed for both
revisions, in 64 and 65 minutes while staghorn24's sign-off runs shared
the machine::

    SIGNOFF PASS staghorn: 32 passed; not applicable: levels, faults
    SIGNOFF PASS staghorn_eco: 32 passed; not applicable: levels, faults

staghorn24 and staghorn24_eco (run s24-release)
-----------------------------------------------

``make signoff-staghorn24 SIGNOFF_FLAGS=--record`` ran in a second clean
clone with an empty build folder, started at commit 6f438eb (the
routed-repair margin) while the released line's half of release-2.0-a
went on. Two commits were fast-forwarded into the clone during the run,
each before the file that it changes was first read: the floorplan
check's clock trace during synthesis (d3fd434), and staghorn24_eco's
removed-cell names once its ECO stage had written them and before its
sign-off run started (ab59f69). Every build step of the run is that of
ab59f69. staghorn24 reached its final database in 1 h 21 min, with the
released line's sign-off runs sharing the machine.

The placement, tree and routing stages gave databases byte-equal to those
of release-2.0-a. With the margin the long-net step swapped 39 drivers and
added one buffer in the first repair round (18 swapped without it), swapped
2 in the second, and found none near a limit in the third. Every round ended with no slew or capacitance
pin over its limit, and the last at +0.484 ns setup and +0.030 ns hold
on the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - staghorn24
     - s24-record
     - s24-release
   * - setup, slow (sign-off)
     - +0.900 ns
     - +0.923 ns
   * - hold (fast)
     - +0.056 ns
     - +0.050 ns
   * - delay cells in front of macro inputs (at most 760)
     - 806
     - 625
   * - routed advance at bank_o2 (at least 0.5 ns)
     - 0.458 ns
     - 1.208 ns
   * - routed advance at bank_o0
     - 0.599 ns
     - 1.359 ns
   * - placed cells
     - 58,535
     - 58,540
   * - cell area
     - 1,091,512 um2
     - 1,092,107 um2
   * - utilization
     - 51.9%
     - 51.9%
   * - power on the workload
     - 54.00 mW
     - 54.08 mW
   * - IR drop
     - 1.06 mV
     - 1.05 mV
   * - sign-off
     - PASS, 30 passed
     - PASS, 30 passed

The worst setup path at the slow corner is again in the matcher, from
``u_lane6.difference[1]`` to ``u_lane6.sum[13]`` (+0.923 ns). The worst
hold path is in the warp at the fast corner, from
``gen_entry[0].gen_lane[3].lane_data[5]`` to ``gen_lane[2].lane_data[5]``
(+0.050 ns, both modes). The project's
scripts all passed: the routed floorplan check (chains 1,055 to 1,056),
the layout check (58,540 placed cells against the estimate of 60,200 and
the ceiling of 62,000, 51.9%, 625 delay cells, no overflow in a macro
channel), the routed macro clock advance (no figure off target, the
smallest 0.677 ns at ``bank_o3``), the scan shift simulation and the
four-state simulation.

.. image:: ../doc/images/staghorn24_layout.png

The routed layout of s24-release (Metal2 to Metal5, the ten SRAMs in
orange).

staghorn24_eco was made from that final database by the edge ECO stage
(22 min). Of the 44 registers whose logic the patch changes, it kept 20
and removed the 24 zero flags, which are constant under edge replication,
with their clock sinks and the 55 dead gates and buffers of their cones.
It added 59 cells and moved none: 37 gates of the edge logic (21 ``or2``,
9 ``and2``, 4 ``nor2b`` and 3 ``nor2``), 20 ties, one fanout buffer for a
patch net over the fanout limit and one delay cell for the chain balance.
37 scan flops were restitched into a neighbouring chain to balance the
chains again (lengths 1,052 to 1,053). 259 nets changed, and the wires of
220 were destroyed and routed again. No flop was added.

.. image:: ../doc/images/staghorn24_eco_area.png

The ECO's cells in staghorn24's layout around the tap selector, gates in
red and ties in blue (run s24-release).

Sign-off timing before and after the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - staghorn24
     - staghorn24_eco
   * - setup, slow
     - +0.923 ns
     - +0.198 ns
   * - hold (fast)
     - +0.050 ns
     - +0.050 ns
   * - shift setup, slow
     - +6.864 ns
     - +6.864 ns
   * - placed cells
     - 58,540
     - 58,521
   * - cell area
     - 1,092,107 um2
     - 1,090,737 um2
   * - power on the workload
     - 54.08 mW
     - 53.93 mW

The ECO's worst setup path runs from the warp's
``tap_source_column[2]`` through the column-select logic and one of the
new ``or2`` gates into ``u_tap_select.column_select_pending[10]``
(+0.198 ns). The ECO stage's own estimate on the base parasitics read
-0.002 ns on the same path, 0.2 ns below sign-off. The frozen check passed with the base's clock tree, pins, pin order,
outline and the placement of every start cell, and 79 listed changes.

The first sign-off run of staghorn24_eco in s24-release was killed by the
kernel's out-of-memory handler after 27 minutes, with every check that had
finished passing, while the released line's ``--release`` runs shared the
machine. It was run again alone in the same checkout (``make
staghorn24-revision-signoff-run REVISION=staghorn24_eco
SIGNOFF_FLAGS=--record``); its project scripts had already passed (the
routed floorplan check, the layout check with 58,521 placed cells, the
routed macro clock advance, the scan shift simulation and the four-state
simulation).

Release bars of the 24 frames/s grade
-------------------------------------

With staghorn24's figures committed in the same checkout (83d5e2a, which
changes only ``runs/signoff.csv``), ``signoff run --release`` passed in
52 minutes::

    SIGNOFF PASS staghorn24: 31 passed; not applicable: frozen, levels, faults

staghorn24_eco's figures were committed after its repeated sign-off run
(3b26c58), and its ``--release`` run then passed in 28 minutes in the
same checkout::

    SIGNOFF PASS staghorn24_eco: 32 passed; not applicable: levels, faults

The released ECO revision's hold loss
-------------------------------------

Run record 12 left one figure untraced: in staghorn_eco 1.1 the worst
hold path in shift mode at the slow corner, the line-bank scan input from
``write_data[416]`` to ``bank_address[17]``, has +0.120 ns, against
+0.183 ns on the same path in the base revision 1.1. We read both
revisions' sign-off timing reports and parasitics from run release-2. The
data path and the capture clock agree within 4 ps. The launch clock does
not::

    base  clkbuf_2_2_0_clk_core/X  524.0994 fF  clkbuf_leaf_20_clk_core/X  0.6687 ns  at 1.6820
    ECO   clkbuf_2_2_0_clk_core/X  477.9929 fF  clkbuf_leaf_20_clk_core/X  0.6112 ns  at 1.6237

The wires of ``clknet_2_2_0_clk_core`` are the same in both DEF files, so
the clock tree was kept. In the base revision's parasitics that net has a
coupling capacitance of 58 fF to ``net12477``, a reset fanout net that ran
beside it and reached ``u_tap_select.tap_column_zero[5]``. The ECO removes
that register, so the net's pins change and the ECO stage routes it
again, on another track. The coupling goes, and the clock branch to line
bank 6's write-data gate arrives 58 ps earlier, and with it the launch of
``write_data[416]``. Sign-off counts coupling as capacitance to ground, so
it was the base revision's figure that a neighbouring wire had delayed.
The ECO is not at fault, and hold stays met. The frozen check holds the
clock tree's cells and wires but not the wires beside them, so an ECO can
move a clock arrival by a few tens of ps in this way.

Repeatability of the ECO stage
------------------------------

Run record 15 found why two ECO runs from one start gave equal DEF but
different databases (dead gates swept in the order of their handles'
addresses) and fixed it. In the release runs, staghorn24's placement, tree
and routed databases of release-2.0-a and s24-release are byte-equal, so
those stages repeat at their pinned thread counts from a clean checkout.
The ECO stage was not run twice on s24-release's base, and its
repeatability rests on the two runs of run record 15 (s24eco-c and
s24eco-d, byte-equal databases, SPEF differing only in its date line).
The released revisions rebuilt here differ from release-2's for the
reasons above, since their ECO stage changed between the two runs.

Not run or not checked
----------------------

- Release 2.0 was not built by one ``make signoff`` at one commit with all
  four builds passing. The released line's figures come from
  release-2.0-a (c5cda5a) and staghorn24's from s24-release (ab59f69).
  The commits between them change only what staghorn24 reads (the routed
  repair's margin, whose default leaves the released command as it was),
  the floorplan check's clock trace and staghorn24_eco's list of removed
  cells.
- The ``rtl`` check passes on both staghorn24 revisions, but one compare
  point of 28,471 (28,423 on the ECO revision),
  ``u_warp.vertical_products[24]``, rests on 20,000 random cycles and not
  on a proof, as in s24-record. The released revisions have no such point.
- The ECO stage was not run twice on s24-release's base.
- Mutant 18 survives in every build, as before.
