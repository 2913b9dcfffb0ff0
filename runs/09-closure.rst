Closing the base revision (runs pass-7a, pass-7, reset-A and reset-B)
=====================================================================

Run pass-6 left four classes open at sign-off: recovery from the core reset
pin (-0.099 ns), 5 slew and 7 capacitance pins, one antenna net, and the
placed-cell count in the layout check. This record covers the runs that
closed them and the RTL change made before them.

Runs
----

- pass-7a: ``make signoff`` in a clean checkout of commit 8f65e44 (the
  registered ``mask_ready`` and the first reset constraint below). It was
  stopped in the first repair round, once the repair's causes were known.
- pass-7: the same checkout moved to commit d1332d1, whose only flow change
  is in ``flow/repair.tcl``. ``make signoff`` reran the repair from pass-7a's
  routed database, then finish, views, pin order, sign-off and the scripts.
  Stages up to routing are pass-7a's.
- reset-A and reset-B: ``signoff run --only`` on a final database with the
  SDC changed, to judge the two forms of the reset constraint. Reset-A ran on
  pass-6's layout, reset-B on pass-7's.

Registered mask_ready
---------------------

The line banks decoded ``mask_ready`` from the warp's stage registers
through ``bank_read``, which also drives the address and enable registers
of all eight banks. Pass-2 missed setup by 0.885 ns from there to the
unpacker's beat counter by the west pins. ``mask_ready`` now comes from a
register of its own in the line banks, loaded from the warp's
``bank_read_next`` (review row C5). Every bench run passes, and the
workload still takes 208,523 cycles. In pass-7 the worst setup path out of
that register has 7.0 ns of slack, and the worst one into the beat counter
now starts at the warp's contrast FIFO pointer (+0.739 ns)::

  slack max setup 7.004828 u_unpacker.mask_word[0]$_DFF_P_/SCD   u_line_banks.write_blocked$_DFF_PN0_/Q
  slack max setup 0.738974 u_unpacker.beat_index[8]$_DFFE_PN0P_/D u_warp.head_pointer[0]$_DFFE_PN0P_/Q

Reset pins
----------

The reset pins' 6.0 ns input delay counted from the mean register clock
arrival, about 2.4 ns at the slow corner, while the bound
``set_max_delay -ignore_clock_latency 8.695`` dropped the capture clock's
latency. The whole tree thus fell on the reset path, which kept 0.3 ns.

Two forms were judged on routed layouts:

.. list-table::
   :header-rows: 1

   * - form
     - recovery (slow)
     - other results
   * - pass-6: budget from the mean arrival, bound without the tree
     - -0.099 ns
     -
   * - A: clocked input of the synchronizer, recovery and removal
       checked, no bound (reset-A, pass-6 layout)
     - +1.863 ns
     - removal -0.236 ns at ``u_reset_disp.first_stage`` before hold
       repair; in pass-7, which was built with this form, ``clocks`` failed
       on port skew: ``u_reset_disp.first_stage`` is clocked at 1.771 ns
       against the clk_disp port mean of 1.238 (0.533 ns, at most 0.5)
   * - B: budget from the ideal edge, bound without the tree (reset-B,
       pass-7 layout)
     - +1.006 ns
     - slack, clocks, sdc, constrained and exceptions pass; setup +0.325,
       hold +0.055 ns

With form A the reset pin becomes a clocked port, and its synchronizer
counts as a port register, whose clock must arrive within 0.5 ns of the
mean of the port registers. The clk_disp synchronizer sits by the south
reset pins, far from the display side's other registers, and its clock
comes 0.53 ns late. Form B keeps the reset a bounded asynchronous input, and
launch and capture both leave the tree out, so the 6.0 ns budget and the
2.695 ns inside add up to one period. The sign-off command notes that the
reset pins are timed by the bound alone. Form B is in ``constraints/func.sdc``
from commit 7362751 on.

The tree's mean latency of 2.4 ns was read on pass-6's layout. From the
clk_core pin the register tree runs through seven sg13g2_buf_16 balancing
buffers (``delaybuf_51`` to ``delaybuf_57``) before its first branch. The
tree builder added them to match the register tree to the branch that feeds
the clock gates, whose gated subtrees are longer. The macros hang on a
branch of their own from the pin, padded to 1.0 ns ahead of their register
groups, so the balancing buffers do not serve the macro advance; they keep
the skew between gated and ungated registers low. We left the tree as it is,
since form B no longer charges its latency to the reset pins.

Slew and capacitance
--------------------

The repair's log and the nets of pass-6 gave the cause. ``repair_design``
plans buffers on its own Steiner estimate (``EST-0027``), not on the
extracted wires that the repair reads, and the nets in question had been
routed around a bank row after the rest of the design was in place:

