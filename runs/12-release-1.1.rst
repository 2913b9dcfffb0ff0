Release 1.1: the flush-cycle beat and the chain balance (run release-2)
=======================================================================

Release 1.0 shipped with two known faults. A configuration header that
abandons an open frame could leave one beat with a wrong tlast, and the ECO
revision's scan chains failed the floorplan check's balance. Release 1.1
fixes both by ECO on release 1.0's routed base database, which the chip has
already integrated, so outline, ports, pin order, macros, grid and clock
tree stay as released.

The fault
---------

The parameter beat that follows a configuration header loads the new
``width_blocks`` at the same edge at which frame control raises ``flush``.
In that cycle the warp still pushes the beat that it completes, and its
tlast compares ``push_word`` with the new width (review row C6). Nothing in
this depends on the multiplier count. Only the chance that a beat completes
in the flush cycle does: one beat every 16 core cycles at 5 multipliers,
every 8 at 10.

The interface document's row on a configuration header while a frame is
open now says which beats of the abandoned frame are sent and what each
carries. The ``abandon`` case runs after ``malformed`` in the same
simulation. It alternates 64 and 96-wide frames, each abandoned after R(1),
with the header placed at every core cycle of two output beats around the
completion of row 1's last beat at 5 multipliers (pauses of 80 to 111 core
cycles after R(1)'s last input beat, the completion falling at 106) and a
window for 10 (36 to 51, completion at 50). Every abandoned beat is checked for
data, tlast and tuser against a prefix of the whole frame.

On the frozen RTL (commit 0e7383c, ``scripts/bench_multipliers.sh``) the
case fails at both counts:

.. list-table::
   :header-rows: 1

   * - MULTIPLIERS
     - result
     - beats that differ
   * - 5
     - fail
     - frame 84 beat 31 (last beat of R(1), 64 wide) and frame 85 beat 47
       (96 wide), both at a pause of 106, tlast 0 where 1 is expected
   * - 10
     - fail
     - frames 28 and 29, the same beats at a pause of 50

Data and tuser matched everywhere. The false tlast that the rule also
allows for (a wider row's beat at the new width's last word) is not
reached by this case, because the warp is past that word before the header
can arrive. Both shipped revisions of release 1.0 carry the fault, and a
build of the frozen sources still does.

The fix
-------

``eco/fix/staghorn_warp.patch`` gates ``beat_push`` with ``flush``, so the
beat completed in the flush cycle is not written. With it the case passes
at 5 and at 10 multipliers, and in the ECO revision's bench. The frozen RTL
and scripts are unchanged, so ``make`` still rebuilds release 1.0's base
database first.

The two revisions are made as two stacked ECOs. Revision fix (the base
revision 1.1) patches release 1.0's final database. Revision eco (the ECO
revision 1.1) starts from fix's final database and adds edge replication.
One ECO with both patch sets was tried first, in development: the patch
search over the joined cones (59 registers, 513 gates) had not proved a
patch after 25 minutes and was stopped, while the fix alone proves at once
and edge replication alone took 9 counterexamples. Both stacked stages
count against release 1.0's database in sign-off's ``frozen`` check.

The fix changes the enables of the output FIFO's write pointer and of its
eight entry clock gates, so the stage now takes each patch set's changed
registers from ``eco/SET/registers.txt`` and treats a clock gate's GATE pin
as its data input. The patch search found no existing net to reuse on time
and copied the new cones, 37 cells in place of 37 dead ones.

Chain balance
-------------

Where the ECO removes registers, ``flow/scan_balance.tcl`` now moves flops
between chains 0 to 7 until they differ by one at most. A flop is taken from
inside a long chain and put between two consecutive flops of another chain
whose scan pins are within 100 um of it, so ports and chain ends stay.
Chain 1 needed eight flops and had only chain 2 near it, so the moves are
planned as a minimum-cost flow over the chains that run near each other,
each move charged 100 um on top of its wire. Every changed scan input below
0.03 ns of hold slack before routing gets a delay cell.

Results
-------

Release-2 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder in a clean checkout of commit ce12154, placed where the sign-off
command finds the locked limits. It ran 3 h 04 min at 4 threads (8 for
detailed routing and sign-off) and exited 0. It rebuilt release 1.0's base
database first. Sign-off's timing checks, run on that database with release
1.0's configuration, gave setup +0.27458 ns and hold +0.059631 ns, release-1's
recorded figures. The command gave::

  SIGNOFF PASS staghorn: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS staghorn_eco: 31 passed; not applicable: levels, faults, record

The ECO stages, from each stage's log and sign-off's ``frozen`` check
against release 1.0's base database:

