Signoff-26 and eco-25: margins for a routed base that needs the ECO only for a touch-up (attempt)
=================================================================================================

Commit 11fd0dc changes three settings against the flow of signoff-25 (cc6236a):

- the repair at the global route aims at 45 ps of setup slack (``SETUP_SLACK_MARGIN``), the loss of signoff-24's routed base against that stage's estimate (+0.2 ps to -44.9 ps),
- the ECO keeps hold at 2 ps or more at SS and FF, against 0 ps,
- the ECO holds every slew to 310 ps, 10 ps under the libraries' 320 ps.

The derivation is in the specification (Timing closure). The attempt was split in two. Run signoff-26 is ``make grt`` in a fresh clone of 11fd0dc with an empty build folder, 8 threads, from 01:42 to 02:37 UTC on 2026-12-25, beside the first stages of signoff-25. Trial eco-25 is the ECO of 11fd0dc (its ``flow/eco.tcl``, the only change) on a copy of signoff-25's routed base, followed by the sign-off command's ``parasitics``, ``slack``, ``electrical`` and ``clocks`` checks on its ``eco`` variant (04:20 to 04:41 UTC). No whole run of 11fd0dc was made: its detailed routing (74 minutes and 40.8 GB in signoff-25) could not run beside signoff-25's on this machine (47 GB), and there was no time for it after.

Global route (signoff-26)
--------------------------

The repair at the global route, from the clock tree's database of the same placement (both runs placed 85,910 cells and built the same tree, with setup -327.7 ps and hold -41.6 ps at FF before the repair). Lines from ``5_1_grt.log``:

.. code-block:: text

   signoff-26 (margin 45 ps)
   repair_timing -setup_margin 45 -hold_margin 10 -repair_tns 100 -setup -repair_tns 10 -verbose
   [INFO RSZ-0094] Found 1317 endpoints with setup violations.
       final |       0 |    1834 |      111 |     12 |   135 |    +0.1% |   11.090 | ...
   global_route_repair: after hold repair, setup 11.1 ps (slow), hold 9.4 ps (fast), 24.2 ps (slow)
   global_route_repair: after slew repair, legalisation and incremental route, setup -60.5 ps (slow), hold 8.6 ps (fast), 26.3 ps (slow)
   global_route_repair: after the second round, setup -7.7 ps (slow), hold 3.1 ps (fast), 22.8 ps (slow)

   signoff-25 (margin 0 ps)
   [INFO RSZ-0094] Found 971 endpoints with setup violations.
       final |      31 |     894 |       79 |      0 |    76 |    +0.0% |  -25.032 | ...
   global_route_repair: after hold repair, setup -25.0 ps (slow), hold 9.4 ps (fast), 24.2 ps (slow)
   global_route_repair: after slew repair, legalisation and incremental route, setup -25.0 ps (slow), hold 9.1 ps (fast), 25.8 ps (slow)
   global_route_repair: after the second round, setup 0.2 ps (slow), hold 10.0 ps (fast), 25.8 ps (slow)

.. list-table::
   :header-rows: 1

   * - End of the global route's repair
     - signoff-25 (flow)
     - signoff-26 (margin 45 ps)
   * - Setup (SS)
     - +0.2 ps
     - -7.7 ps
   * - Hold (FF, SS)
     - +10.0 ps, +25.8 ps
     - +3.1 ps, +22.8 ps
   * - First setup round: resized, inserted, cloned
     - 894, 79, 0
     - 1,834, 111, 12
   * - Setup after the slew repair's legalisation
     - -25.0 ps
     - -60.5 ps
   * - Cells (no taps, fill or decaps), SLVT among them
     - 92,868, 4,163
     - 93,007, 5,469
   * - Stage time (8 threads)
     - 31 min
     - 36 min

With the margin the first round reached +11.1 ps, about twice as many cells were resized, and the SLVT cells rose by 1,306. The slew repair's legalisation then moved the resized cells, and setup fell to -60.5 ps against -25.0 ps, and the second round recovered only to -7.7 ps. The hold repair of the second round worked from a lower start and left the fast corner at +3.1 ps against +10.0 ps. The cell counts come from a count of the ``5_1_grt.odb`` masters made once outside the repository and not kept.

Judged at the global route, the margin leaves the routed base further from closure than the flow does, and it costs hold at FF. Signoff-26 was not taken on to detailed routing.

ECO floors (eco-25)
-------------------

Lines from ``7_eco.log`` and the sign-off command's report (``build/signoff/eco-floors/report.json``):

.. code-block:: text

   eco: slew round 1, 1 pins over the limit, 1 LVT drivers
   eco: capture clocks, round 1, 9 tried, 2 kept in all, 7 taken back in all, hold 0.2 ps (fast), 4.4 ps (slow), setup 2.8 ps (slow)
   eco: no wire changed: 71 cells swapped to their threshold-voltage twin, none moved, added or removed
   eco_choice: eco (ECO setup 2.8 ps, hold 0.2 ps (fast) 3.6 ps (slow), 71 cells swapped, no wire changed; base setup -44.9 ps, hold -2.4 ps (fast) -1.5 ps (slow))
   SIGNOFF PARTIAL l1d (not signed off): 4 passed

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - signoff-25 (flow)
     - eco-25 (floors)
   * - Cells swapped by the ECO
     - 70
     - 71
   * - Setup, SS
     - +2.8 ps
     - +2.8 ps
   * - Hold, FF / TT / SS
     - +0.2 / +11.6 / +4.0 ps
     - +0.2 / +11.6 / +4.0 ps
   * - Worst data slew, SS
     - 319.4 ps (``place23679/A``)
     - 303.5 ps (``place23679/A``)
   * - Clock slew, port skew at SS
     - 57.0 ps, 39.7 ps
     - 57.0 ps, 39.7 ps

The slew ceiling swapped one more driver and took the worst slew at SS 15.9 ps further from the limit, with no other figure changed. The hold floor changed nothing. The last hold miss at FF (``u_downgrade.g_slot[0].vmid_q[0]`` to ``u_downgrade.done_vmid[0][0]``, +0.2 ps) has no SLVT cell on its path, and each of the seven clock-buffer swaps that the ECO tried for it and the other paths under 2 ps read worse and was taken back. A swap-only ECO cannot add the delay that a 2 ps floor needs there.

Outcome
-------

The flow keeps the values of cc6236a (setup margin 0 ps at the global route, hold floor 0 ps and slew ceiling 320 ps in the ECO). The setup margin made the global route's result worse, and the hold floor could not be reached. The slew ceiling of 310 ps did improve one signed-off figure on the same routed base. It is not in release 1.1, because a release needs one whole ``make signoff`` from an empty build folder, and that was not made with it. It is listed for the next release.

What was not done
-----------------

No whole run of 11fd0dc was made, so the attempt's routed base, its extraction and its sign-off are not known. Eco-25 ran four of the sign-off command's checks, not the whole command. The cell counts above come from a count of each ``5_1_grt.odb`` made once outside the repository and not kept.
