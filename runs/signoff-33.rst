Signoff-33: release 1.2 from an empty build folder, SIGNOFF PASS
================================================================

Run signoff-33 is one ``make signoff`` in a fresh clone of commit eb8e38a (release 1.2, RTL of 4f8852c) with an empty build folder and nothing copied into it, at the flow's own settings: 8 threads, detailed routing and its repair stage 14. It started at 10:50:27 UTC on 2026-12-26 and ended at 14:10:13 UTC with exit status 0, 3 hours 19 minutes 46 seconds. ``signoff/pending`` was empty.

Verdict: SIGNOFF PASS for ``l1d``, 27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable (``lock`` because the clone has no locked copy beside it). The project's own checks passed 8 of 8.

Stages
------

From the logs in ``build/flow/logs/asap7/l1d`` and the file times of the build:

.. code-block:: text

   synthesis                    10:50:27 - 10:52:44
   floorplan                    10:52:44 - 10:53:49
   placement                    10:53:49 - 11:03:10
   clock tree                   11:03:10 - 11:10:30
   global route and repair      11:10:30 - 11:41:16 (30 min 46 s, beside the CI dry run ci-dry-31 from 11:30)
   detailed routing             11:41:16 - 13:00:57 (1 h 19 min 39 s, 1276% CPU, peak 41,046,244 KB)
   route repair and fill        13:00:57 - 13:01:46
   final stage                  13:01:46 - 13:09:54
   ECO and the eco variant      13:09:54 - 13:22:58
   views                        13:22:58 - 13:34:23
   sign-off command             13:34:23 - 14:03:31
   own checks                   14:03:31 - 14:10:13

The placed and clock tree databases (``3_place.odb``, ``4_cts.odb``) are byte for byte those of the trial clones from which signoff-32 started. The global route database differs in its bytes, but its DEF and ``route.guide`` are identical to signoff-32's, and its log differs only in run times. Every later figure repeats signoff-32's:

.. code-block:: text

   global_route_repair: after the second round, setup 18.6 ps (slow), hold 9.4 ps (fast), 28.9 ps (slow)
   port_net_drive: 247 of 1177 output port buffers' nets over 150 ps on global-route parasitics
   port_net_drive: round 1, 241 drivers sized up, 6 buffers added in all, 0 nets still over
   final_names: 6 nets that shared their name with an instance renamed
   final_timing: setup 8.9 ps, total 0.0 ps (slow); hold 3.3 ps, total 0.0 ps (fast), 26.3 ps (slow)
   final_timing: 93140 cells, 16351 buffers (2791 hold, 1894 clock), 275 latches
   eco: no wire changed: 1 cells swapped to their threshold-voltage twin, none moved, added or removed
   eco: after, setup 8.9 ps, total 0.0 ps (slow), hold 3.3 ps (fast), 26.3 ps (slow), slew 0 pins over (slow), 0 (fast)

Detailed routing went through seven passes, 32,002, 3,831, 2,106, 36, 2, 2 and 0 violations, as in signoff-32. The GDS differs from signoff-32's in its bytes and was not compared shape by shape.

The sign-off run
----------------

The log's check lines (``build/signoff/full.log``), in the order the command printed them:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no locked copy beside the clone, so nothing was compared (reworded: the command names its path)
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  crossings    4 of 4 items passed, 95 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  bench        15 of 15 items passed, 242 s
   PASS  macros       11 of 11 items passed, 281 s
   PASS  parasitics   3 of 3 items passed, 402 s
   PASS  electrical   13 of 13 items passed, 403 s
   PASS  slack        36 of 36 items passed, 409 s
   PASS  corners      11 of 11 items passed, 410 s
   PASS  lvs          7 of 7 items passed, 452 s
   PASS  equiv        6 of 6 items passed, 620 s
   PASS  power        3 of 3 items passed, 848 s
   PASS  rtl          6 of 6 items passed, 904 s
   PASS  ir           2 of 2 items passed, 1095 s
   PASS  gatesim      24 of 24 items passed, 1319 s
   PASS  routing      6 of 6 items passed, 1382 s
   PASS  mutants      2 of 2 items passed, 1397 s
   PASS  drc          3 of 3 items passed, 1627 s
   PASS  exceptions   3 of 3 items passed, 1730 s
   PASS  constrained  19 of 19 items passed, 1739 s
   PASS  clocks       10 of 10 items passed, 1739 s
   PASS  sdc          20 of 20 items passed, 1741 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS l1d: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures (``build/signoff/full/report.json``). Of its 102 figures, all but the RTL simulation's run time equal signoff-32's:

.. code-block:: text

   setup +8.9 / +115.7 / +159.1 ps (functional, SS / TT / FF), scan mode +1,301.2 ps at SS
   hold +26.3 / +15.9 / +3.3 ps (SS / TT / FF), the same in scan mode
   data slew: no pin over 320 ps; worst _107854_/B 303.7 / 272.0 / 255.7 ps (SS / TT / FF)
   clock slew 29.2 ps (TT, no pin over 60), port skew 35.0 / 26.3 / 21.6 ps (functional, SS / TT / FF, at most 46.9;
   u_pipe.xbar_byte_mask[14] early), mean clock arrival 343.3 / 258.3 / 209.7 ps
   IR drop 1.48% (10.4 mV), power 112.9 mW (78.3 mW macros, 13.2 mW clock, 2.5 mW leakage), wire 1,143,210 um,
   93,159 placed cells, 64,265 timed endpoints, 0 router violations, 0 judged DRC violations (55,577 stock markers)

``runs/signoff.csv`` is this run's (``signoff run --record``) and equals signoff-32's.

Own checks, 8 of 8 on the eco variant: the final netlist written, reset on the RTL and on the final netlist (each ``scan_out`` bit counted), SLVT 5.67% of 93,159 cells, floorplan and scan (275 lockup latches), utilisation, scan shift over 11,432 flops on 16 chains, floorplan note (``build/own/bank_note.rst``, whose rows equal those of ``doc/floorplan_note.rst``).

The release bars: ``signoff run signoff/l1d.toml --release -D flow=build/flow/results/asap7/l1d/eco -j 8 --out build/signoff/release`` on this run's build, in the clone, from 14:12:02 to 14:39:48 UTC, ended in ``SIGNOFF PASS l1d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``; ``record`` compared 22 of 22 items against ``runs/signoff.csv``. The hand-off reading of this run's views is ``runs/handoff-33.rst``.

What was not checked
--------------------

The GDS and the final database were compared with signoff-32's through the sign-off figures and the floorplan note, not shape by shape. The ``lock`` check ran in the repository (``signoff run --only lock``, 2 of 2 items at a72930e with this run's records in the working tree), not in the clone.

Pictures: ``doc/images/l1d_overview.png`` and ``doc/images/l1d_routed.png`` are drawn from this run's eco variant (``scripts/overview_picture.py``, ``scripts/layout_picture.py`` on ``6_final.gds``).