.. list-table::
   :header-rows: 1

   * - figure (run release-2)
     - staghorn 1.1
     - staghorn_eco 1.1
   * - cells added
     - 37 (the fix's cones)
     - 99: the fix's 37, then 38 gates, 20 ties and 4 delay cells
   * - cells moved
     - 0
     - 0
   * - cells removed
     - 37 dead gates
     - the fix's 37, then 24 zero-flag registers and 61 dead gates
   * - clock sinks
     - none added or removed
     - 24 removed (the zero-flag registers), none added
   * - ``eco_cells_touched`` (at most 200)
     - 37
     - 99
   * - scan chains 0 to 7
     - 1,033 to 1,034, as released
     - 1,030 to 1,031 after 26 moves

Sign-off's slack before and after, in ns, at the corner that binds. Before
is release 1.0's base database, the start of both ECOs, as rebuilt in
release-2 and timed with release 1.0's configuration. Release-1 kept only the
worst figures of staghorn_eco 1.0 over both modes (setup +0.275, hold +0.060).

.. list-table::
   :header-rows: 1

   * - check, mode, corner
     - release 1.0 base
     - staghorn 1.1
     - staghorn_eco 1.1
   * - setup, func, slow
     - +0.275
     - +0.275
     - +0.284
   * - recovery, func, slow
     - +1.327
     - +1.325
     - +1.319
   * - hold, func, fast
     - +0.060
     - +0.060
     - +0.059
   * - setup, shift, slow
     - +6.516
     - +6.516
     - +6.516
   * - hold, shift, fast
     - +0.060
     - +0.060
     - +0.059
   * - hold, shift, slow
     - +0.176
     - +0.176
     - +0.120

The fix leaves every figure but recovery (2 ps) where it was. In the ECO
revision the worst hold path in both modes and at every corner is the
line-bank scan input from ``write_data[416]`` to ``bank_address[17]``, at
+0.059 ns fast and +0.120 ns slow. Neither flop was moved or restitched,
and the two are neighbours in the chain in both revisions. The path lies
beside the edge logic's changed cells, and we did not trace the cause of
its 56 ps loss at the slow corner. In the base revision 1.1 the worst hold
is still the matcher scan path of the start.

The project's scripts passed on both revisions: the routed floorplan check
(with ``PASS chains 0 to 7 are balanced (lengths 1031 1030 1031 1031 1030
1031 1031 1031)`` on the ECO revision), the layout check (54,497 and 54,476
placed cells, 52.2%, no overflow in a macro channel), the routed macro
clock advance (no figure off target), the scan shift simulation with each
revision's chain order and the four-state simulation with each revision's
bench.

.. image:: ../doc/images/fix_area.png

The fix's 37 cells (red), most of them east of the keep-out beside the
output FIFO's write side, run release-2.

.. image:: ../doc/images/eco_area.png

The ECO revision's cells, run release-2: the fix's cells, the edge
replication's gates (red) and ties (blue) around the tap selector, and the
chain balance's four delay cells.


Release bars
------------

With ``runs/signoff.csv`` from release-2 in the same checkout,
``signoff run --release`` passed for both configurations, in 27 and 26
minutes::

  SIGNOFF PASS staghorn: 32 passed; not applicable: levels, faults
  SIGNOFF PASS staghorn_eco: 32 passed; not applicable: levels, faults

Antennas without diode credit
-----------------------------

The kit's antenna deck counts a gate as protected when its net carries
any diode larger than 0.16 um2, also where the diode joins the net only on a
higher metal than the one being judged. After the release we ran a stricter
copy of the deck on both 1.1 GDS files of release-2. It is made at run time
from the kit's ``antenna.drc``, and in it a diode protects a gate only on
the metals where the two are already joined::

  D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
      -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
  klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=staghorn \
      -rd threads=4 -rd report=antenna.lyrdb

Both runs read 90.1 M polygons, the SRAMs included, took 11 minutes and
wrote no marker. On a small layout of one gate with 100 um2 of Metal1 on
it and no driver, the same deck wrote seven markers (Ant.b, one for each
metal's cumulative ratio).

Density
-------

Sign-off's DRC leaves density out. We ran the kit's ``density.drc`` on its
own on staghorn 1.1's GDS of release-2 (``klayout -b -r
$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc``
with ``input``, ``topcell`` and ``threads=8``, 19 minutes). The block
carries filler cells but no Activ, GatPoly or metal fill, so every minimum
fails:

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - kit's range
   * - Activ
     - 31.77%
     - 35 to 55%
   * - GatPoly
     - 24.69%
     - at least 15%
   * - Metal1
     - 25.02%
     - 35 to 60%
   * - Metal2
     - 15.04%
     - 35 to 60%
   * - Metal3
     - 18.41%
     - 35 to 60%
   * - Metal4
     - 17.03%
     - 35 to 60%
   * - Metal5
     - 8.25%
     - 35 to 60%
   * - TopMetal1
     - 5.73%
     - 25 to 70%
   * - TopMetal2
     - 0.00%, the chip's layer
     - 25 to 70%

The report holds 118 markers: the global rules AFil.g, M1.j to M5.j,
TM1.c and TM2.c, and 110 local windows (M1Fil.h to M5Fil.h). The ECO
revision's GDS differs by about a hundred cells and was not run.

Not run or not checked
----------------------

- Sign-off's DRC checked no density. The ``--release`` runs left out the
  kit's extra rules, which the runs of ``make signoff`` ran.
- Shift hold on the changed scan inputs is judged by sign-off's timing of
  the routed layout in shift mode. The stage's own estimate before routing
  was optimistic by up to 0.055 ns on 14 of 66 inputs in development.
- The false tlast at a wider row's middle word is argued from the RTL and
  not produced by a test in this run (run record 13-late-abandon produces
  it later).
