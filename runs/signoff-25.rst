Signoff-25: release 1.1, one make signoff from an empty build folder, SIGNOFF PASS
==================================================================================

Run signoff-25 is one ``make signoff`` in a fresh clone of cc6236a with an empty build folder, 8 threads (detailed routing and its repair stage 14), started at 01:42:04 UTC on 2026-12-25 and ended at 04:52:44 UTC (3 h 10 min wall clock). Until the clock tree it ran beside the first stages of signoff-26 (``make grt`` of another commit, niced), and from 03:56 beside trial eco-25's ECO and its four sign-off checks. Commit cc6236a is the release 1.1 commit. Against signoff-24's commit 4891011 it changes the scan mode's constraints, the route repair stage, the ECO's choice and the removal of the choice's tests (359df8f), and it takes back the margins of 11fd0dc (``runs/signoff-26.rst``). ``make signoff`` exited 0, which it does only on SIGNOFF PASS with every own check passing.

Stages
------

From the logs in ``build/flow/logs/asap7/l1d``:

.. code-block:: text

   synthesis and floorplan      01:42 - 01:44:37   (3 min)
   placement                    01:44:37 - 01:53:35 (9 min)
   clock tree                   01:53:35 - 02:01:14 (5 min 36 s)
   global route and repair      02:01:14 - 02:32:15 (31 min)
   detailed routing             02:32:15 - 03:46:23 (1 h 14 min, 1286% CPU, peak 40,785,848 KB)
   route repair, fill, final    03:46:23 - 03:52:24
   ECO and the eco variant      03:52:24 - 04:11:57
   views                        04:11:57 - 04:22
   sign-off command             04:22 - about 04:47 (sdc ended at 1,471 s)
   own checks                   about 04:47 - 04:52:44

Detailed routing went through the same passes as in signoff-22 and -24: 32,446, 3,602, 1,996, 35, 1, 1 and 0 violations. The route repair stage read them and kept the routed database (``route_repair: 0 violations after detailed routing``). The global route's repair ended at setup +0.2 ps (slow), hold +10.0 ps (fast) and +25.8 ps (slow), and the flow's final timing and the ECO's choice were:

.. code-block:: text

   final_timing: setup -44.9 ps, total -226.7 ps (slow); hold -2.4 ps, total -3.8 ps (fast), -1.5 ps (slow)
   eco: no wire changed: 70 cells swapped to their threshold-voltage twin, none moved, added or removed
   eco: after, setup 2.8 ps, total 0.0 ps (slow), hold 0.2 ps (fast), 4.4 ps (slow), slew 0 pins over (slow), 0 (fast)
   final_timing: setup 2.8 ps, total 0.0 ps (slow); hold 0.2 ps, total 0.0 ps (fast), 3.6 ps (slow)
   eco_choice: eco (ECO setup 2.8 ps, hold 0.2 ps (fast) 3.6 ps (slow), 70 cells swapped, no wire changed; base setup -44.9 ps, hold -2.4 ps (fast) -1.5 ps (slow))

The choice now names hold at both corners. Two of the 70 swaps are clock buffers (``make clock-swaps``, below).

The sign-off run
----------------

The log's check lines (``build/signoff/full.log``), in the order the command printed them:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no locked copy beside the clone, so nothing was compared (reworded: the command names its path)
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 39 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  crossings    4 of 4 items passed, 151 s
   PASS  lvs          7 of 7 items passed, 321 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  macros       11 of 11 items passed, 412 s
   PASS  bench        15 of 15 items passed, 444 s
   PASS  parasitics   3 of 3 items passed, 455 s
   PASS  electrical   13 of 13 items passed, 456 s
   PASS  slack        36 of 36 items passed, 459 s
   PASS  corners      11 of 11 items passed, 460 s
   PASS  rtl          6 of 6 items passed, 487 s
   PASS  power        3 of 3 items passed, 682 s
   PASS  gatesim      24 of 24 items passed, 817 s
   PASS  ir           2 of 2 items passed, 920 s
   PASS  routing      6 of 6 items passed, 1097 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  mutants      2 of 2 items passed, 1372 s
   PASS  exceptions   3 of 3 items passed, 1468 s
   PASS  clocks       10 of 10 items passed, 1468 s
   PASS  constrained  19 of 19 items passed, 1469 s
   PASS  sdc          20 of 20 items passed, 1471 s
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
   scan mode: setup +2.2226 / +3.1727 / +3.6227 ns (scan_en to u_read_path.s4_data[2] SE), hold as in functional mode
   clock slew 56.964 ps (TT), port skew 39.7 / 37.8 / 36.3 ps (functional, SS / TT / FF, at most 46.9)
   IR drop 1.58% (11.0 mV, VSS), power 112.85 mW, wire 1,166,515 um, 92,850 cells, 64,223 timed endpoints,
   0 router violations, 0 judged DRC violations (48,654 stock markers)

