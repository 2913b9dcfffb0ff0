The second form of the flush-cycle beat (run late-abandon)
==========================================================

Review row C6 has two forms. A row's last beat completed in the flush cycle
loses its tlast, which the ``abandon`` case shows (run record
12-release-1.1). A beat at the new width's last word of a wider row gets a
false tlast. The ``abandon`` case cannot reach the second form, because
after R(1) the warp is past that word before the header can arrive, and no
test produced it. That holds only while every raster packet also carries a
mask row.

From R(H-8) on, a raster packet carries only its contrast row. When the
warp is full, the unpacker's five pipeline stages then hold five contrast
words and the warp's four entries four more, so the header can be taken
while row H-2's word ``width/4 - 9`` is still in the warp. For a 96-wide
frame followed by a 64-wide one, that is word 15, the new width's last
word.

The case
--------

``late_abandon`` runs after ``back_to_back`` (``+then``), since sign-off
takes at most twelve runs, and begins with a reset of both domains. It
sends a 96 x 64 frame up to the end of R(62), then a 64-wide frame's
configuration and first block packet, and repeats. The pause between
R(62)'s last beat and the header covers one output beat period around the
completion of row 62's word 15 at each count (15 to 22 core cycles, hit at
18, for 10 multipliers; 35 to 50, hit at 42, for 5). Only one pause hits at
each count, and every pause costs a whole frame, so the windows are one
beat period wide and the case adds about 5 s to the bench at 5
multipliers.

With ``scripts/bench_multipliers.sh`` at commit 4a865d4:

.. list-table::
   :header-rows: 1

   * - sources
     - MULTIPLIERS = 5
     - MULTIPLIERS = 10
   * - ``rtl/`` (release 1.0)
     - fail: frame 30 beat 1503 (row 62 word 15, pause 42), tlast 1 where
       0 is expected
     - fail: frame 6 beat 1503 (pause 18), the same
   * - staghorn 1.1 (``eco/fix``)
     - pass, 24 frames cut at 1,503 or 1,504 beats of 1,512
     - pass
   * - staghorn_eco 1.1 (``eco/fix`` and ``eco/edge``)
     - pass
     - pass

Data and tuser matched everywhere. Before the case was chained, a first
version ran standalone at pauses 0 to 299 on ``rtl/`` at 5 multipliers,
and only pause 42 gave the false tlast.

Sign-off of the bench
---------------------

The layout is unchanged, so the 1.1 revisions' netlists and databases from
release-2 still stand. In release-2's checkout moved to commit 4a865d4, we
ran ``signoff run --only lock,design,bench,coverage,mutants,gatesim`` on
both configurations against release-2's build:

.. list-table::
   :header-rows: 1

   * - check
     - staghorn 1.1
     - staghorn_eco 1.1
   * - bench
     - 12 runs pass, 28.1 s of simulation
     - 12 runs pass, 27.4 s
   * - coverage
     - lines 98.76%, branches 98.09%
     - lines 98.77%, branches 97.63%
   * - mutants
     - 29 of 30, control 20 of 20
     - 29 of 30, control 20 of 20
   * - gatesim
     - 24 of 24, the chained run passes on the synthesized and the final
       netlist from all four start states
     - 24 of 24, the same

Both ended ``SIGNOFF PARTIAL``, as ``--only`` does. The surviving mutant is
still number 18. No full ``make signoff`` ran for this change, and
``runs/signoff.csv`` is still release-2's.
