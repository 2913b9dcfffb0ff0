staghorn24's closure on its frozen outline (runs rtl-a to rtl-l2, s24-closure-dev and s24-record)
===================================================================================================

staghorn24's first full pass (run record 14-staghorn24-first-pass) failed
sign-off on ``rtl``, ``crossings`` and ``record``. ``crossings`` was a name
in the configuration and has passed since. This record covers the ``rtl``
check, fixed at its cause, the placement of the frozen outline, and the
run of record from an empty build folder.

The ``rtl`` check
-----------------

The check compares the final netlist with the RTL register by register.
Registers are paired by name. A register without a partner is free on its
side, so every register whose next state reads it cannot be compared, and
the random runs that stand in for undecided points then part at once. The
first pass's full run reported::

    fail registers: 238 of 8430 registers' next states differ from the RTL
    note: 156 registers of the RTL have no partner: u_shift_field.consumer_state[0], u_shift_field.producer_pair[0], ...
    note: 156 registers of the final netlist have no partner: u_matcher.block_row[0][100], u_matcher.block_row[0][101], ...

Its ``points.txt`` sorts into three groups. Unpaired on both sides: the
matcher's ``block_row`` (112 netlist bits under ``block_row[0][16]`` to
``[127]``, 112 RTL bits under ``block_row[2]`` to ``[8]``), 27 netlist
registers ``u_warp.vertical_table``, the shift field's
``consumer_state``, ``producer_pair``, ``producer_row``, ``final_pair``,
``last_row[9:5]`` and the sign bits of ``point_word``, and the output
FIFO's top Gray and binary pointer bits. Paired by name but different:
``u_matcher.block_row[1][*]``, whose names the two sides give to
different bits. Undecided: one bit of ``u_warp.vertical_terms``. Every
other difference in the list reads one of these registers.

What synthesis did to each group was read from the netlist, from the
synthesis log, and from the check's own reading of the RTL (its Yosys
script in the check's folder, run once by hand to see the register names
that it keeps):

- ``block_row`` and ``window_row`` are unpacked arrays of 16-bit words.
  Synthesis flattened them under names that the check's reading does not
  share.
- ``vertical_table`` is a wire in the RTL: the phase table indexed by the
  registered vertical phase. ``memory_dff`` merged the phase register into
  the table's read port, and the table's output was registered instead,
  so 27 registers have no RTL partner.
- ``point_word``'s sign bits are copies of bits 11, 27, 43 and 59, without
  a reset. Synthesis merged each group into one flop. From a start state
  where the copies differ, the RTL's macro input differs from the
  netlist's, so the check also reported 16 inputs of the shift-field macro.
- ``final_pair`` holds ``last_block[4:1]``, and ``last_row[9:5]`` holds
  ``vertical_limit[9:5]``, loaded every cycle from the same terms.
  Synthesis merged them. The registers that compare against them
  (``producer_pair``, ``producer_row``, ``row``, ``consumer_state``) then
  read a free register in the RTL and could not be paired, and through the
  handshake neither could ``u_warp.issue_row``.
- The top Gray bits of the FIFO pointers and the top bit of
  ``vertical_terms`` are merges of the same kind. The check pairs these
  unaided.

The changes, each run alone with ``signoff run --only rtl`` on a scratch
configuration (the committed one with other file names):

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - RTL registers unpaired
     - netlist registers unpaired
     - macro inputs
   * - s24-pass-1, full run
     - first pass, final
     - 156
     - 156
     - 16 differ
   * - s24-pass-1, alone
     - first pass, final
     - 0
     - 44
     - pass
   * - rtl-a
     - packed arrays, ``-nordff``, ``-nofsm``, flops named after their wires
     - 50
     - 22
     - 16 differ
   * - rtl-e1
     - as rtl-a without ``-nofsm``, the consumer state machine kept in its encoding
     - 50
     - 22
     - not judged
   * - rtl-e2
     - rtl-e1 and point fields
     - 38
     - 26
     - pass
   * - rtl-e3
     - rtl-e2 and frame limits as bit fields
     - 3 (FIFO top Gray and binary bits, ``vertical_terms[27]``)
     - 0
     - not judged
   * - rtl-e4
     - rtl-e3 and the FIFO's top Gray bits taken from the binary counts
     - 1
     - 0
     - not judged
   * - rtl-e5
     - rtl-e4 and ``vertical_terms`` 27 bits wide
     - 0
     - 0
     - not judged
   * - rtl-p3
     - rtl-e3 on its placed database (run s24-closure-dev)
     - 0
     - 0
     - pass, ``rtl`` passes (7 of 7 items)
   * - rtl-l1
     - rtl-p3 without the consumer-state patch, placed
     - 0
     - 0
     - ``rtl`` passes
   * - rtl-l2
     - rtl-l1 with the stock synthesis script, placed
     - 0
     - 0
     - ``rtl`` passes

