Release 1.0 (run release-1)
===========================

Release-1 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder in a clean checkout of commit 7362751, placed where the sign-off
command finds the locked limits, so that ``lock`` compares them. While
synthesis ran, the checkout was moved to commit b6b006f, which changed only
``signoff/pending`` (emptied). The run therefore stands for b6b006f, the
release commit. It builds the base revision, then the ECO revision from the
base's final database beside the base's sign-off, and runs the sign-off
command and the project's scripts on each. After the base's sign-off had
written ``runs/signoff.csv``, the checkout moved to the commit that holds
that file, and ``signoff run --release`` ran on each configuration.

Base revision
-------------

The command gave::

  SIGNOFF PASS staghorn: 30 passed; not applicable: frozen, levels, faults, record

``record`` is not applicable in a run that writes the file. The main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - pass-6
     - release-1
   * - setup slack, slow (sign-off)
     - -0.099 ns (recovery)
     - +0.275 ns
   * - recovery, slow
     - -0.099 ns
     - +1.327 ns
   * - hold slack, fast
     - +0.062 ns
     - +0.060 ns
   * - slew and capacitance pins over
     - 5 and 7
     - 0 and 0
   * - antenna nets
     - 1
     - 0
   * - placed cells
     - 54,438
     - 54,497
   * - cell area
     - 1,044,060 um2
     - 1,043,420 um2
   * - wire length
     - 4.18 m
     - 4.08 m
   * - power on the workload
     - 44.29 mW
     - 44.12 mW
   * - mutants caught (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The repair's rounds ended at setup +0.109 ns and hold +0.032 ns on its own
extraction, with no slew or capacitance violation. The SRAM output rule
buffered 34 outputs in the first round, 4 in the second and 1 in the third,
and the antenna rounds ended at 0 nets in each round. The project's scripts
passed: the floorplan check on the placed (49.2%) and the routed layout
(keep-out free of cells and of Metal1 to Metal4 wires), the layout check
(54,497 cells against 50,500 within 10%, 52.2%, 512 delay cells at macro
inputs, no overflow in a macro channel), the routed macro clock advance (no
figure off target), the scan shift simulation through nine chains, and the
four-state simulation of the final netlist. The base's sign-off took about
55 minutes, the whole base build about two hours.

ECO revision
------------

The ECO stage added 58 cells (38 gates and 20 ties), moved none and removed
85 (24 zero-flag registers and 61 dead gates). On its own extraction it
ended at setup +0.109 ns and hold +0.025 ns, against the base's +0.109 and
+0.032 ns.

Its sign-off in release-1 had passed every check it had reached (all but the
decks and the goals) when this record was first written.
