staghorn24's closure and staghorn24_eco's working runs
======================================================

staghorn24's first full pass (run record 14-staghorn24-first-pass) failed
sign-off on ``rtl``, ``crossings`` and ``record``. ``crossings`` was a name
in the configuration and has passed since. This record covers the ``rtl``
check, fixed at its cause, the placement of the frozen outline, the runs
of record from an empty build folder, and the first runs of the edge ECO
on staghorn24's final database.

The ``rtl`` check
-----------------

The check compares the final netlist with the RTL register by register.
Registers are paired by name. A register without a partner is free on its
side, so a register whose next state reads it cannot be proved equal. The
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
different bits. Undecided: one bit of ``u_warp.vertical_terms``. The list
names 222 more registers as unmatched, such as the shift field's blend
and interpolation registers, whose next states read the unpaired ones.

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
stayed empty). ``scripts/band_report.tcl`` on s24-record's placement, read
as in run record 14-staghorn24-first-pass:

.. list-table::
   :header-rows: 1

   * - region
     - placement density, 1.1 / s24-pass-1 / s24-record
     - global-route usage
     - gcells at 90% or more
     - overflow
   * - middle band
     - 19.5% / 21.9% / 22.8%
     - 52.8% / 52.8% / 52.2%
     - 36 / 97 / 67
     - 0 / 0 / 0
   * - column gap
     - 27.3% / 29.6% / 28.3%
     - 60.0% / 63.4% / 63.4%
     - 7 / 209 / 151
     - 0 / 0 / 0
   * - north channel
     - 22.3% / 21.5% / 19.3%
     - 62.7% / 54.9% / 57.1%
     - 155 / 46 / 160
     - 0 / 0 / 0
   * - south channel
     - 22.8% / 21.4% / 20.8%
     - 63.2% / 58.2% / 57.5%
     - 160 / 184 / 163
     - 0 / 0 / 0

The column gap still carries the class 2 and 3 result buses at 63% use,
with 151 gcells at 90% or more against 209 on the larger die, and no
macro channel overflows. The map of s24-record's global routes, drawn by
``scripts/route_map.py``:

.. image:: ../doc/images/staghorn24_record_route_map.png

Run s24-closure-dev routed with 0 violations after detailed routing and 3
antenna nets before the routed repair.

The runs of record
------------------

Run s24-record-1 (commit 42ebadb) was ``make signoff-staghorn24
SIGNOFF_FLAGS=--record`` in a clean checkout with an empty build folder.
It reached GDS in 1 h 02 min, ran for 2 h 03 min in all, and its sign-off run gave::

    FAIL  crossings    5 of 6 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_out_fifo.read_binary[3] (clk_disp) to u_out_fifo.u_read_pointer_sync.stage[11] (clk_core)
    PASS  rtl          7 of 7 items passed, 2940 s
    SIGNOFF FAIL staghorn24 (not signed off): 28 passed; failed: crossings

The read pointer's merged top bit kept its binary name in this netlist,
and the configuration named only the Gray pointers. It now names
``u_out_fifo.read_binary[3]`` as well, and the check passed alone on the
same database. ``rtl`` passed in the full run, with every register paired.
Run s24-record (commit 96c154c) repeated the build from a new clean
checkout with that entry, the pin-order files of this outline and
``[[rebuilt]]`` entries that compare them. Its final database was
byte-equal to s24-record-1's, and the sign-off command gave::

    PASS  crossings    6 of 6 items passed, 149 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 3010 s
    PASS  gatesim      24 of 24 items passed, 2973 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS staghorn24: 30 passed; not applicable: frozen, levels, faults, record

with the recorded figures, equal to s24-record-1's in every digit, written
to ``runs/signoff.csv``. The routed floorplan and scan check, the scan
shift simulation through all nine chains and the four-state simulation
passed. The layout check and the routed macro clock advance failed as in
s24-record-1 (below). The make also built staghorn24_eco by the ECO stage
as committed then, which fails as run s24eco-a did (below).

.. list-table::
   :header-rows: 1

   * - figure
     - s24-pass-1 (2,790 x 1,860 um)
     - s24-record (2,762 x 1,841 um)
   * - setup, slow corner (sign-off)
     - +0.305 ns
     - +0.900 ns
   * - hold, fast corner (sign-off)
     - +0.056 ns
     - +0.056 ns
   * - placed cells
     - 59,535
     - 58,535
   * - standard-cell area
     - 1,104,957 um2
     - 1,091,512 um2
   * - utilization
     - 51.1%
     - 51.9%
   * - power on the workload
     - 54.57 mW
     - 54.00 mW
   * - static IR drop
     - 0.83 mV
     - 1.06 mV (0.09%)
   * - wire length
     -
     - 3,667 mm
   * - delay cells in front of macro inputs
     - 608
     - 806
   * - smallest routed macro clock advance, slow corner
     - 0.786 ns (bank_o0)
     - 0.458 ns (bank_o2)

Sign-off's worst setup path at the slow corner runs in the matcher,
from ``u_lane0.difference[1]`` to ``u_lane0.sum[14]`` (+0.900 ns). Its
worst hold path is a line-bank scan input at the fast corner, from
``u_line_banks.write_data[326]`` to ``gen_bank[5].captured[5]``
(+0.056 ns), the same kind of path as in release 1.1. The count of 58,535 placed cells lies 2.8% under the
grade's estimate of 60,200 and under the ceiling of 62,000, so the
estimate stands.

The routed layout of run s24-record (Metal2 to Metal5, the ten SRAMs in
orange):

.. image:: ../doc/images/staghorn24_record_layout.png

