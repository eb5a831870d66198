Signoff-23: the stale open-item row removed, sign-off read again on signoff-22's database
=======================================================================================

Run signoff-23 is ``make signoff`` at 57f5869 in a fresh clone whose build folder is a copy of signoff-22's (``runs/signoff-22.rst``), 8 threads, started at 07:08 UTC on 2026-12-24 and ended at 07:46 UTC (38 min). Commit 57f5869 changed only ``signoff/pending`` (the row of ``electrical`` removed, which signoff-22's sign-off had failed for having nothing under it) against signoff-22's 35f80dd. By the flow's content stamps no stage of the flow was redone (the log names no ``flow: ... inputs changed``): the views were written again from signoff-22's eco variant, then the sign-off command and the project's own checks ran. The database is therefore the one that signoff-22 made from an empty build folder. The CI dry run ci-dry-19 ran beside it. As in signoff-20 to -22 the sign-off command ran in the clone, and its ``lock`` check reported itself not applicable; ``signoff run --only lock`` in the repository at 57f5869 passed 2 of 2 items.

The sign-off run
----------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 337 s
   PASS  parasitics   3 of 3 items passed, 337 s
   PASS  slack        36 of 36 items passed, 339 s
   PASS  corners      11 of 11 items passed, 339 s
   PASS  lvs          7 of 7 items passed, 346 s
   PASS  routing      6 of 6 items passed, 1116 s
   PASS  clocks       10 of 10 items passed, 1261 s
   PASS  drc          3 of 3 items passed, 1332 s
   PASS  mutants      2 of 2 items passed, 1384 s
   N/A   lock         there is no locked copy beside the clone, so nothing was compared (reworded: the command names its path)
   SIGNOFF PASS l1d: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lines above are those of the log (``build/signoff/full.log``) for the checks named in this record; the other 18 checks that ran passed as well.

Figures (``build/signoff/full/report.json``):

.. code-block:: text

   SS  setup +0.0028 ns   hold +0.0040 ns   slew: 0 pins over, worst place23679/A 0.3194 ns (at most 0.32)
   TT  setup +0.1056 ns   hold +0.0116 ns   slew: 0 pins over, worst place23679/A 0.2851 ns
   FF  setup +0.1486 ns   hold +0.0002 ns   slew: 0 pins over, worst _145058_/B 0.2796 ns
   clock slew 56.964 ps (TT), port skew 0.0397 ns (SS), IR drop 1.58% (11.0 mV), power 112.85 mW,
   wire 1,166,515 um, 92,850 cells, 0 router violations, 0 judged DRC violations (48,654 stock markers)

Every figure equals signoff-22's; only the RTL simulation time differs.

``runs/signoff.csv`` in the repository is the one that this run's ``--record`` wrote in the clone. The project's own checks: 8 of 8 passed on the eco variant (reset on the RTL and the final netlist, SLVT 4.56% of 92,850 cells, utilisation 48.58% at the start and 52.18% in the database, floorplan and scan, scan shift over 11,431 flops on 16 chains, floorplan note), and the floorplan note equals signoff-22's. ``doc/floorplan_note.rst`` is the floorplan note that they wrote (``build/own/bank_note.rst``).

Before and after, by class
--------------------------

The five classes that signoff-14 left open, against this run:

.. list-table::
   :header-rows: 1

   * - Class
     - Signoff-14
     - Signoff-23
     - Run that closed it
   * - ``routing``
     - 4 spacing violations after six passes
     - 0 router violations, 0 judged DRC violations
     - signoff-16
   * - ``slack``
     - setup -46.1 ps at SS (133 endpoints)
     - setup +2.8 ps at SS, +105.6 at TT, +148.6 at FF; hold +4.0, +11.6, +0.2 ps
     - signoff-21 (ECO of a972ae9), again in signoff-22 and -23
   * - ``clocks``
     - clock slew 338.4 ps at TT (26 pins)
     - 57.0 ps (at most 60), port skew 39.7 ps (at most 46.9)
     - signoff-16
   * - ``electrical``
     - data slew over 320 ps at 36 pins at SS
     - no pin over at any corner, worst 319.4 ps at SS
     - signoff-22 (35f80dd), with the row removed in signoff-23
   * - Floorplan check, utilisation
     - 52.0% against a bound near 48%
     - 52.18% of the core, 36.3% of the free core against the derived bound of 40%
     - signoff-15 (the bound derived in the specification, Floorplan)

What was not done
-----------------

No single ``make signoff`` at 57f5869 went from an empty build folder to this verdict: signoff-22 made the database from an empty build folder at 35f80dd, whose flow, ECO and checks are those of 57f5869, and this run read it again with the row removed.
