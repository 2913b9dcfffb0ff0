Third pass: frozen RTL on the derived outline (run pass-3)
==========================================================

Run pass-3 is ``make signoff`` from a clean checkout of commit 70a0c4a: the
frozen RTL (column codes registered once before their row-class copies), the
die of 2,729 x 1,819 um derived from pass-2, and a macro clock advance of
1.0 ns in place of 0.8. Threads as in pass-2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - step (run pass-3)
     - setup WNS / TNS, slow (ns)
     - hold WNS fast / slow (ns)
   * - placement
     - -0.002 / -0.002
     - +0.064 / +0.250
   * - clock tree
     - -0.244 / -0.528
     - +0.030 / +0.031
   * - global route, after repair
     - -0.585 / -1.889
     - +0.021 / +0.085
   * - routed, extracted
     - -3.226 / -22.623
     - -0.083 / -0.039
   * - repair round 1
     - -2.009 / -94.765
     - -0.080 / +0.078
   * - repair round 2
     - -2.050 / -38.208
     - +0.032 / +0.066
   * - sign-off
     - -1.973 (21 endpoints); recovery -1.338 (56)
     - met

The registered column codes cleared the tree-stage miss of pass-2 (-0.657 to
-0.244 ns). The larger advance cut the tree stage's hold buffers from 1,289
to 1,095, and the delay cells in front of macro inputs from 832 to 613
(``scripts/check_layout.tcl`` on ``5_cts.odb``), within the planned 760.
Routed utilization came to 52.2% (54,490 cells, 1,042,872 um2).

The sign-off command opened slack, clocks (one register at 175 ps of clock
slew at typical) and electrical, and failed antenna (3 nets).

Diagnosis
---------

The routed miss is new. The placer pulled the column-select result
registers of row classes 2 and 3 (``u_tap_select.gen_class[2|3].taps``) out
of their channels toward the row-bank select in the middle band. The select
gate in the south channel then drove the register across class 1's banks
through the column gap::

  _81944_/Y (sg13g2_a221oi_1)   cap 474 fF  slew 9.130  delay 6.803
  u_tap_select.gen_class[3].taps[47]$_SDFF_PP0_/D

Neither the route stage nor the routed repair mended that net, and
sign-off read -1.973 ns on it. The plan puts these registers in the
channels, with their results running down the column gap, so placement now
moves each of them onto the gate that drives it before scan stitching
(commit 2bbfb46). Recovery from ``u_reset_core.second_stage`` to the
column-code copies in the channels missed by 1.338 ns on the same kind of
long net.

The same commit keeps the route stage and the repair from inserting
sg13g2_buf_1 and buf_2, runs three repair rounds and up to three antenna
rounds. Splitting wires at 600 um in the repair was tried on a copy of
pass-2's routed database and made setup worse (1,223 buffers in one round,
-5.5 ns), so it is not used.

Run pass-4 (commit 2bbfb46) confirmed the register move (128 registers
moved, placement -0.002 ns, clock tree -0.092 ns, global route after repair
-0.476 ns) and was stopped after its first repair round, for the reason
given in the record of the final pass.
