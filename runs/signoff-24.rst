Signoff-24: one make signoff from an empty build folder at the current flow, SIGNOFF PASS
=======================================================================================

Run signoff-24 is one ``make signoff`` in a fresh clone of 4891011 with an empty build folder, 8 threads (detailed routing and its repair stage 14), started at 08:17:05 UTC on 2026-12-24 and ended at 11:27:43 UTC (3 h 11 min wall clock), with nothing else running on the machine. Against signoff-22's commit 35f80dd, commit 4891011 changed ``signoff/pending`` (emptied, 57f5869) and the records; flow, ECO, constraints, RTL and checks are those of signoff-22. ``make signoff`` exited 0, which it does only on SIGNOFF PASS with every own check passing. As in signoff-20 to -23 the sign-off command ran in the clone, where no locked copy lies beside it, and its ``lock`` check reported itself not applicable; ``signoff run --only lock`` in the repository passed 2 of 2 items (see the end of this record).

Stages
------

From the logs' time stamps and the flow's own elapsed-time lines (``build/flow/logs/asap7/l1d``):

.. code-block:: text

   synthesis and floorplan      08:17 - 08:19:41   (3 min)
   placement                    08:19:41 - 08:27:44 (8 min)
   clock tree                   08:27:44 - 08:33:00 (5 min 14 s)
   global route and repair      08:33:00 - 09:02:52 (29 min 51 s)
   detailed routing             09:02:52 - 10:14:54 (1 h 11 min 59 s, 1283% CPU, peak 40,946,344 KB)
   route repair, fill, final    10:14:54 - 10:22:16
   ECO and the eco variant      10:22:16 - about 10:41
   views                        10:41:44 - 10:53:22
   sign-off command             about 10:53 - 11:21 (mutants ended at 1,689 s)
   own checks                   11:21 - 11:27:43

Detailed routing went through the same passes as in signoff-22: 32,446, 3,602, 1,996, 35, 1, 1 and 0 violations. It took 12 minutes less than signoff-22's 1 h 24 min at the same thread count, with the same violation counts; the machine was otherwise idle in both runs, and the cause of the difference was not looked for. The global route's repair ended at setup +0.2 ps (slow), hold +10.0 ps (fast) and +25.8 ps (slow), as in signoff-22.

The flow's final timing (``6_final_timing.log``) and the ECO's choice:

.. code-block:: text

   base: setup -44.9 ps, total -226.7 ps (slow); hold -2.4 ps, total -3.8 ps (fast), -1.5 ps (slow)
   base: 92831 cells, 16612 buffers (2861 hold, 1893 clock), 258 latches
   eco: no wire changed: 70 cells swapped to their threshold-voltage twin, none moved, added or removed
   eco: setup 2.8 ps, total 0.0 ps (slow); hold 0.2 ps, total 0.0 ps (fast), 3.6 ps (slow)
   eco_choice: eco (ECO setup 2.8 ps, hold 0.2 ps, 70 cells swapped, no wire changed; base setup -44.9 ps, hold -2.4 ps)

The sign-off run
----------------

The log's check lines (``build/signoff/full.log``), in the order the command printed them:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no locked copy beside the clone, so nothing was compared (reworded: the command names its path)
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 55 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  crossings    2 of 2 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 265 s
   PASS  bench        15 of 15 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 401 s
   PASS  lvs          7 of 7 items passed, 424 s
   PASS  parasitics   3 of 3 items passed, 432 s
   PASS  electrical   13 of 13 items passed, 433 s
   PASS  slack        36 of 36 items passed, 434 s
   PASS  corners      11 of 11 items passed, 434 s
   PASS  macros       11 of 11 items passed, 616 s
   PASS  rtl          6 of 6 items passed, 638 s
   PASS  power        3 of 3 items passed, 754 s
   PASS  ir           2 of 2 items passed, 1235 s
   PASS  routing      6 of 6 items passed, 1237 s
   PASS  gatesim      24 of 24 items passed, 1268 s
   PASS  exceptions   3 of 3 items passed, 1563 s
   PASS  clocks       10 of 10 items passed, 1564 s
   PASS  constrained  19 of 19 items passed, 1564 s
   PASS  sdc          20 of 20 items passed, 1568 s
   PASS  drc          3 of 3 items passed, 1622 s
   PASS  mutants      2 of 2 items passed, 1689 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS l1d: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures (``build/signoff/full/report.json``):

