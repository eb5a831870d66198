Signoff-13: one ``make signoff`` from a clean checkout
======================================================

Run signoff-13 is a single ``make signoff`` in a fresh clone of b2523f3 (RTL of the freeze, 41d2c80; flow as in signoff-12 with its later fixes) with an empty ``build`` folder: synthesis, floorplan, placement, clock tree, global route and repair on 8 threads, detailed routing on 14, fill, GDS, the hand-off views, the whole sign-off in both modes at the three corners, and the project's own checks, in one command and without a restart. Signoff-12 had been run in stages, with one restart of detailed routing.

Time
----

From 01:52 to 04:30 UTC, 2 hours 38 minutes: the flow to the final timing in 2 hours 1 minute (detailed routing 74 minutes, against 61 in signoff-12, because global-route trials on 4 threads shared the machine during its first half hour), the views in 8 minutes, the sign-off command in about 24 minutes and the own checks in about 5.

Results
-------

The flow repeated signoff-12 exactly, stage by stage:

.. code-block:: text

   check_place: worst setup slack -4.4 ps (slow), total -59 ps
   check_place: 85279 cells (taps aside), 11431 scan flops, 258 clock gates, 3.4% SLVT
   global_route_repair: setup -95.2 ps (slow), hold -45.7 ps (fast), 23.9 ps (slow)
   [INFO DRT-0199]   Number of violations = 31213.   ... 3601.   ... 1974.   ... 38.   ... 5.   ... 1.
   [INFO DRT-0267] cpu time = 15:36:07, elapsed time = 01:13:00, memory = 34108.30 (MB), peak = 39332.70 (MB)
   final_timing: setup -83.7 ps, total -7481.6 ps (slow); hold -44.9 ps, total -136.0 ps (fast), 20.4 ps (slow)
   final_timing: 91913 cells, 15743 buffers (3234 hold, 1910 clock), 258 latches

The sign-off command's verdict:

.. code-block:: text

   OPEN  electrical   6 of 13 items passed, 380 s
   OPEN  slack        31 of 36 items passed, 381 s
   OPEN  clocks       5 of 10 items passed, 1221 s
   PASS  drc          3 of 3 items passed, 1309 s
   PASS  mutants      2 of 2 items passed, 1385 s
   SIGNOFF OPEN l1d (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item of its report (``report.json``) has the same status and text as in signoff-12, the paths of its own files aside, and ``runs/signoff.csv``, which the run rewrote, is unchanged. The three open checks are the rows of ``signoff/pending``, with signoff-12's figures, which are this run's too. The own checks:

.. code-block:: text

   XCHECK PASS: no control output unknown in 38 cycles from the second cycle of reset   (RTL, final netlist)
   PASS: SLVT 4.13% of 91932 cells (at most 32.0%)
   check_floorplan: PASS
   UTIL PASS: starting utilization 48.58%, database utilization 51.95%
   SCAN PASS: 11431 flops on 16 chains
   failed checks: none
   8 passed, 0 failed

The diagnosis of the open items is that of ``runs/signoff-12.rst``; the global-route trials that followed are in ``runs/grt-14.rst``.
