Clock tree and the macro clock branch
=====================================

The clock tree stage (``flow/cts.tcl``, ``make cts``) was developed on a
copy of placement A (10 multipliers, 61,487 placed cells, setup WNS
-0.556 ns at placement, see the record of the first placements) and then
run unchanged on placement C. Arrivals are the mean of the early and late
arrival of the rising edge, measured on the placement estimate with
propagated clocks, unless a figure says it comes from global routing.

Register tree
-------------

We first ran the tree builder with the macros detached and varied only the
buffer distance (leaf clusters of 8 sinks within 100 um).

.. list-table::
   :header-rows: 1

   * - buffer distance
     - clk_core insertion, slow
     - spread, slow
     - clock buffers
   * - 100 um
     - 2.48 to 3.04 ns
     - 0.56 ns
     - 2,739
   * - 200 um
     - 2.09 to 2.53 ns
     - 0.44 ns
     - 2,140
   * - 400 um
     - 1.81 to 2.37 ns
     - 0.57 ns
     - 1,977

At 100 um the trunk of the register tree was a string of fifteen
``sg13g2_buf_16`` at 0.12 ns each. We use 400 um. ``-balance_levels`` and
``-sink_clustering_levels 2`` changed nothing.

The tree builder lets the root of a small gated subtree drive all of its
leaf buffers. At 400 um, 30 nets drove 16 loads and 2 drove 32, against the
kit's fanout limit of 8. The stage splits every clock net with more than 8
loads into groups of four behind new buffers, by position. Leaves take at
most 7 sinks, so that each keeps a free load for the tap-select change, and
dummy loads are switched off.

Macro branch
------------

Left on the clock net, the macros were balanced with their registers like
any other sink (advance -0.07 to +0.12 ns at the slow corner). The stage now
detaches the ten ``A_CLK`` pins before the tree is built and drives them from
a branch of its own, then adds ``sg13g2_buf_2`` at each pin until the macro
is clocked 0.8 ns ahead of the earlier of its address and capture register
groups at the slow corner. That target leaves about 0.5 ns at the fast
corner, where the branch, being mostly wire, gains less than the tree.

The first branch ran up the column gap from the clock pin with a buffer
every 400 um and one at each tap. ``block_ram`` got only 0.18 ns of advance,
so the trunk lost its tap buffers and the spacing went to 600 um (0.40 ns),
and the upper macros got a trunk of their own (0.58 ns). On the placement
estimate that branch looked right, but global routing did not:

::

  macro_clock_upper_root16907/X      0.356 pF   0.222 ns
  macro_clock_upper_trunk_016908/X   0.188 pF   0.745 ns
  macro_clock_branch_0_..._bank_o2   0.058 pF   0.875 ns
  u_line_banks.bank_o2.u_sram/A_CLK             2.729 ns
  u_line_banks.bank_address[26]/CLK             2.000 ns
  hold slack at bank_o2 A_ADDR[8], slow        -1.097 ns

The route guides show why. The column gap above the clock pin is full of
result buses, and the keep-out closes it at mid-height, so the router took
the trunk 860 um west, up a free corridor and back. The trunk now leaves the
gap at the first clear height, runs west to a corridor 40 um west of the
line banks, and climbs there. The branch is slower on the placement
estimate and faster once routed:

.. list-table::
   :header-rows: 1

   * - macro
     - advance, placement estimate, slow / fast
     - advance, global route, slow / fast
   * - block_ram
     - 0.55 / 0.22
     - 0.81 / 0.42
   * - bank_e0 to e3
     - 0.63 to 0.82 / 0.24 to 0.47
     - 0.92 to 0.93 / 0.49 to 0.59
   * - bank_o0, o2
     - 0.30 to 0.36 / 0.04 to 0.09
     - 0.67 to 0.68 / 0.36 to 0.37
   * - bank_o1, o3
     - 0.71 to 0.80 / 0.33 to 0.41
     - 0.91 to 1.08 / 0.50 to 0.63
   * - shift_field_ram
     - 0.77 / 0.49
     - 0.81 / 0.52

The pads are chosen on the placement estimate, so the far banks (o0, o2)
get none and the near ones are padded for an advance that grows by 0.1 to
0.3 ns once routed. Since a larger advance only eases macro input hold and
the read path, and address setup has 5 ns to spare, we leave it so.

Timing repair
-------------

Setup repair took the 161 failing endpoints from -0.759 to -0.009 ns, then
hold repair and legalization gave back 0.36 ns. A second setup pass after
legalization made it worse (-0.733 ns). The path showed the cause: more than twenty
``rebuffer*`` cells of ``sg13g2_buf_1`` in series on one branch of the
unpacker's slope logic, 0.1 ns each. The stage removes every rebuffer that
drives or is driven by a single rebuffer, before hold repair.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS slow
     - setup TNS slow
     - hold WNS fast / slow
   * - before repair
     - -0.759
     - -21.6
     -
   * - after setup repair
     - -0.009
     - 0.0
     -
   * - after hold repair and legalization, no chain removal
     - -0.398
     - -1.928
     - 0.030 / 0.056
   * - the same with a second setup pass
     - -0.733
     - -1.742
     - 0.030 / 0.041
   * - chains removed (286 cells), hold repair (688 buffers)
     - -0.320
     - -1.582
     - 0.030 / 0.044

The remaining paths start at ``u_unpacker.parse_state[5]`` and end at the
lane slope registers, as they did at placement.

Final figures of the stage
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - placement A (run cts-A4)
     - placement C (run cts-C)
   * - setup WNS / TNS, slow (ns)
     - -0.320 / -1.582
     - -0.023 / -0.045
   * - hold WNS fast / slow (ns)
     - +0.030 / +0.044
     - +0.030 / +0.102
   * - clk_core insertion, slow (ns)
     - 1.782 to 2.354, mean 2.177
     - 1.945 to 2.974, mean 2.232
   * - clk_core insertion, fast (ns)
     - 0.989 to 1.425, mean 1.252
     - 1.048 to 1.856, mean 1.225
   * - clk_disp insertion, slow (ns)
     - 1.142 to 1.471, mean 1.387
     - 1.151 to 1.404, mean 1.333
   * - macro advance, slow (ns)
     - 0.30 (bank_o2) to 0.82
     - 0.46 (bank_o2) to 0.83
   * - macro advance, fast (ns)
     - 0.04 (bank_o2) to 0.49
     - 0.04 (bank_o2) to 0.42
   * - setup endpoints repaired
     - 161
     - 45
   * - rebuffer cells removed
     - 286
     - none found
   * - hold buffers
     - 688
     - 287
   * - run time, 4 threads
     - 235 s, 1.0 GB
     - 148 s, 0.8 GB

On placement C a few clk_core registers arrive 0.6 ns after the rest, so
the spread is 1.03 ns at the slow corner. We have not yet traced which
subtree they hang on.

Open points
-----------

- ``scripts/macro_clock_advance.tcl`` estimates parasitics before it
  propagates the clocks, so the clock nets carry no wire and every arrival
  it reports on a built tree is about 0.9 ns early. On this database it
  reported register arrivals of 1.25 ns where the stage measures 2.18.
- Global routing stretches some leaf nets of the tap selector's gated
  subtrees (0.31 pF, 0.74 ns on one leaf), so the register spread grows
  from 0.57 ns on the placement estimate to about 1.5 ns at global route.
  Their registers are spread over the middle band by placement.
