Grt-19: data nets of more than 64 loads split at placement (trial)
==================================================================

Trial grt-19 is the flow of 6c3a788 with one change, in a clone of its own with its own build folder: ``flow/place_repair.tcl`` sets a fanout limit of 64 and runs the flow's ``repair_design`` again before its setup repair::

   estimate_parasitics -placement
   set_max_fanout 64 [current_design]
   repair_design_helper
   repair_timing_helper -setup

The synthesis and floorplan were copied from signoff-18's build, whose content stamps they match; placement and every later stage were run anew, 8 threads, from 16:20 UTC on 2026-12-23, beside signoff-19. The change went into the flow on main after ci-dry-15, with the same commands.

Cause
-----

Every pin over the slew limit in signoff-18 and signoff-19 is a load of one net of 127 loads, ``net20758`` (``runs/signoff-19.rst``, Electrical). On signoff-18's global route 99 data nets have more than 64 loads (17 of them more than 96), most of them selects of the write crossbar driven by one BUFx8 or BUFx10, and on signoff-19's final database their worst load slews at FF reach 303, 299, 296 and 289 ps below the one net over 320. The global route's repair, which aims 20% under the limit, passes them: the estimated parasitics miss what the router makes of a dense cluster of pins. A net cut to half its loads has about half the wire and half the pin load behind each driver.

The first attempt put the fanout repair after the setup repair: it inserted 466 buffers in 142 nets and left placement at -27.9 ps, since nothing repaired the setup that the new buffers cost. It was stopped in the clock tree stage, and the order was changed to the one above.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-18 (flow of main)
     - grt-19
   * - Placement: fanout repair
     - -
     - 102 fanout and 38 slew violations; 461 buffers in 140 nets, 129 cells resized
   * - Placement: setup (slow), total
     - -3.0 ps, -60 ps
     - -9.6 ps, -199 ps
   * - Placement: hold (fast), cells
     - -13.5 ps, 85,446
     - -13.4 ps, 85,910
   * - Global route, before repair
     - setup -338.2 ps, hold -22.5 ps
     - setup -327.7 ps, hold -41.6 ps
   * - Global route, after legalisation and incremental route
     - setup -41.0 ps, hold -2.1 ps
     - setup -25.0 ps, hold +9.0 ps
   * - Global route, end
     - setup -3.3 ps, hold -2.4 ps
     - setup -0.0 ps, hold +5.1 ps
   * - Overflow
     - 0
     - 0
   * - Data nets over 64 loads at the global route
     - 99
     - 0 (203 of 49 to 64)

The global route's repair took 2,307 s against 1,678 s in signoff-18 (the trial ran beside signoff-19). Judged at the global route, the trial is better than the flow on main in setup and hold, and removes the structure that broke the slew limit; its placement reads 6.6 ps worse, which the global route's repair more than made up.

Detailed routing
----------------

Detailed routing of the trial started at 17:55 UTC on 14 threads, beside the end of signoff-19's sign-off run and then two CI dry runs. Its violations after each pass, against signoff-18's (the flow of main before the change):

.. list-table::
   :header-rows: 1

   * - Pass
     - signoff-18
     - grt-19
   * - 0
     - 32,081 (50 min)
     - 32,169 (52 min)
   * - 1
     - 3,726 (73 min)
     - 3,681 (72 min)
   * - 2
     - 2,173 (35 min)
     - 1,870 (36 min)
   * - 3
     - 54
     - 27
   * - 4
     - 8
     - 0
   * - 5 and 6
     - 8, 0
     - -

Detailed routing converged with no violation after five passes, against seven in signoff-18, in 2 hours 57 minutes (peak 40.1 GB), the same time as signoff-18's. The counts above were read from the router's log while it ran; a second start of the same stage, begun by mistake at 20:59 UTC and stopped within a minute, wrote over that log (``5_2_route.log``), but not over the routed database, which had been written at 20:58. The trial's final stage then ran (fill, the flow's extraction, final timing):

.. code-block:: text

   final_timing: setup -53.2 ps, total -243.2 ps (slow); hold -0.6 ps, total -0.9 ps (fast), -1.9 ps (slow)
   final_timing: 92838 cells, 16619 buffers (2862 hold, 1893 clock), 258 latches

Against signoff-18's base (setup -28.4 ps, total -472.4 ps, hold +0.3 ps), the worst setup path is 24.8 ps worse, the total half, and hold misses by 0.6 ps at the fast corner. The work of this record ended there: the worst paths, the extracted slew, the ECO and sign-off of the trial were not read or run. The split is in the flow on main; a whole run is needed to show whether the ECO closes setup and hold on it, as it did on signoff-18's base, and whether the slew comes under the limit.