Runs rtl-a to rtl-e5 read the floorplan database, whose scan flops were
swapped in but not yet stitched: their scan enable and scan data pins
have no driver there. Their pairing figures stand, but their counts of
different registers (7,349 to 8,436) and macro inputs do not, and from
rtl-p3 on the check read placed databases with the chains stitched.
``-nofsm`` was tried first against a recoded ``consumer_state``. The
check's own reading of the RTL recodes that state machine one-hot, so it
was taken out again. The attribute that keeps the state machine's
encoding (rtl-e1), the FIFO pointer change (rtl-e4) and the narrower
``vertical_terms`` (rtl-e5) turned out not to be needed, since the check
passes on rtl-e3's netlist and without the attribute (rtl-p3, rtl-l1), and
all three were dropped. The released
line's synthesis is unchanged, and the grade's settings are in
``flow/staghorn24.mk``. The patches are in ``staghorn24/`` and the plan's
table "Changes after the RTL freeze" gives each one's reason. The
splitting and naming of flops before mapping stays, as the check's
documentation advises for quicker proofs and clearer failures, although
rtl-l2 passed without it.

Two runs of the check alone on s24-pass-1's files gave 337 different
registers and the full run 238, with different partners. On one
netlist, the check alone repeated exactly (rtl-a, twice, the same
``points.txt``). The full run's different pairing is not explained by
anything in the check's output, so the fix was judged by whether any
register stays unpaired, which holds in both, and by the full run of
record below.

Bench on the changed sources
----------------------------

The patches change no cycle. On the final set (commit 42ebadb),
``signoff run signoff/staghorn24.toml --only
lock,design,bench,coverage,mutants`` passed: all sixteen bench items, the
workload at 142,986 cycles (``frame_pair_cycles_1024`` 4,575,552 against
4,800,000, as before), lines 98.56% and branches 97.85%, and 29 of 30
mutants caught (20 of 20 in control logic, survivor 18 as before). ``make
staghorn24-abandon`` passed: both cases pass with the fix and fail without
it, at frame 28 beat 31 and frame 6 beat 1503 as in run s24-bench.

Placement on the frozen outline
-------------------------------

On the derived outline (run s24-outline, run record 14) the worst placed
path ran from the warp's ``issue_column`` to the shift field's
``blend_head`` at -0.125 ns. Read on that placement, the warp's cells lie
around (1,902, 839) um next to the bank columns, and the shift field's
around (698, 394) um in the west zone. The handshake that the warp returns
to the shift field (``pixel_shift_ready``) is combinational, and the shift
field turns it into the load of its blend registers. The path left the warp
on a ``sg13g2_nand4_1`` driving 0.095 pF of wire, 1.43 ns in one stage, and
crossed about 1.2 mm of the band::

    u_warp.issue_column[1]$_DFFE_PN0P_   (2,113, 805)
    _084473_ sg13g2_nand4_1              (2,120, 805)   1.430 ns, 0.095 pF, slew 1.701
    _084487_ sg13g2_nand2_2              (1,619, 794)
    _114426_ sg13g2_nand2_2              (  964, 552)
    _147210_ sg13g2_nand2_1              (  924, 423)
    u_shift_field.blend_head[33]         -0.125 ns

The placer had no timing weights (the released line places without
them). On rtl-a's netlist the placement stage ended at -0.003 ns without
them (run s24-base) and at +0.451 ns with ``-timing_driven`` (run s24-td),
the path from ``issue_column`` to ``blend_head`` at +0.080 and +1.090 ns.
Timing-driven placement is therefore a setting of this grade only
(``PLACE_TIMING_DRIVEN``). On the final netlist it placed at +0.116 ns,
with that path at +1.103 ns, and the worst placed path is now inside the
shift field, from ``first_word`` to ``blend_head``. No register stage was
added to the RTL.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - placed setup
     - issue_column to blend_head
     - after the tree
     - global route, repaired
   * - s24-outline
     - routability-driven
     - -0.125
     - -0.125
     - +0.009
     - -0.054
   * - s24-base
     - routability-driven, rtl-a's netlist
     - -0.003
     - +0.080
     - not run
     - not run
   * - s24-td
     - timing-driven, rtl-a's netlist
     - +0.451
     - +1.090
     - not run
     - not run
   * - s24-closure-dev
     - timing-driven, rtl-p3's netlist
     - +0.376
     - +0.812
     - +0.254
     - +0.015
   * - s24-record
     - timing-driven, final netlist
     - +0.116
     - +1.103
     - +0.011
     - -0.127

The global-route map showed no overflow in any run (the congestion report
stayed empty). s24-closure-dev routed with 0 violations after detailed
routing and 3 antenna nets before the routed repair.