Every functional figure equals signoff-24's. ``runs/signoff.csv`` from this run's ``--record`` differs from signoff-24's in one row, ``timed_endpoints``, 64,223 against 52,534. The own checks passed 8 of 8 on the eco variant (reset on the RTL and the final netlist, SLVT 4.56% of 92,850 cells, utilisation 48.58% at the start and 52.18% in the database, floorplan and scan, scan shift over 11,431 flops on 16 chains, floorplan note). The floorplan note's table equals the one in ``doc/floorplan_note.rst``. The overview and routed pictures drawn from this run's eco variant are byte for byte those of signoff-24 in ``doc/images``.

Release verdict
---------------

``signoff run signoff/l1d.toml --release -D flow=build/flow/results/asap7/l1d/eco -j 8 --out build/signoff/release`` on this run's build, in the clone, from 04:53:43 to 05:18:30 UTC. Its check lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no locked copy beside the clone, so nothing was compared (reworded: the command names its path)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  crossings    4 of 4 items passed, 97 s
   PASS  bench        15 of 15 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  lvs          7 of 7 items passed, 348 s
   PASS  parasitics   3 of 3 items passed, 503 s
   PASS  electrical   13 of 13 items passed, 504 s
   PASS  slack        36 of 36 items passed, 505 s
   PASS  corners      11 of 11 items passed, 505 s
   PASS  macros       11 of 11 items passed, 508 s
   PASS  power        3 of 3 items passed, 578 s
   PASS  rtl          6 of 6 items passed, 608 s
   PASS  equiv        6 of 6 items passed, 610 s
   PASS  ir           2 of 2 items passed, 798 s
   PASS  gatesim      24 of 24 items passed, 898 s
   PASS  routing      6 of 6 items passed, 1036 s
   PASS  drc          3 of 3 items passed, 1361 s
   PASS  mutants      2 of 2 items passed, 1430 s
   PASS  exceptions   3 of 3 items passed, 1467 s
   PASS  clocks       10 of 10 items passed, 1468 s
   PASS  constrained  19 of 19 items passed, 1468 s
   PASS  sdc          20 of 20 items passed, 1471 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS l1d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``record`` check compared this run's figures with ``runs/signoff.csv`` that the run itself had written, and passed 22 of 22 items.

Scan mode timing of ``scan_en``
-------------------------------

The scan mode's SDC no longer holds ``scan_en`` by case analysis. Sign-off's scan mode now times both of its edges at the 10 ns clock into the 11,431 scan enables and the clock gates' test enables. The worst setup path of scan mode at every corner starts at ``scan_en`` (``build/signoff/full/timing/shift/SS/setup.rpt``):

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_read_path.s4_data[2]$_DFF_P_
   ...
                                          10.2463   data required time
                                          -8.0237   data arrival time
                                           2.2226   slack (MET)

The path arrives 8.02 ns after the edge, of which 4 ns are the input budget and the rest the clock to the reference register and the buffer tree of ``scan_en``, which the flow repairs for slew but not for setup (its setup is false-pathed in the flow's SDC). Hold through ``scan_en`` is covered in both the flow and scan mode. The timed endpoints rose from 52,534 to 64,223, and the ``crossings`` check now judges scan mode as well (4 items against 2). No ``signoff run --only timing`` was made on an earlier routed build before this run; that build was lost with its machine, and the clean run is the only one that shows the paths.

Route repair and the ECO's choice
---------------------------------

The route repair stage now stops ``make`` when it fails. This run had nothing to repair, so the failure path was shown once outside the repository, on a copy of this run's build in a scratch clone of cc6236a: with a stand-in for ORFS whose route repair run exits 1 with an ``Error:`` line, ``make route`` printed ``flow: route repair failed (5_2_route_repair.log)``, exited 2, called neither fill nor the final stage, and left no ``route.done`` stamp. The DRT-1231 retry is gone from ``flow/route_repair.tcl``. The ECO's choice read hold at both corners in this run (line above).

What was not done
-----------------

The margins stay as thin as in signoff-22 and -24: hold at FF +0.2 ps and data slew at SS 319.4 ps against 320. The ECO was run through its whole choice here, but its hold steps found no data cell to swap and only the two clock-buffer swaps of signoff-22 and -24. The CI dry run was made at d28a077, which adds ``make handoff`` and ``make clock-swaps`` to this commit: ci-dry-22, 5 of 5 steps passed in 1,055 s with nothing else running (``runs/index.rst``).