.. code-block:: text

   SS  setup +0.0028 ns   hold +0.0040 ns   slew: 0 pins over, worst place23679/A 0.3194 ns (at most 0.32)
   TT  setup +0.1056 ns   hold +0.0116 ns   slew: 0 pins over, worst place23679/A 0.2851 ns
   FF  setup +0.1486 ns   hold +0.0002 ns   slew: 0 pins over, worst _145058_/B 0.2796 ns
   clock slew 56.964 ps (TT), port skew 0.0397 ns (SS), IR drop 1.58% (11.0 mV), power 112.85 mW,
   wire 1,166,515 um, 92,850 cells, 0 router violations, 0 judged DRC violations (48,654 stock markers)

The report was compared field by field with signoff-23's (a script run once outside the repository, not kept): of 1,274 fields, 31 differ, and these are the checks' run times, the RTL simulation time and the content hashes of ``6_final.odb`` and ``6_final.gds``. Every figure, item and verdict is equal to signoff-23's, and so to signoff-22's. The bytes of the two final files differ between the runs; what in them differs was not read.

``runs/signoff.csv`` in the repository is the one that this run's ``--record`` wrote in the clone; it is equal to the one that signoff-23 wrote. The project's own checks passed 8 of 8 on the eco variant (reset on the RTL and the final netlist, SLVT 4.56% of 92,850 cells, utilisation 48.58% at the start and 52.18% in the database, floorplan and scan, scan shift over 11,431 flops on 16 chains, floorplan note). The floorplan note's table (``build/own/bank_note.rst``) equals signoff-23's, and ``doc/floorplan_note.rst`` carries it. The overview and routed pictures in ``doc/images`` were drawn again from this run's eco variant.

Before and after, by class
--------------------------

The five classes that signoff-14 left open, against this run:

.. list-table::
   :header-rows: 1

   * - Class
     - Signoff-14
     - Signoff-24
     - Run that closed it
   * - ``routing``
     - 4 spacing violations after six passes
     - 0 router violations (seventh pass), 0 judged DRC violations
     - signoff-16
   * - ``slack``
     - setup -46.1 ps at SS (133 endpoints)
     - setup +2.8 ps at SS, +105.6 at TT, +148.6 at FF; hold +4.0, +11.6, +0.2 ps
     - signoff-21 (ECO of a972ae9), again in signoff-22 to -24
   * - ``clocks``
     - clock slew 338.4 ps at TT (26 pins)
     - 57.0 ps (at most 60), port skew 39.7 ps (at most 46.9)
     - signoff-16
   * - ``electrical``
     - data slew over 320 ps at 36 pins at SS
     - no pin over at any corner, worst 319.4 ps at SS
     - signoff-22 (35f80dd); the row removed at 57f5869
   * - Floorplan check, utilisation
     - 52.0% against a bound near 48%
     - 52.18% of the core, 36.3% of the free core against the derived bound of 40%
     - signoff-15 (the bound derived in the specification, Floorplan)

Lock check in the repository
----------------------------

``signoff run signoff/l1d.toml --only lock --out build/signoff/lock`` in the repository at 4891011, after this run: ``PASS  lock  2 of 2 items passed``.

What was not done
-----------------

The margins are as thin as in signoff-22: hold at FF +0.2 ps, data slew at SS 319.4 ps against 320. CI's dry run at the commit that recorded this run (ci-dry-21, ef1c83d, fresh clone, empty HOME, nothing else running) passed 6 of 6 steps in 832 s.