Macro clock advance and macro-input hold cells
----------------------------------------------

Two of the project's scripts fail on both runs of record::

    FAIL delay cells in front of macro inputs: 806 (planned at most 760), buffers there: 86
    1 macro figures off target (advance below 0.5 ns at the slow corner or hold slack below 0)

The tree stage clocks each macro 1.0 ns ahead of its address and capture
registers on the placement estimate, by padding the macro's branch. It
can delay a branch but not speed one up. The branch to the odd banks of
classes 0 and 2, the farthest from the clock pins, arrives at 1.83 and
1.98 ns at that stage, where the registers arrive at about 2.2 ns, so
the tree builds only 0.39 and 0.23 ns of advance there. This was so in
every staghorn24 run (s24-pass-1, s24-outline, s24-record). After routing
and repair, s24-pass-1's registers at those banks arrived late enough to
give 0.81 ns, while in s24-record they arrive 0.43 ns earlier, which
leaves 0.458 ns at ``bank_o2`` and takes 806 delay cells for the macro
inputs' hold. Hold is met at every macro input at both corners, so the
cost is about 3,200 um2 of delay cells over the plan's count. A fix has
to speed up the macro branch to the far banks or delay their registers'
leaves. One reading was taken at the tree stage from s24-record's
placement: with the branch's buffers 900 and 1,200 um apart instead of
600, ``bank_o2``'s clock arrived at 1.910 and 2.114 ns against 1.982, so
the spacing is not the cause, and the setting was not kept. A second
reading delayed the other side instead: after the padding, each group of
address and capture registers of a macro whose advance stayed under
0.6 ns got a delay gate on its clock leaf (34 gates each at ``bank_o0``
and ``bank_o2``), inserted at the tree stage as useful skew. With
``sg13g2_dlygate4sd1_1`` the two advances came to 0.672 and 0.571 ns, and
with ``sg13g2_dlygate4sd3_1`` to 1.049 and 0.951 ns, on target, with the
tree stage's setup (+0.011 ns) and hold (+0.030 ns) unchanged (runs
s24skew-sd1 and s24skew-sd3, a changed copy of the tree script, not
committed). s24skew-sd3 was then routed: +0.499 ns setup and -0.042 ns
hold before repair, against +0.492 and -0.040 in s24-record, and after
the first repair round +0.496 ns and -0.014 ns at the fast corner, where
s24-record had +0.032 ns. It was stopped there, at the end of the
session, so its delay-cell count and routed advance are not known. The
delay gates then went into the tree stage as a setting of this grade, and
with them both scripts pass on the release runs (run record
16-release-2.0).

staghorn24_eco on the working build (runs s24eco-a to s24eco-d)
---------------------------------------------------------------

The edge ECO was run on a copy of s24-record-1's final database in the
working build, by the released ECO stage with staghorn24's synthesis
settings. Run s24eco-a, signed off with ``signoff run`` (stopped after the
layout checks), failed three items that the released ECO never met:

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst _147205_/Y 9 (at most 8)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
    fail placement: 56 changes: _156705_ (removed), _156831_ (removed), ...

The patch reuses base nets where they already compute what the new
logic needs, and one such net reached nine loads. Chain 0 of this build
ends on a zero-flag register, which the ECO removes, and the chain closed
over it through the buffer of ``scan_out[0]``, which was then swept as a
dead gate. The configuration keeps the placement of every start cell,
and the 55 gates and buffers of the zero flags' cones that the ECO sweeps
count as removed. The ECO stage now moves loads behind a buffer of their
own where the patch passes the fanout limit, keeps a scan output port's
buffer when a chain ends on a removed register, and writes every cell
that it removes to ``reports/eco_removed.txt``, from which the
configuration's ``except`` names the removed cells. On the next run
(s24eco-c) frozen, electrical, equiv, crossings, structure, slack and the
other layout checks passed::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 79 changes
    PASS  electrical   19 of 19 items passed

with 59 cells added (20 ties and one fanout buffer among them), 79
removed and none moved. A second run of the same configuration on it
passed bench, coverage, mutants (29 of 30, 20 of 20 in control),
gate-level simulation, ``rtl``, power (53.84 mW), IR drop, DRC and LVS.
These were partial runs of a working build: its ``goals`` could not be
judged across them, and its pin-order files were not written, so
staghorn24_eco is not signed off until the release run.

Repeatability of the ECO stage. Runs s24eco-a and s24eco-b ran the stage
from the same start database, netlist and settings at 4 threads (7 in
detailed routing). Their DEF, netlist, patch and constraints were equal,
but the databases differed in 9.2 M bytes and the SPEF in 416 lines. A
dump of both databases showed the same cells, wires and guides, with
different object numbers for 17 ties, 35 fillers and one antenna diode,
and the SPEF's name map followed those numbers. New objects take the
numbers that removed ones freed, and the stage swept dead gates in the
order of ``lsort -unique`` over their handles, which hold addresses and
so change from run to run. The sweep now runs in name order. Runs
s24eco-c and s24eco-d, with that change, gave byte-equal databases, DEF,
netlists and patches; their SPEF files differ only in the ``*DATE`` line
that the writer stamps. This is the likely cause of run rebuild-1.1's
difference, where the base revision 1.1's database differed from
release-2's in its bytes but not in its DEF, and the ECO revision built
on it got two more antenna diodes: the routers read objects in number
order. The released revisions are rebuilt with the changed stage in the
next release run, which will show their figures again.

The released revisions' 56 ps hold loss at the slow corner on a line-bank
scan path (run record 12-release-1.1) needs their databases, which this
session did not rebuild, and was not looked at.
