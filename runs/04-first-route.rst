First routed pass
=================

Placement place-C (commit 455009d) went through the back-end stages of
commit b99a353: ``make cts``, ``make route`` and ``make gds`` in
``build/flow``, four threads (eight for detailed routing). This is the first
routed, filled and streamed layout of the design.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - insertion (ns)
     - spread (ns)
   * - clk_core
     - slow
     - 7,769
     - 1.945 to 2.974
     - 1.029
   * - clk_core
     - fast
     - 7,769
     - 1.048 to 1.856
     - 0.808
   * - clk_disp
     - slow
     - 90
     - 1.151 to 1.404
     - 0.253
   * - clk_disp
     - fast
     - 90
     - 0.596 to 0.796
     - 0.200

After the tree and its repair, setup was -0.023 ns (TNS -0.045 ns) at the
slow corner and hold +0.030 ns fast, +0.102 ns slow, on the placement
estimate. ``make cts-advance`` measured the macro clock advance against the
earlier of each macro's address and capture registers at 0.42 to 0.68 ns
at the slow corner and 0.19 to 0.30 ns at the fast corner, and macro input
hold before the route stage's repair at -0.183 ns (slow) and -0.070 ns
(fast) on ``shift_field_ram``, positive on the other nine. The script fails
on 17 figures (advance under 0.5 ns or hold under 0), so the advance target
of about 0.7 ns is missed at the fast corner, where the macro branch, being
mostly wire, gains less than the register tree.

Routing
-------

Global routing had no overflow on any layer (usage 36% on Metal2, 39% on
Metal3, 14% on Metal4, 17% on Metal5) and the congestion report is empty,
so no macro channel overflows. Setup on the global-route estimate was
first -8.556 ns, from slews on nets that the router takes around the
macros. ``repair_design`` and ``repair_timing`` on that estimate brought it
to -0.383 ns (TNS -2.216 ns) with hold +0.031 ns fast; the three worst
endpoints are recovery checks on ``u_reset_core.first_stage``, whose reset
pin input comes from the south-west pins. Detailed routing converged in
five passes::

    [INFO DRT-0199]   Number of violations = 15168.
    [INFO DRT-0199]   Number of violations = 2579.
    [INFO DRT-0199]   Number of violations = 1841.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 0.

One antenna repair round followed (2 nets), and ``check_antennas`` then
found no violation. The route stage took 31 minutes.

Extracted timing
----------------

``flow/finish.tcl`` times the extracted layout with one nominal
extraction for both corners: setup -1.930 ns (TNS -40.8 ns) at the slow
corner, hold -0.243 ns fast and -0.143 ns slow. The worst setup paths run
from the tap selector's shared column-select codes to the column select of
each row class::

    Startpoint: u_tap_select.tap_column_select[0]$_DFFE_PN0P_
    Endpoint: u_tap_select.gen_class[0].taps[14]$_SDFF_PP0_
     7    0.320    2.003    1.733    4.310 ^ u_tap_select.tap_column_select[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     5    0.508    3.181    2.635    6.945 ^ fanout13163/X (sg13g2_buf_1)
     6    0.460    2.901    2.505    9.450 ^ fanout13162/X (sg13g2_buf_1)
                                    -1.930   slack (VIOLATED)

The codes are shared by the four row classes, whose column selects sit at
the faces of banks up to 1,500 um apart, and the fan-out buffers that
repair sized on the global-route estimate are far too weak for the routed
wires (0.5 pF, 3 ns slews). The worst hold paths are line-bank address
flops into capture flops of the same bank through the macro
(-0.243 ns fast).

What follows
------------

- A scripted ECO stage on the routed database: the extracted parasitics
  read back, ``repair_design`` and ``repair_timing`` (setup, then hold),
  incremental routing of the touched nets. The slews above are
  electrical violations that repair on real wires removes.
- If the select-code paths still miss, a registered copy of the column
  codes per row class, placed with its class, is the RTL fix; it changes the
  tap selector's structure and goes through the plan review first.
- The macro branch needs more advance at the fast corner, or delay cells on
  the macro inputs where hold is short.
