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

The checks that were still running when this record was written are listed
in the summary of the run.

The setup, recovery and slew failures share one cause. The extracted load of
the long repair-buffer nets is 3.5 to 4 times the placement estimate
(fanout12815: 0.153 pF estimated, 0.547 pF extracted), and the global-route
estimate had been repaired to within 0.4 ns. A second route with 30% slew
and capacitance margins and a 0.2 ns setup margin at global route is run
``route-C2``.
