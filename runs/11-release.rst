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

Its sign-off gave::

  SIGNOFF PASS staghorn_eco: 31 passed; not applicable: levels, faults, record

with ``frozen`` (ports, pins, pin order, outline, clock tree with the 24
removed sinks excepted), ``equiv`` against the resynthesized patched RTL,
``rtl`` against the patched RTL, the pin-order comparison and the goal
``eco_cells_touched`` = 58 (at most 200) among them. Setup slack was
+0.275 ns, hold +0.060 ns, power 43.94 mW.

Of the project's scripts on the ECO revision, the layout check (54,473
cells, 52.2%, 512 delay cells at macro inputs, no channel overflow), the
routed macro clock advance and the scan shift simulation passed. Two failed,
so ``make signoff`` ended with an error:

- The floorplan check on the routed ECO layout failed on chain balance::

    FAIL chains 0 to 7 are balanced (lengths 1029 1022 1034 1034 1029 1034 1030 1034)

  The ECO removes the 24 zero-flag registers and closes each chain over
  them, so chains 0 to 7 now differ by 12 flops against the check's 1. This
  is an open item of the ECO revision (``signoff/pending``). Balancing them
  again would restitch scan nets across the die.
- The four-state simulation failed with 110 output beats that differ from
  the model. The script compared the ECO netlist with the base revision's
  expectations, so the failure was the script's: the ECO revision's
  four-state bench now comes from the base's by ``eco/staghorn_four_state_tb.patch``
  and reads the staghorn_eco expectations (commits a3b0df1 and the next).
  Run again on release-1's ECO netlist at that commit, with
  ``make eco-four-state-sim``, it gave ``FOUR STATE PASS``. The failure on
  the base's expectations also shows that the simulation sees the edge rule.

Release bars
------------

``signoff run --release`` ran on both configurations in the release-1
checkout after the recorded figures were committed (commits cccb272 for the
base and 5f74778 for the ECO revision, which change only documents and
``runs/signoff.csv`` against b6b006f). For the base it gave::

  SIGNOFF PASS staghorn: 31 passed; not applicable: frozen, levels, faults

with ``record`` now compared and passed. For the ECO revision it gave::

  SIGNOFF PASS staghorn_eco: 32 passed; not applicable: levels, faults

Each release run took about an hour beside the other.