.. list-table::
   :header-rows: 1

   * - net (pass-6)
     - driver
     - pin spread
     - routed length
     - load
   * - ``_32262_``
     - nand2b_2 in the column gap
     - 425 um
     - 2,597 um
     - 0.562 pF, 3.04 ns at the sink
   * - ``taps[2][24]``
     - sdfrbpq_2 in the north channel
     - 898 um
     - 3,187 um
     - 0.633 pF
   * - ``net12127``
     - buf_2 fan-out buffer
     - 1,679 um
     - 3,142 um
     - 0.621 pF

Neither dont_touch nor a fixed wire kept the repair off them, and the
sign-off parasitics were those of the repair's last extraction. The repair
now reads the slew and capacitance violators on the extracted wires after
its timing repair. Each such driver becomes stronger (sg13g2_buf_1, 2 and 4
to buf_8, sdfrbpq_1 to sdfrbpq_2), or gets an sg13g2_buf_8 beside it for its
loads more than 50 um away. In pass-7 the first round found 29 such nets,
swapped 6 drivers and added 6 buffers, and the later rounds found 1 and 0.

Pass-7's sign-off still read one pin over: ``u_line_banks.bank_o0.u_sram/
A_DOUT[60]`` at 64.82 fF against 64. Its capture register had been placed
250 um from the pin, and the repair's own extraction had 64.3 to 65.0 fF on
that net, which its report did not list. Since commit 7362751 every SRAM
output whose net carries more than 90% of the limit gets an sg13g2_buf_4 at
the pin. On pass-7's layout that rule picks five outputs.

Antennas
--------

The open net of pass-6 (``net17853``, ratio 252.5) was made by the repair
itself. Its third round split a net of four register loads and six antenna
diodes, because the diodes count as loads against the fanout limit of 8. The
new net's 282 um Metal2 run reached the ``write_data[102]`` pin with no
diode on Metal2, and the three allowed antenna rounds ran out (6, 2, 1, 1
nets). The repair now takes the diodes off their nets during
``repair_design`` and puts them back after it, and allows five antenna
rounds. In pass-7 the rounds found 34, 9, 4, 3, 0 nets in the first repair
round, 6, 3, 0 in the second and 2, 1, 0 in the third, and sign-off found
no antenna violation.

Placed-cell count
-----------------

The layout check now holds the placed count to the plan's corrected
estimate of 50,500 cells within 10% (the plan, Units and sizes). Pass-7 has
54,393 placed cells, inside 45,450 to 55,550.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - pass-6
     - pass-7
   * - setup, slow (flow, after repair)
     - 
     - +0.123 ns
   * - setup, slow (sign-off)
     - +0.245 ns
     - +0.325 ns (reset-B)
   * - hold, fast (flow, after repair)
     - 
     - +0.030 ns
   * - recovery, slow (sign-off)
     - -0.099 ns
     - +1.006 ns (reset-B)
   * - slew and capacitance pins over (sign-off)
     - 5 and 7
     - 0 and 1
   * - antenna nets (sign-off)
     - 1
     - 0
   * - placed cells
     - 54,438
     - 54,393

Pass-7's sign-off took 44 minutes and gave::

  SIGNOFF FAIL staghorn (not signed off): 25 passed; failed: antenna, slack, clocks, record;
  open: electrical; not applicable: lock, frozen, levels, faults

``antenna`` and ``slack`` failed only because their pending rows had nothing
left under them, ``electrical`` was open on the SRAM output above, ``clocks``
failed on the port skew of form A, and ``record`` on figures that moved since
pass-6 (setup slack, wire length, the exceptions of the reset constraint, and
the new ``die_aspect``). DRC, LVS, IR drop, power (44.13 mW), gate-level
simulation, the RTL comparison, mutants, coverage and the goals passed. Of
the project's scripts, the floorplan check on the placed and routed layout,
the layout check (54,393 cells, 52.2%, 512 delay cells at macro inputs, no
channel overflow), the routed macro advance, the scan shift simulation and
the four-state simulation passed.

The ECO stage ran on pass-7's final database as well (run eco-7, commit
7362751): 58 cells added, none moved, setup +0.122 ns and hold +0.030 ns at
the stage, against +0.123 and +0.030 for the base. Its sign-off gave
``SIGNOFF FAIL staghorn_eco (not signed off): 29 passed; failed: electrical,
record``: ``electrical`` on the base's SRAM output above, and ``record``
because no figures of staghorn_eco had been recorded yet. DRC, LVS, equiv,
rtl, frozen, slack, clocks and the goals passed.

Not judged in pass-7: the form-B constraint through the whole flow and the
SRAM output rule, both first built in the release run.
