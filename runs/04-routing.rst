Routing, fill, GDS and the first sign-off
=========================================

These runs take the clock tree of placement C (run cts-C) through
``make route``, ``make gds`` and ``make views``, then through the full
sign-off. Routing ran at 4 threads, and detailed routing at 8.

Global route
------------

Global routing met the plan with layer adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 on Metal4 and Metal5. Overflow is zero on every layer, so it
is zero in every macro channel too, and the congestion report is empty.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          288746        103889           35.98%             0 /  0 /  0
  Metal3          505411        199216           39.42%             0 /  0 /  0
  Metal4          709504         96408           13.59%             0 /  0 /  0
  Metal5          866906        147938           17.07%             0 /  0 /  0
  Total          2370567        547451           23.09%             0 /  0 /  0

Timing on the global-route estimate was far worse than after the tree
(setup WNS -8.556 ns, TNS -619 ns, hold -0.559 ns fast). Global routing
found 123 slew and 70 capacitance violations, mostly on the tap selector's
select fanout, which it takes around the line banks. Repair inserted 236
buffers on 184 nets, repaired 278 setup endpoints (22 buffers) and added 249
hold buffers. The stage therefore repairs slew, capacitance, setup and hold
once more on that estimate, with incremental routing of the moved cells.

.. list-table::
   :header-rows: 1

   * - step (run route-C)
     - setup WNS / TNS, slow (ns)
     - hold WNS fast / slow (ns)
   * - after the tree (cts-C)
     - -0.023 / -0.045
     - +0.030 / +0.102
   * - global route, before repair
     - -8.556 / -619.151
     - -0.559 / -0.533
   * - global route, after repair
     - -0.383 / -2.216
     - +0.031 / +0.183
   * - extracted after fill (finish stage, nominal RC)
     - -1.930 / -40.844
     - -0.243 / -0.143

Antenna repair before detailed routing added 172 jumpers and 180 diodes.

Detailed route
--------------

Detailed routing converged in each pass, so no run was stopped:

::

  [INFO DRT-0199]   Number of violations = 15168.
  [INFO DRT-0199]   Number of violations = 2579.
  [INFO DRT-0199]   Number of violations = 1841.
  [INFO DRT-0199]   Number of violations = 29.
  [INFO DRT-0199]   Number of violations = 0.

``check_antennas`` then found 27 nets, and two rounds of diodes and routing
(57 and 8 diodes) left none. The routed design has 3,951,608 um of wire and
390,750 vias, no router violation and no antenna violation. The stage took
1,855 s and 5.1 GB. Fill, the final database and the GDS took under a
minute, and the five view sessions 2 minutes 16 s.

An earlier route of placement A also reached zero violations, but its
database was lost. The route script had been edited while the run was
reading it, so OpenROAD failed on a broken line after ``write_db`` and make
deleted the target. OpenROAD reads a script as it goes, so a flow script is
never edited while a stage runs.

Sign-off
--------

``signoff run`` on this layout, with a copy of the configuration that names
the databases of this run (build/signoff/full):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - slack, setup func slow
     - fail
     - -2.766 ns, 105 endpoints, tap selector select fanout
   * - slack, recovery func slow
     - fail
     - -0.702 ns, 21 endpoints, core reset fanout
   * - slack, hold, both modes, three corners
     - fail
     - -0.143 to -0.192 ns, 1 to 5 endpoints, scan inputs of the line-bank
       capture registers
   * - electrical, slew and capacitance
     - fail
     - 610 fF against 300 on repair buffers, 3.9 ns against 2.5 ns at the
       slow corner, SRAM A_DIN slew 1.09 ns against 0.48 at typical
   * - clocks, clock-pin slew at typical
     - fail
     - 510 ps against 150 at u_reset_disp.second_stage, 3 pins
   * - crossings
     - fail
     - two unlisted crossings, the top bits of the FIFO pointers
   * - lock, design, size, structure, placement, antenna, equiv, grid,
       coverage, parasitics, corners, routing, bench, constrained, sdc,
       exceptions
     - pass
     -

The decks (drc, lvs), gatesim, mutants, power and ir were still running
when this record was written.

The setup, recovery and slew failures share one cause. The extracted load of
the long repair-buffer nets is 3.5 to 4 times the placement estimate
(fanout12815: 0.153 pF estimated, 0.547 pF extracted), while the repair at
global route had brought setup to -0.383 ns on its own estimate.

