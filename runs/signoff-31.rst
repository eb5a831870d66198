Signoff-31: the clock tree and scan fixes signed off to SIGNOFF FAIL on one net's data slew
===========================================================================================

Run signoff-31 is ``make signoff`` at f90a067 (RTL of 4f8852c; flow of 6e4ed0d) in the clone of trial-31d, 8 threads (detailed routing and its repair stage 14), started at 00:48:15 UTC on 2026-12-26 and ended at 04:00:20 UTC with exit status 2. Its placement is trial-31c's and its clock tree trial-31d's fourth start (``runs/trial-31.rst``), each made in a clone with the same stage inputs as f90a067 (the stage stamps hash their content, and ``flow/scan_stitch.tcl``, ``flow/post_cts.tcl`` and the leaf scripts were byte for byte those of the commit), so the run started at the global route. It is the first layout with the scan chain ends of 925353e and the clock tree stage of 6e4ed0d. ``signoff/pending`` was empty for the run.

Verdict: SIGNOFF FAIL for ``l1d``, 26 checks passed and ``electrical`` failed on 3 pins of one net at SS. ``clocks``, ``slack``, routing, DRC, LVS, IR drop and every functional check passed. The project's own checks passed 8 of 8.

Stages
------

From the logs in ``build/flow/logs/asap7/l1d`` and the file times of the build:

.. code-block:: text

   synthesis to placement       trial-31c (floorplan of trial-30c; placement 23:48 - 23:57 UTC)
   clock tree                   trial-31d, 00:38:33 - 00:47:10
   global route and repair      00:48:15 - 01:22:39 (34 min)
   detailed routing             01:22:40 - 02:42:54 (1 h 20 min 14 s, 1291% CPU, peak 41,122,176 KB)
   route repair, fill, final    02:42:54 - 02:49:16
   ECO and the eco variant      02:49:16 - 03:03:22
   views                        03:03:23 - 03:18:02
   sign-off command             03:18 - 03:52:40
   own checks                   03:52:40 - 04:00:20

The global route's repair started at -31.6 ps of setup at the slow corner (trial-31c, on the same placement with a clock tree that fed no leaf anew: -18.9 ps) and ended at +18.6 ps (slow), hold +9.4 ps (fast) and +28.9 ps (slow), with no pin over its slew or capacitance limit on global-route parasitics. Detailed routing went through five passes: 31,811, 3,790, 2,090, 51 and 0 violations, and the route repair stage kept the routed database. The flow's final timing and the ECO:

.. code-block:: text

   final_timing: setup 7.6 ps, total 0.0 ps (slow); hold 4.1 ps, total 0.0 ps (fast), 25.6 ps (slow)
   final_timing: 93134 cells, 16345 buffers (2791 hold, 1894 clock), 275 latches
   eco: slew round 1, 38 pins over the limit, 14 LVT drivers
   eco: slew round 2, 3 pins over the limit, 0 LVT drivers
   eco: no wire changed: 14 cells swapped to their threshold-voltage twin, none moved, added or removed
   eco: after, setup 7.6 ps, total 0.0 ps (slow), hold 4.1 ps (fast), 25.6 ps (slow), slew 3 pins over (slow), 0 (fast)
   eco_choice: eco (ECO setup 7.6 ps, hold 4.1 ps (fast) 25.6 ps (slow), 14 cells swapped, no wire changed; base setup 7.6 ps, hold 4.1 ps (fast) 25.6 ps (slow))

The extraction lost 11.0 ps of setup against the global route's estimate (36.0 ps in signoff-30), and the routed base met setup and hold before the ECO. The ECO's swaps were for slew; 3 pins stayed over with no LVT driver left.

The sign-off run
----------------

The log's check lines (``build/signoff/full.log``), in the order the command printed them:

