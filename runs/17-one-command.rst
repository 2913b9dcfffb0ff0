Release 2.0 from one make signoff (run release-2.0-b)
=====================================================

Release 2.0's four builds had come from two runs at two commits
(record 16-release-2.0): the released line from release-2.0-a at c5cda5a,
staghorn24 and staghorn24_eco from s24-release at ab59f69. Run
release-2.0-b builds and signs off all four from one command at one commit.

The command
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone at commit
c8fc441 with an empty build folder and the lock compared, from 11:56 to
15:17 UTC. The released line ran on 4 threads (8 in routing) and
staghorn24 on 4 (7 in routing), side by side.

The one change since s24-release is the sign-off slots: each sign-off run
that ``make signoff`` starts waits for one of two machine-wide slots
(``scripts/slot.sh``, ``SIGNOFF_SLOTS`` in ``flow/backend.mk``). In
s24-release, four sign-off runs on the machine at once had run out of its
48 GiB. Otherwise the flows, scripts and sign-off configurations are
those of ab59f69, with the two staghorn24 rows of ``signoff/pending``
removed once s24-release had passed without them, and
``scripts/liberty_ports.py``, which the build does not run, added. For the
released line the commands are those of c5cda5a, since its routed repair
margin is 0 (the released command) and the other two fixes of record 16
touch only staghorn24.

Results
-------

All four builds gave SIGNOFF PASS, and every project script passed on each
(routed floorplan check, layout check, routed macro clock advance, scan
shift simulation, four-state simulation, and the placed floorplan checks
of both lines). The make ended with status 0 after 12,051 s::

    revision fix:
    SIGNOFF PASS staghorn: 31 passed; not applicable: levels, faults, record
    revision eco:
    SIGNOFF PASS staghorn_eco: 31 passed; not applicable: levels, faults, record
    revision staghorn24:
    SIGNOFF PASS staghorn24: 30 passed; not applicable: frozen, levels, faults, record
    revision staghorn24_eco:
    SIGNOFF PASS staghorn24_eco: 31 passed; not applicable: levels, faults, record

The four ``--record`` runs rewrote ``runs/signoff.csv`` with the same
bytes: every recorded figure of the four builds equals that of
release-2.0-a (released line) and s24-release (staghorn24 and
staghorn24_eco). The layout checks read the same counts as those runs:

.. list-table::
   :header-rows: 1

   * - build
     - setup, slow
     - hold, fast
     - placed cells
     - utilization
     - delay cells at macro inputs
     - power on the workload
   * - staghorn 1.1
     - +0.275 ns
     - +0.060 ns
     - 54,497
     - 52.2%
     - 512
     - 44.12 mW
   * - staghorn_eco 1.1
     - +0.276 ns
     - +0.058 ns
     - 54,475
     - 52.2%
     - 512
     - 43.94 mW
   * - staghorn24
     - +0.923 ns
     - +0.050 ns
     - 58,540
     - 51.9%
     - 625
     - 54.08 mW
   * - staghorn24_eco
     - +0.198 ns
     - +0.050 ns
     - 58,521
     - 51.9%
     - 625
     - 53.93 mW

Run times and memory
--------------------

staghorn24 reached its GDS at 13:13 (1 h 17 min), and its half of the run,
both revisions signed off with their scripts, ended at 14:29 (2 h 33 min).
The released line ended at 15:17 (3 h 21 min). Its two sign-off runs each
waited about 13 minutes for a slot, while staghorn24's two held them; the
slots therefore cost the run about that much.

The machine's used memory, sampled once a minute with ``free`` during the
run, peaked at 34.3 GB, with two sign-off runs and the released line's ECO
and views on the machine. The largest single process of each sign-off run
(``/usr/bin/time``'s peak) took 6.2 to 8.2 GB, and each run also starts
several KLayout decks of about 2.4 to 3.3 GB each at once, so four runs
together would not have fitted.

Release runs
------------

After the run, ``signoff run --release`` ran on each build in the same
checkout, each with its own ``--out`` and through the same slots, two at a
time, with the recorded figures in place (the ``record`` check compares
them). All four passed::

    SIGNOFF PASS staghorn: 32 passed; not applicable: levels, faults
    SIGNOFF PASS staghorn_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS staghorn24: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS staghorn24_eco: 32 passed; not applicable: levels, faults

Each took 29 to 33 minutes once it held a slot (from its output folder's
first file to its report), against 28 to 65 minutes in the earlier runs,
which shared the machine with flows. The staghorn24 runs still note that
one compare point of ``rtl`` rests on 20,000 random cycles, and every run
notes that density and, above 10,000 cells, the kit's extra rules were not
run.

Not run
-------

- The GDS and databases were not compared byte for byte with the earlier
  runs' builds, which this machine no longer holds; only the recorded
  figures and the layout checks' counts were compared.