We then routed the same tree again with 30% slew and capacitance margins and
a 0.2 ns setup margin for the repair at global route (run route-C2). It
added twice the buffers and did not help, so the stage keeps the plain
repair:

.. list-table::
   :header-rows: 1

   * - figure
     - route-C
     - route-C2 (margins)
   * - buffers from slew repair at global route
     - 236 on 184 nets
     - 465 on 358 nets
   * - global route, after repair: setup WNS / TNS (ns)
     - -0.383 / -2.216
     - -0.349 / -0.841
   * - global route, after repair: hold fast / slow (ns)
     - +0.031 / +0.183
     - -0.148 / +0.065
   * - extracted: setup WNS / TNS, slow (ns)
     - -1.930 / -40.844
     - -2.252 / -23.256
   * - extracted: hold fast / slow (ns)
     - -0.243 / -0.143
     - -0.243 / -0.146
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

The worst path of route-C2 shows why margins at global route cannot close
it. A weak gate (``sg13g2_a221oi_1``) drives 0.151 pF towards a tap register
of class 3 that placement put far from its select logic, and takes 2.4 ns.
The remedy is a repair on the extracted parasitics after routing, with an
incremental route of the changed nets, or placement that keeps each class's
tap registers beside its select logic. Neither has been run yet.

The clock-pin slew failure has its own cause. Both reset synchronizer flops
of clk_disp sit at the south edge by their reset pin, 870 um from the FIFO
registers that share their leaf nets (``clknet_2_0__leaf_clk_disp_regs`` and
``clknet_2_2__leaf_clk_disp_regs``). A buffer beside such far sinks, added
after the tree, should cure it. That is not done yet.

Complete sign-off run
---------------------

A second, complete ``signoff run signoff/staghorn.toml --out
build/signoff/final`` ran on the same routed database finished in
``build/flow`` in 44 minutes (eight cores). It ended SIGNOFF FAIL with 25
checks passed. DRC (2,664 s), LVS, IR drop, antennas, routing, grid,
placement, gate-level simulation of both netlists, equivalence, the RTL
comparison, coverage, mutants, power (42.8 mW on the workload) and the
throughput goal (0.981 of the budget) passed. What failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -2.766 ns (105 endpoints), recovery -0.702 ns (21),
       hold -0.184 ns fast (5), func and shift
     - weak fan-out buffers on the column-select codes; reset tree from
       ``u_reset_core.second_stage``; scan data pins by line-bank address
       flops
   * - electrical
     - 314 pins over slew and 117 over capacitance at the slow corner
     - the same fan-out buffers, and the line banks' shared write-data nets
       (A_DIN slew 1.09 ns at the typical corner)
   * - clocks
     - 509.6 ps clock slew on 3 pins at the typical corner
     - the clk_disp reset synchronizer's clock pins
   * - crossings
     - 2 crossings unlisted
     - the merged top bits of the FIFO pointers; listed since, and
       ``--only crossings`` then passed
   * - record
     - no row in ``runs/signoff.csv``
     - first run; recorded since

Excerpts, slow corner, functional mode::

    Startpoint: u_reset_core.second_stage$_DFF_PN0_
    Endpoint: u_line_banks.bank_address[50]$_DFFE_PN0P_
                                           -0.7019   slack (VIOLATED)    (recovery)
    u_tap_select.tap_column_select[0]$_DFFE_PN0P_/Q to
    u_tap_select.gen_class[0].taps[14]$_SDFF_PP0_/D         -2.7656 ns    (setup)

Hold, fast corner, both modes::

    Startpoint: u_line_banks.bank_address[43]$_DFFE_PN0P_
    Endpoint: u_line_banks.gen_bank[3].captured[31]$_DFF_P_
                                           -0.1838   slack (VIOLATED)

Shift mode setup has 6.55 ns of slack at the slow corner on its worst path
(the output FIFO into m_axis_tdata).

``scripts/check_layout.tcl`` on the same layout: 52,925 placed cells
(against the planned 31,000: fails), utilization 53.5% by the plan's
definition (target 52%, within 2 points: passes), no overflow in any of
the eight macro channels (passes). Clock arrival over all registers spreads
1.34 to 3.44 ns at the slow corner and 0.61 to 1.97 ns at the fast corner
(macros 1.34 to 1.72 and 0.61 to 0.84 ns).