.. code-block:: text

   N/A   lock         there is no locked copy beside the clone, so nothing was compared (reworded: the command names its path)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  placement    4 of 4 items passed, 67 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  crossings    4 of 4 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  lvs          7 of 7 items passed, 400 s
   PASS  coverage     3 of 3 items passed, 435 s
   PASS  bench        15 of 15 items passed, 608 s
   PASS  parasitics   3 of 3 items passed, 669 s
   FAIL  electrical   11 of 13 items passed, 669 s
           fail slew/func/SS: 3 pins over; worst place11772/A 0.357 ns (at most 0.32), _080496_/Y 0.3431 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst place11772/A 0.357 ns (at most 0.32), _080496_/Y 0.3431 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 672 s
   PASS  corners      11 of 11 items passed, 672 s
   PASS  macros       11 of 11 items passed, 718 s
   PASS  power        3 of 3 items passed, 1116 s
   PASS  gatesim      24 of 24 items passed, 1270 s
   PASS  rtl          6 of 6 items passed, 1272 s
   PASS  ir           2 of 2 items passed, 1397 s
   PASS  routing      6 of 6 items passed, 1592 s
   PASS  drc          3 of 3 items passed, 1859 s
   PASS  mutants      2 of 2 items passed, 1932 s
   PASS  exceptions   3 of 3 items passed, 2071 s
   PASS  clocks       10 of 10 items passed, 2072 s
   PASS  constrained  19 of 19 items passed, 2072 s
   PASS  sdc          20 of 20 items passed, 2075 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared

Figures (``build/signoff/full/report.json``):

.. code-block:: text

   setup +7.6 / +116.7 / +160.2 ps (functional, SS / TT / FF), scan mode +1,308.1 ps at SS
   hold +25.6 / +16.2 / +4.1 ps (SS / TT / FF), the same in scan mode
   clock slew 29.2 ps (TT, no pin over 60), port skew 35.0 / 26.3 / 21.6 ps (functional, SS / TT / FF, at most 46.9;
   u_pipe.xbar_byte_mask[14] early), mean clock arrival 343.3 / 258.1 / 209.6 ps
   IR drop 1.48% (10.4 mV), power 112.9 mW (78.3 mW macros, 13.2 mW clock, 2.5 mW leakage), wire 1,143,399 um,
   93,153 placed cells, 64,265 timed endpoints, 0 router violations, 0 judged DRC violations (55,438 stock markers)

``runs/signoff.csv`` is this run's (``signoff run --record``).

Causes
------

- Electrical: the three pins are on net ``net1663``. The INVx1 (SLVT) ``_080496_`` at (198.5, 48.1) um, behind the register ``u_l2_request.l2_req_data[357]``, drives ``_121422_`` beside it and the output port buffer ``place11772`` of ``l2_req_data[357]``, which the global route's repair put on its pin at (199.4, 163.1) um; the net's route is 120.9 um. The flow's own extraction read the same three pins over (``place11772/A`` 357.1 ps at the slow corner, probe slew31 on the eco variant), where the repair's slew reading on the global route had none over. Signoff-20 failed on the same pattern (``l2_req_data[386]``); the repair has rerouted moved nets before reading them since then, which did not cover this net. The same reading with the limit set to 280 ps (probe slew31b) finds 105 pins over, 318.4 ps and below after the worst net, most of them inputs of output port buffers (``output*``, ``place*``) and the INVx1 cells that drive them, so the net over the limit is the worst of a pattern, not an outlier. Not fixed in this run: it needs a change of the global route's repair or a routed-database ECO that may resize and reroute, and a new run from the global route.
- Clocks: the clock tree stage fed the leaf of ``u_pipe.p_valid``, ``rsp_valid`` and ``rsp_miss`` from the root net through two BUFx4 stages; sign-off reads those registers within the limit, and the worst port register is now an early one (``u_pipe.xbar_byte_mask[14]``, 35.0 ps before the mean at SS). The worst clock slew is 29.2 ps, against 74.7 ps in signoff-30.
- Own checks, 8 of 8 on the eco variant: reset on the RTL and the final netlist, SLVT 5.68% of 93,153 cells, utilisation 48.79% at the start and 52.30% in the database, floorplan and scan, scan shift over 11,432 flops on 16 chains, floorplan note (``build/own/bank_note.rst``; ``doc/floorplan_note.rst`` stays release 1.1's, since this layout is not signed off). The reset check of the final netlist, counting each ``scan_out`` bit, passed; the floorplan check found 275 lockup latches and no change of clock branch without one (one latch added after the tree at ``u_pipe.fill_keep_read_q``).

Pictures: drawn from this run's eco variant (``scripts/overview_picture.py``, ``scripts/layout_picture.py``), they stood in ``doc/images/`` as the current RTL's layout until signoff-32's pictures replaced them.
