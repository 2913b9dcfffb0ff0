Final pass of the base revision (runs pass-4, pass-5 and pass-6)
================================================================

Three runs followed the third pass. Each changed only stages from
placement on, so the RTL and the outline stayed those of the freeze.

Run pass-4
----------

Pass-4 is ``make signoff`` from a clean checkout of commit 2bbfb46, with the
class 2 and 3 column-select registers moved onto their drivers and with
sg13g2_buf_1 and buf_2 held back from the route stage and the routed repair.
Placement moved 128 registers and closed at -0.002 ns, the tree stage at
-0.092 ns, and global routing after repair at -0.476 ns. Extracted, the
routed layout read -1.546 ns, all of it recovery through the reset trees.

Its first repair round made setup worse (-3.047 ns). With the two small
buffers held back, the repair took the delay cell sg13g2_dlygate4sd3_1 as
its smallest buffer and drove up to 0.61 pF with it::

  hold17321/X    (sg13g2_dlygate4sd3_1)  cap 0.246  slew 1.549  delay 1.870
  fanout17726/X  (sg13g2_dlygate4sd3_1)  cap 0.588  slew 3.698  delay 3.048
  fanout17725/X  (sg13g2_dlygate4sd3_1)  cap 0.609  slew 3.823  delay 4.001
  u_block_buffer.memory_write_data[13]$_DFF_P_/D     -3.047 slack

The run was stopped there. The repair now holds delay cells back until hold
repair (commit 1fc172f).

Run pass-5
----------

Pass-5 is ``make signoff`` from a clean checkout of commit d4786e4, which
added the clock-slew rule to the repair. Its stages up to routing are the
same as pass-4's, and so were its figures. It was stopped in its first
repair round once the delay-cell fault above was found. On its routed
database the recovery miss was traced to seven sg13g2_buf_1 and buf_2
buffers of the core reset tree (up to 0.46 pF, 2.9 ns of slew); swapping
them for sg13g2_buf_8 in a scratch session, before any rerouting, took the
worst recovery from -1.546 ns to +1.834 ns. The repair now does that
(commit e8b2b0c).

Run pass-6
----------

Pass-6 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
commit 1fc172f, into whose build folder the synthesis, floorplan, grid,
placement, tree and routed databases of pass-5 were copied first. No script
of those stages changed between d4786e4 and 1fc172f, so make started at the
routed repair.

.. list-table::
   :header-rows: 1

   * - step (run pass-6)
     - setup WNS / TNS, slow (ns)
     - hold WNS fast / slow (ns)
     - slew / capacitance violations, slow
   * - routed, extracted (pass-5)
     - -1.546 / -23.699
     - -0.021 / +0.017
     - 175 / 99
   * - repair round 1
     - -0.169 / -0.748
     - +0.034 / +0.091
     - 8 / 11
   * - repair round 2
     - -0.124 / -0.275
     - +0.034 / +0.092
     - 5 / 8
   * - repair round 3
     - -0.124 / -0.262
     - +0.034 / +0.091
     - 5 / 8
   * - sign-off
     - recovery -0.099 (2 endpoints); setup +0.245
     - +0.062 (fast, both modes)
     - 5 / 7

Round 1 upsized 7 reset-tree buffers, put a buffer on 4 clock nets, inserted
101 buffers and 57 hold buffers. Routed utilization is 52.2% (54,438 cells,
1,044,060 um2), with 611 delay cells in front of macro inputs.

Sign-off
--------

The timing that sign-off read, worst path of each clock, mode and check::

  func  setup slow  clk_core  u_matcher.block_row[0][3]  -> u_matcher.u_lane7.difference[13]        +0.2454
  func  setup slow  clk_disp  m_axis_tready              -> u_out_fifo.read_gray[1]                  +4.0979
  func  hold  fast  clk_core  u_matcher.gen_surface[5].row_sums[133] -> gen_surface[4].row_sums[13]  +0.0622
  func  hold  fast  clk_disp  u_axis_out.m_axis_tvalid   -> u_axis_out.m_axis_tlast                  +0.0722
  shift setup slow  clk_core  scan_in[5]                 -> u_matcher.gen_surface[3].row_sums[29]   +26.7787
  shift setup slow  clk_disp  u_axis_out.m_axis_tdata[61] -> scan_out[8]                           +27.4230
  shift hold  fast  clk_core  u_matcher.gen_surface[5].row_sums[133] -> gen_surface[4].row_sums[13]  +0.0622
  shift hold  fast  clk_disp  u_axis_out.m_axis_tvalid   -> u_axis_out.m_axis_tlast                  +0.0722

The only timing miss is recovery from the core reset pin::

  fail recovery/func/slow_1p08V_125C: -0.09904 ns (at least 0), rst_core_n to
  u_reset_core.second_stage$_DFF_PN0_/RESET_B; 2 of 682 endpoints miss

The pin's 6.0 ns input budget counts from the mean clock arrival at the
registers, about 2.4 ns at the slow corner, and the bound on an asynchronous
input is one clk_core period. That leaves about 0.3 ns for the input buffer,
the wire and the synchronizer's recovery time. The tree's mean latency is
the lever (six balancing buffers at its root make 0.66 ns of it), and no
change to it was tried in this pass.

Also open in this run: 5 pins over slew on two-pin nets from the south
channel to the middle band (_72530_/C, 3.035 ns against 2.507), 7 over
capacitance (class 2 column-select registers and fan-out buffers, up to
632 fF against 600), and one antenna net (net17853, ratio 252.5 against
200). The repair did not buffer those two-pin nets, and the cause was not
found. The clocks check passed on every pin; it reported only that the
pending row for clock slew had nothing left under it.

The command gave::

  SIGNOFF FAIL staghorn (not signed off): 24 passed; failed: antenna, clocks;
  open: slack, electrical; not applicable: lock, frozen, rebuilt, levels,
  faults, record

DRC, LVS, IR drop, grid, routing, crossings, equivalence, gate-level
simulation, the RTL comparison, coverage, mutants, power (44.29 mW) and the
throughput goal passed. ``--record`` renewed ``runs/signoff.csv`` from this
run, and ``signoff/pending`` now drops the clock-slew row and lists the
antenna net. Of the project's scripts, the floorplan check on the placed
and on the routed layout, the routed macro advance (no figure off target),
the scan shift simulation through all nine chains and the four-state
simulation of the final netlist passed; the layout check failed only on the
placed-cell count. The whole target took 1 h 35 min from the routed
database.
