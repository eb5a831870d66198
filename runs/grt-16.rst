Grt-16 to grt-18: causes of signoff-15's misses judged at the clock tree and the global route
==============================================================================================

Signoff-15 (commit baf4aaa) left setup at -20.5 ps and hold at -17.6 ps, clock slew at 71.1 ps at 10 pins, data slew over 320 ps at 23 pins and 5 routing violations. The causes were read on its final database and its extracted parasitics at SS (scripts outside the flow, results below), and the flow of 7ca361f took one change for each:

- Hold at FF (-17.6 ps, bank 13's write data): bank 13's clock pin arrived at 487.5 ps at SS against a mean of 390.6 ps for the registers that feed it, 97 ps late, through a tap net of four loads over 91 um whose wire alone took 104 ps (183 ps of slew); bank 4 was 91 ps late and bank 0 28 ps early. The placement estimate had put bank 13 2.8 ps early, and the global route 57 to 60 ps late for banks 4, 12 and 13. Change: the SRAM tap cost weighs the wire at 1 ps/um, not 1 ps per 2 um, and hold is repaired with a margin of 20 ps, not 10 (``HOLD_SLACK_MARGIN``).
- Clock slew (71.1 ps at TT, 24 register pins over 60 ps at SS on extracted parasitics): leaf nets whose own load set the slew. Change: ``flow/clock_leaf_slew.tcl`` cuts each leaf net whose worst register pin is over 55 ps at the slow corner in two at the median, with a clone of its buffer. On grt-15b's clock-tree database this took the pins over 60 ps at SS from 26 to 2, and setup before repair from -44.7 to -57.1 ps.
- Data slew (23 pins over 320 ps at SS): a BUFx10 drove 115 sinks over 19.5 um (152 ps at the global route, 340 ps at FF and 329 ps at SS at sign-off, with 13.7 fF of wire and 7.8 kOhm of wire resistance in all), and an INVx2 drove 149 um (227 ps at the global route, 348.5 ps at SS; 38.1 fF, 0.25 fF/um against the estimate's 0.15 to 0.19). An output port's inverter stood at 273.5 ps after the last hold repair of the global route. Change: ``set_max_fanout 40`` in the flow SDC, repair_design aims 35% under the limit (``SLEW_MARGIN``, was 20), and the global route's second round ends on a slew repair after its hold repair.
- Routing (5 violations after iteration 5): the router had left its marker passes early. Iterations 3 to 5 of signoff-15 took 40, 5 and 5 violations in 6.4 minutes, 78 s and 50 s. Change: detailed routing runs to iteration 16 (``DETAILED_ROUTE_END_ITERATION``); iterations 3 to 16 work on the markers' regions only, and iteration 17, which takes up every net, is not run. The route repair stage now skips a route with more than 50 violations and stops after iteration 3, since in a session of its own the router passes over the whole block in iterations 0 to 2 (19.3 minutes and 38 GB on signoff-15's routed database, 1,686 violations after them).

Two other trials on signoff-15's clock-tree database were dropped: cutting every clock net over 60 um (198 buffers: setup from -44.7 to -194 ps, hold from -53.5 to -148 ps before repair) and cutting only the trunk nets over 120 um (8 buffers: setup to -100.4 ps).

Grt-16: hold margin 20 ps
-------------------------

Run grt-16 (7ca361f, ``make grt`` from an empty build folder, 8 threads) was stopped at the start of the global route's repair. Hold repair after the tree inserted 7,290 buffers, most of them on scan shift paths, and the global route started with 11,859 hold endpoints against 2,504 and setup at -520.4 ps against -291.2 ps in grt-15. The hold margin went back to 10 ps (db9d2bd).

Grt-17: fanout 40 and slew margin 35%
-------------------------------------

Run grt-17 (db9d2bd, ``make grt`` from an empty build folder, 8 threads) was stopped by hand in the global route's repair:

.. code-block:: text

   placement: setup -3.0 ps, 86,315 cells
   clock_leaf_split: 53 buffers added
   clock_leaf_slew: 5 buffers added
   after the tree: setup -8.7 ps (u_l2_request.l2_req_data[287]), 1 hold buffer
   global route: 36.72% of the resources, no overflow (16.5 minutes, 30 congestion iterations)
   global_route_repair: before repair, setup -545.9 ps (slow), hold -152.0 ps (fast)
   repair_design: 1,891 buffers inserted in 17 minutes (1,093 slew violations)
   global_route_repair: after hold repair, setup -71.5 ps (slow), hold -110.6 ps (fast)
   global_route_repair: after legalisation and incremental route, setup -202.1 ps (slow)

Against grt-15 (setup +0.35 ps after the tree; -291.2 ps and -84.7 ps before the repair; -64.3 ps after the first round's hold repair) every figure was worse. The fanout limit and the wider slew margin made 1,891 buffers, and legalising them cost 130 ps of setup. The first round's hold repair stopped at -110.6 ps on ``u_fill_buffer.head_line[35]/D``; the cause of the hold figure of -152 ps before repair was not found. The next trials take out the fanout limit and the slew margin of 35% again.

Grt-18: a macro clock re-tap at the global route, stopped
---------------------------------------------------------

Run grt-18 (db9d2bd without the fanout limit and with a slew margin of 20%, plus a script that measured each macro's clock arrival on the global route and moved the first stage of a late one to an earlier tree net, 8 threads, empty build folder) measured only banks 6 and 7 more than 15 ps late at the global route (24.7 and 23.6 ps; bank 14 at 15.1 ps), against 56 to 60 ps for banks 4, 12 and 13 on signoff-15's global route. It moved two stages and then stopped with ``[ERROR EST-0104] inconsistent parasitics state`` at the end of its incremental global route. The script was dropped: the SRAM tap weight of 7ca361f had already taken the lateness away.

Grt-18a and grt-18b: judged at the end of the global route
----------------------------------------------------------

Both runs placed the design from an empty build folder on 8 threads, side by side, and reached identical placements (the same ``3_place.odb``). Grt-18a is the flow of a772c90: the leaf cuts over 55 ps and the SRAM tap weight of 1 ps/um from 7ca361f, no fanout limit, a slew margin of 20%, a hold margin of 10 ps. Grt-18b is the same without the leaf cuts and with the tap weight of signoff-15 (1 ps per 2 um), that is signoff-15's flow plus the slew repair at the end of the second round.

.. code-block:: text

   grt-18a  clock_leaf_split: 1568 leaf nets, 29 buffers moved to their sinks, 49 buffers added
   grt-18a  clock_leaf_slew: 11 leaf buffers added
   grt-18a  global_route_repair: before repair, setup -338.2 ps (slow), hold -22.5 ps (fast), -0.3 ps (slow)
   grt-18a  [INFO RSZ-0032] Inserted 278 hold buffers.
   grt-18a  global_route_repair: after hold repair, setup -0.8 ps (slow), hold -4.2 ps (fast), 10.7 ps (slow)
   grt-18a  global_route_repair: after legalisation and incremental route, setup -41.0 ps (slow), hold -2.1 ps (fast), 13.7 ps (slow)
   grt-18a  global_route_repair: after the second round, setup -3.3 ps (slow), hold -2.4 ps (fast), 13.2 ps (slow)
   grt-18b  global_route_repair: before repair, setup -291.2 ps (slow), hold -84.7 ps (fast), -59.6 ps (slow)
   grt-18b  [INFO RSZ-0032] Inserted 617 hold buffers.
   grt-18b  global_route_repair: after the second round, setup -15.5 ps (slow), hold -1.1 ps (fast), 13.9 ps (slow)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Global route (8 threads)
     - grt-18a
     - grt-18b
   * - Resources used, overflow
     - 35.37%, 0
     - 35.40%, 0
   * - Hold before repair, fast corner
     - -22.5 ps
     - -84.7 ps
   * - Setup before repair, slow corner
     - -338.2 ps
     - -291.2 ps
   * - Hold buffers of the first round
     - 278
     - 617
   * - Setup at the end of the stage
     - -3.3 ps
     - -15.5 ps
   * - Hold at the end of the stage, fast corner
     - -2.4 ps
     - -1.1 ps
   * - Stage time (route and repair)
     - 24.9 minutes
     - 33.7 minutes

Grt-18b repeats signoff-15's figures to the tenth of a picosecond; the slew repair added at the end of the second round did not move them. With the macros' clocks on time, grt-18a starts its repair with 62 ps less hold to mend, inserts less than half the hold buffers, and ends 12.2 ps nearer setup closure. Legalisation and the incremental route still cost 36.6 ps of setup in the first round (-4.4 to -41.0 ps), which the second round recovers. Grt-18a went on through detailed routing and sign-off as signoff-16.
