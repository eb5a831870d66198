Signoff-17: make signoff from an empty build folder with the fitted wire parasitics; stopped in the ECO's routing
================================================================================================================

Run signoff-17 is one ``make signoff`` in a fresh clone of 431b27c with an empty build folder (8 threads, routing on 14), started at 04:07 UTC on 2026-12-23. Before the ECO stage began, the clone was moved to c44daaf, whose only flow change is the ECO's 5 ps setup margin (``flow/eco.tcl``, an input of the ECO stage alone, which make had not yet reached). The run stopped at 07:07 in the ECO's detailed routing, so the views, the sign-off command and the own checks did not run, and this run has no sign-off figures.

What it tried: every stage estimated wires with the per-layer values fitted to signoff-16's extraction (``flow/layer_rc.tcl``, run rc-16), and the ECO routed only the nets that it touched.

Stages
------

.. code-block:: text

   stage                 ended   time      peak
   synthesis             04:09
   placement             04:18             placement check: setup -3.0 ps, hold -13.5 ps (as signoff-16)
   clock tree            04:25   4.6 min   1.9 GB
   global route          04:58   33.0 min  3.4 GB
   detailed routing      06:13   74.8 min  41.0 GB, 7 passes: 32388, 3517, 2167, 33, 8, 8, 0 violations
   final report          06:19

The global route's repair, against signoff-16's on the platform's values:

.. code-block:: text

                                              signoff-17        signoff-16
   before repair                              -315.8 / -72.0    -338.2 / -22.5
   after hold repair                           -29.6 / -44.2      -0.8 /  -4.2
   after legalisation and incremental route    -80.7 / -43.8     -41.0 /  -2.1
   after the second round                      -19.1 /  +7.2      -3.3 /  -2.4
   (setup at the slow corner / hold at the fast corner, ps)

Final timing of the base database, on the final report's extraction:

.. code-block:: text

   final_timing: setup -67.1 ps, total -3413.6 ps (slow); hold 0.3 ps, total 0.0 ps (fast), 26.8 ps (slow)
   final_timing: 92769 cells, 16535 buffers (3296 hold, 1894 clock), 258 latches

Signoff-16 read setup -28.4 ps on the platform's values. The worst path is a clock-gating check:

.. code-block:: text

   Startpoint: u_pipe.p_valid$_DFF_P_ (clocked at 399.3 ps)
   Endpoint:   u_write_xbar.u_cg_s1.u_icg (clock-gating check, clocked at 244.4 ps)
   data path 769.2 ps through 14 cells, library setup 50.5 ps, slack -67.1 ps

The fitted values made the global route's repair start with hold 49.5 ps worse, end 15.8 ps further from setup closure, and the extracted design end 38.7 ps worse than signoff-16. The fit was taken from signal nets only; the clock tree's nets, whose trunk nets carry double spacing and which the global route already estimated at 1.2 times their extracted capacitance (rc-16), were estimated heavier still. From d69738e the flow estimates with the platform's values again, and ``make layer-rc`` writes its values into the build folder as a diagnostic.

ECO
---

.. code-block:: text

   eco: before, setup -67.1 ps (slow), hold 0.3 ps (fast)
   eco: 142 held cells resized and let go for legalisation
   eco: after repair, setup 5.0 ps (slow), hold 10.0 ps (fast), before routing
   eco: 427 nets touched by the repair
   eco: 718 nets without wires, the others keep theirs
   [INFO DRT-0199]   Number of violations = 6204.
   [INFO DRT-0199]   Number of violations = 1809.
   [ERROR DRT-1231] Pin u_pipe.u_line_state.g_set\[11\].set_valid\[3\]$_SDFF_PP0_/D does not have access point
   [ERROR DRT-1231] Pin u_pipe.u_line_state.g_set\[29\].set_wperm\[3\]$_SDFF_PP0_/SE does not have access point
   Error: eco_route.tcl, 45 eco: detailed_route stopped: DRT-1231

With the untouched wires kept, the first pass left 6,204 violations against 32,388 for a route from nothing. The third pass stopped on two pins without an access point. Neither flop was resized or moved by the ECO, all its nets still had their wires, and no new cell stands beside it (only the fill cells that the ECO takes out are gone). Why the router finds no access point there was not found. The retry that ``flow/eco_route.tcl`` had for this case never ran: the error that ``detailed_route`` raises carries only ``DRT-1231``, and the handler looked for the pin's name in it. ``flow/route_repair.tcl`` has the same handler, so the same fault; it has never been reached. From d69738e the ECO reads the router's messages through a tee and takes up the wires of every net on each named pin's cell before it routes again. The ECO also routes again the nets of cells resized in place, and its detailed placement keeps the flow's free site beside every cell.
