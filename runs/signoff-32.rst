Signoff-32: stronger drivers on the output port buffers' nets, signed off to SIGNOFF PASS
=========================================================================================

Run signoff-32 is ``make signoff`` in a clone of the repository, 8 threads (detailed routing and its repair stage 14), in two parts on one build folder:

- At d2d6435 (RTL of 4f8852c; the global route's repair with ``flow/port_net_drive.tcl``), started at 05:37:02 UTC on 2026-12-26 from signoff-31's clock tree database (the clone's build folder began as a copy of trial-31d's; the stage stamps hash their inputs' content, and make found the stamps of synthesis to the clock tree unchanged and redid the global route and every later stage (``flow: grt inputs changed``)). It routed, passed the final stage and the ECO, and stopped at 08:16:43 in the views stage with exit status 2: ``views: 0 loaded nets have no parasitics and 6 have some``.
- At eb8e38a (the final stage renames nets that share an instance's name, ``flow/final_names.tcl``), started at 08:31:58 UTC on the same build folder. Only the final stage's inputs had changed, so the run went on from the routed database of the first part: final stage, ECO, views, sign-off command and own checks. It ended at 09:32:12 UTC with exit status 0.

``signoff/pending`` was empty for the run.

Verdict: SIGNOFF PASS for ``l1d``, 27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable (``lock`` because the clone has no locked copy beside it). The project's own checks passed 8 of 8, and ``make signoff`` exited 0. It is not one ``make signoff`` from an empty build folder: the database up to the clock tree comes from trial clones (``runs/trial-31.rst``), and the global and detailed routes from the first part, whose stage inputs for those stages are those of eb8e38a.

Stages
------

From the logs in ``build/flow/logs/asap7/l1d`` and the file times of the build:

.. code-block:: text

   synthesis to placement       trial-31c (floorplan of trial-30c)
   clock tree                   trial-31d
   global route and repair      05:37:02 - 06:18:43 (41 min 40 s, beside the CI dry run ci-dry-29)
   detailed routing             06:18:45 - 07:50:47 (1 h 32 min 2 s, 1289% CPU, peak 41,328,164 KB)
   route repair and fill        07:50:47 - 07:51:15
   first final stage to views   07:51:15 - 08:16:43 (stopped in the views stage)
   final stage (eb8e38a)        08:31:58 - 08:38:34
   ECO and the eco variant      08:38:34 - 08:50:15
   views                        08:50:15 - 09:00:42
   sign-off command             09:00:42 - 09:25:33
   own checks                   09:25:33 - 09:32:12

The global route's repair went as in signoff-31 up to its last slew repair (the same figures after each step: -31.6 ps of setup before repair, +18.6 ps and hold +9.4 ps at the fast corner after the second round). The new step then found 247 of the 1,177 output port buffers' nets over 150 ps on the global route's estimate, sized up 241 drivers and put a BUFx4 beside 6 others in one round (five registers at the ends of scan chains, whose nets also feed a ``scan_out`` port buffer and logic, and one hold delay cell), and left none over; after legalisation and the incremental route the worst of those nets read 149.9 ps, and the stage ended at setup +18.6 ps (slow) and hold +9.4 ps (fast), +28.9 ps (slow), with no pin over its slew or capacitance limit:

.. code-block:: text

   global_route_repair: after the second round, setup 18.6 ps (slow), hold 9.4 ps (fast), 28.9 ps (slow)
   port_net_drive: 247 of 1177 output port buffers' nets over 150 ps on global-route parasitics
   port_net_drive: round 1, 241 drivers sized up, 6 buffers added in all, 0 nets still over
   global_route_repair: after the last slew repair, setup 18.6 ps (slow), hold 9.4 ps (fast), 28.9 ps (slow)
   port_net_drive: 0 of 1177 output port buffers' nets over 150 ps on their final global routes, worst 149.9 ps
   global_route_repair: 0 pins over their slew limit, 0 over their capacitance limit, on global-route parasitics

Detailed routing went through seven passes: 32,002, 3,831, 2,106, 36, 2, 2 and 0 violations (signoff-31: five passes, 31,811 to 0), and the route repair stage kept the routed database. The flow's final timing and the ECO:

.. code-block:: text

   final_names: 6 nets that shared their name with an instance renamed
   final_timing: setup 8.9 ps, total 0.0 ps (slow); hold 3.3 ps, total 0.0 ps (fast), 26.3 ps (slow)
   final_timing: 93140 cells, 16351 buffers (2791 hold, 1894 clock), 275 latches
   eco: slew round 1, 1 pins over the limit, 1 LVT drivers
   eco: slew round 2, 0 pins over the limit, 0 LVT drivers
   eco: no wire changed: 1 cells swapped to their threshold-voltage twin, none moved, added or removed
   eco: after, setup 8.9 ps, total 0.0 ps (slow), hold 3.3 ps (fast), 26.3 ps (slow), slew 0 pins over (slow), 0 (fast)
   eco_choice: eco (ECO setup 8.9 ps, hold 3.3 ps (fast) 26.3 ps (slow), 1 cells swapped, no wire changed; base setup 8.9 ps, hold 3.3 ps (fast) 26.3 ps (slow))

The extraction lost 9.7 ps of setup against the global route's estimate (11.0 ps in signoff-31), and the routed base met setup and hold before the ECO. The ECO found one pin over the slew limit on the flow's extraction, against 38 in signoff-31, and swapped its driver. The first part's final timing and ECO gave the same figures before the rename.

Why the first part stopped
--------------------------

The repair named each buffer that it put beside a port net's driver, and the net from the driver to that buffer, ``port_drive_1`` to ``port_drive_6``. SPEF names a net's inner nodes ``NET:N``, and OpenSTA takes a name before the colon that is also an instance's for that instance: reading the final extraction, it warned 154 times that pins such as ``port_drive_4:18`` were not found (STA-1652) and dropped those nodes' resistors and capacitors. A probe on the final database (spef32) found ``port_drive_1`` with no wire capacitance at all (driver ``output1646``, an HB1xp67, and the buffer both at (196, 105) um). The views stage requires every loaded net to be fully annotated and stopped on the six. The same SPEF had fed the ECO and the flow's final timing of the first part, so their figures for those six nets left out the wire between a driver and its buffer.

Fix (eb8e38a): the final stage renames every net that shares its name with an instance before it writes the final database, netlist and extraction (``flow/final_names.tcl``, sourced from ``flow/final_rc.tcl``): ``port_drive_1`` to ``port_drive_6`` became ``port_drive_1_net`` to ``port_drive_6_net``, and no other net shared a name (probe names32 on the first part's ``6_1_fill.odb``; a second pass renamed none). The global route's repair still names them alike, and the rename stays in the final stage, so that the routed database of this run is the one that the flow at eb8e38a makes.

The sign-off run
----------------

The log's check lines (``build/signoff/full.log``), in the order the command printed them:

.. code-block:: text

   N/A   lock         there is no locked copy beside the clone, so nothing was compared (reworded: the command names its path)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  crossings    4 of 4 items passed, 92 s
   PASS  grid         7 of 7 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  bench        15 of 15 items passed, 130 s
   PASS  macros       11 of 11 items passed, 247 s
   PASS  parasitics   3 of 3 items passed, 364 s
   PASS  electrical   13 of 13 items passed, 364 s
   PASS  slack        36 of 36 items passed, 366 s
   PASS  corners      11 of 11 items passed, 366 s
   PASS  lvs          7 of 7 items passed, 397 s
   PASS  equiv        6 of 6 items passed, 492 s
   PASS  power        3 of 3 items passed, 789 s
   PASS  rtl          6 of 6 items passed, 1001 s
   PASS  gatesim      24 of 24 items passed, 1019 s
   PASS  ir           2 of 2 items passed, 1094 s
   PASS  routing      6 of 6 items passed, 1100 s
   PASS  exceptions   3 of 3 items passed, 1421 s
   PASS  constrained  19 of 19 items passed, 1422 s
   PASS  clocks       10 of 10 items passed, 1422 s
   PASS  sdc          20 of 20 items passed, 1424 s
   PASS  drc          3 of 3 items passed, 1436 s
   PASS  mutants      2 of 2 items passed, 1489 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS l1d: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures (``build/signoff/full/report.json``):

.. code-block:: text

   setup +8.9 / +115.7 / +159.1 ps (functional, SS / TT / FF), scan mode +1,301.2 ps at SS
   hold +26.3 / +15.9 / +3.3 ps (SS / TT / FF), the same in scan mode
   data slew: no pin over 320 ps; worst _107854_/B 303.7 / 272.0 / 255.7 ps (SS / TT / FF)
   clock slew 29.2 ps (TT, no pin over 60), port skew 35.0 / 26.3 / 21.6 ps (functional, SS / TT / FF, at most 46.9;
   u_pipe.xbar_byte_mask[14] early), mean clock arrival 343.3 / 258.3 / 209.7 ps
   IR drop 1.48% (10.4 mV), power 112.9 mW (78.3 mW macros, 13.2 mW clock, 2.5 mW leakage), wire 1,143,210 um,
   93,159 placed cells, 64,265 timed endpoints, 0 router violations, 0 judged DRC violations (55,577 stock markers)
   parasitics: 0 of 94,715 loaded nets with no or partial parasitics at SS, TT and FF

``runs/signoff.csv`` is this run's (``signoff run --record``).

The release bars: ``signoff run signoff/l1d.toml --release -D flow=build/flow/results/asap7/l1d/eco -j 8 --out build/signoff/release`` on this run's build, in the clone, from 09:32:24 to 09:59:38 UTC, ended in ``SIGNOFF PASS l1d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``; ``record`` compared 22 of 22 items against ``runs/signoff.csv``. The hand-off reading of this run's views is ``runs/handoff-32.rst``.

Causes
------

- Electrical: the worst data slew at SS is 303.7 ps at ``_107854_/B``, against 357.0 ps at the port buffer of ``l2_req_data[357]`` in signoff-31 and 319.4 ps in release 1.1. ``_107854_/B`` is the only load of a 182 um net (``net18045``) from the BUFx3 ``place18047`` at x = 234.2 um to that AO21x1 at x = 106.5 um, a net of the ordinary repair, not an output port buffer's; the same pin read 283.4 ps at SS on the flow's extraction of signoff-31 (probe slew31b). The margin to the limit is 16.3 ps.
- Parasitics: sign-off's own check counts loaded nets with no or partial parasitics; it found none, after the rename. The six nets would have been partly annotated in its extraction too, since it names nodes the same way.
- Own checks, 8 of 8 on the eco variant: reset on the RTL and the final netlist (each ``scan_out`` bit counted), SLVT 5.67% of 93,159 cells, utilisation 48.79% at the start and 52.30% in the database, floorplan and scan (275 lockup latches), scan shift over 11,432 flops on 16 chains (through the five BUFx4 at chain ends), floorplan note (``build/own/bank_note.rst``, now ``doc/floorplan_note.rst``).

Probes
------

- slew32: signoff-31's final layout (eco variant) routed globally again with this flow's layer settings and estimated, against the flow's extraction of the same layout, slow corner, for each of the 1,177 output port buffers' nets: the extracted slew was 1.10 times the estimate at the median below 40 um of driver-to-buffer distance, 1.26 (40 to 80 um), 1.29 (80 to 120 um) and 1.32 (from 120 um) times, and up to 1.82 times. 84 nets were over 250 ps extracted, each at 162.8 ps or more on the estimate; 247 nets read over 150 ps on the estimate: 218 behind an INVx1 or INVx2, 23 behind a BUFx2, 5 behind a register and 1 behind a hold delay cell.
- drive32: the new step on signoff-31's global route database, first with the resizer's ``replace_cell`` and ``insert_buffer``, which stopped with EST-0104 (the resizer refuses to run while the parasitics of an edited net are not estimated again), then with database edits, which the timing session and the incremental route follow; on placement parasitics and a bar of 60 ps it resized and buffered in rounds and legalised the cells with a largest move of 1.2 um.
- spef32 and names32: see above.

Pictures: ``doc/images/l1d_overview.png`` and ``doc/images/l1d_routed.png`` are drawn from this run's eco variant (``scripts/overview_picture.py``, ``scripts/layout_picture.py`` on ``6_final.gds``).
