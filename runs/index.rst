Runs
====

Each row is one run of the flow. WNS and TNS are setup slack at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty) as the flow reports them, and hold is at the fast corner. A dash means the stage was not reached. The records below the table give the cause and fix of each run that decided something.

``runs/signoff.csv`` is a generated file: ``signoff run --record``, which ``make signoff`` calls, writes the figures of the last whole sign-off run into it (signoff-33, SIGNOFF PASS, release 1.2; release 1.1's figures, from signoff-25, are those at tag ``v1.1``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Die (um)
   * - trial-1
     - before the first commit, ``MISS_DEPTH`` 16
     - detailed placement
     - -172.4
     - -86,539
     - not read
     - -
     - -
     - 87,451
     - 327.5 x 166.3
   * - trial-2
     - before the first commit, ``MISS_DEPTH`` 16
     - detailed placement
     - -55.1
     - -8,191
     - not read
     - -
     - -
     - 86,070
     - 327.5 x 166.3
   * - trial-3
     - 31daaf1, ``MISS_DEPTH`` 16
     - detailed placement
     - -13.4
     - -382
     - -13.6 (ideal clock)
     - -
     - -
     - 86,384
     - 327.5 x 166.3
   * - trial-4
     - dfbbab9, ``MISS_DEPTH`` 8, with uncommitted flow settings
     - detailed placement
     - -141.6
     - -430,486
     - not read
     - -
     - -
     - 84,134
     - 327.5 x 166.3
   * - trial-5
     - a6e43e0, ``MISS_DEPTH`` 8, with uncommitted flow settings
     - detailed placement
     - -219.4
     - -871,295
     - not read
     - -
     - -
     - not read
     - 327.5 x 166.3
   * - place-6
     - d1c5427 (RTL and flow as committed), ``MISS_DEPTH`` 8
     - detailed placement
     - -5.9
     - -29
     - -11.7 (ideal clock)
     - 9.97% (placement)
     - -
     - 81,858
     - 327.5 x 166.3
   * - ci-dry
     - 2e21647, ``MISS_DEPTH`` 8, 8 threads
     - detailed placement
     - -5.9
     - -29
     - not read
     - 9.97% (placement)
     - -
     - 81,858
     - 327.5 x 166.3
   * - cts-7
     - d1c5427 (place-6 database), committed clock-tree hooks
     - clock tree, stopped in hold repair
     - -298.1
     - -181,726
     - -70.7 before repair, 9,597 endpoints
     - -
     - -
     - 81,858 + 18,391 hold buffers
     - 327.5 x 166.3
   * - route-8
     - 0c7d4a0, flow of 1342a12 (gate-ordered chains, SRAM clocks hung after the tree)
     - global route, stopped in hold repair
     - -51.9 (global route, after repair of the worst tenth)
     - -29,552
     - -61.1 before repair, -33.2 stalled
     - 0
     - -
     - 81,854 placed, 3,711 hold buffers after the tree
     - 327.5 x 166.3
   * - route-9
     - 207ac38, flow of 2d6e783 (clock gates split, outline of 207ac38)
     - detailed routing, stopped in the first pass
     - -31.8 (global route, after repair)
     - not read
     - -39.1 (global route)
     - 0
     - 14,834 at 60% of the first pass
     - 82,665 placed
     - 325.6 x 165.0
   * - signoff-10
     - 41d2c80 (RTL freeze), flow of 0b32f13 (frozen outline)
     - detailed routing, stopped in the second pass
     - -89.9 (global route, after repair)
     - not read
     - +3.7 (global route)
     - 0
     - 36,545 after the first pass
     - 84,415 placed
     - 326.7 x 165.5
   * - ci-dry-2
     - db2e0a3, 8 threads, fresh clone, empty HOME
     - detailed placement (CI, 4 of 4 steps pass in about 18 minutes)
     - not read
     - not read
     - not read
     - -
     - -
     - not read
     - 326.7 x 165.5
   * - place-11
     - 41d2c80, flow of 16477ed with ``PLACE_DENSITY`` 0.40, 4 threads
     - clock tree
     - +0.41 (after the tree)
     - 0
     - met with the 10 ps margin (after the tree)
     - -
     - -
     - 85,279 placed, 697 hold buffers after the tree
     - 326.7 x 165.5
   * - ci-dry-3
     - f3360ba (target density 0.40), 8 threads, fresh clone, empty HOME
     - detailed placement (CI, 4 of 4 steps pass in about 16 minutes)
     - not read
     - not read
     - not read
     - -
     - -
     - not read
     - 326.7 x 165.5
   * - signoff-12
     - 41d2c80, flow of 3a5ef5f, 8 threads (detailed routing 14)
     - final database, GDS, views and the whole sign-off
     - -83.7 (sign-off, SS)
     - -7,484 (sign-off, 280 endpoints)
     - -44.9 (FF), -10.9 (TT)
     - 0 (global route, 34.9%)
     - 1 router violation against the trunk rule; sign-off routing and drc 0
     - 91,913 (final)
     - 326.7 x 165.5
   * - ci-dry-4
     - 6908405 (cell padding, routing stages split), 8 threads, fresh clone, empty HOME
     - detailed placement (CI, 4 of 4 steps pass in about 16 minutes, placement 723 s)
     - not read
     - not read
     - not read
     - -
     - -
     - not read
     - 326.7 x 165.5
   * - signoff-13
     - 41d2c80, flow of b2523f3, one ``make signoff`` in a fresh clone with an empty build folder, 8 threads (detailed routing 14)
     - final database, GDS, views, the whole sign-off and the own checks (2 hours 38 minutes)
     - -83.7 (sign-off, SS)
     - -7,484 (sign-off, 280 endpoints)
     - -44.9 (FF), -10.9 (TT)
     - 0 (global route, 34.9%)
     - 1 router violation against the trunk rule; sign-off routing and drc 0
     - 91,913 (final)
     - 326.7 x 165.5
   * - grt-14a
     - 41d2c80, signoff-12's clock-tree database, clock nets on M5 to M7, 4 threads
     - global route and repair
     - -16.3 (global route, after repair)
     - not read
     - +8.7 (global route)
     - 0 (35.6%)
     - -
     - not read
     - 326.7 x 165.5
   * - grt-14b
     - 41d2c80, signoff-12's clock-tree database, slew margin 20% and repair_design after hold repair, 4 threads
     - global route and repair
     - -78.6 (global route, after repair)
     - not read
     - -6.8 (global route)
     - 0
     - -
     - not read
     - 326.7 x 165.5
   * - grt-14c
     - 41d2c80, signoff-12's clock-tree database, both changes, 4 threads
     - global route, stopped in repair (memory, beside signoff-13's detailed routing)
     - -343.7 (before repair)
     - not read
     - -49.5 (before repair)
     - 0 (35.6%)
     - -
     - not read
     - 326.7 x 165.5
   * - grt-14e
     - 41d2c80, signoff-14's placement, clock tree built with ``-obstruction_aware`` and ``-distance_between_buffers 60``, global route as in signoff-14, 4 threads
     - global route and repair
     - -46.1 (global route, after repair)
     - not read
     - -0.3 (global route)
     - not read
     - -
     - not read
     - 326.7 x 165.5
   * - signoff-14
     - 41d2c80, flow of d4c6bc6, one ``make signoff`` in a fresh clone with an empty build folder, 8 threads (detailed routing 14)
     - final database, GDS, views, the whole sign-off and the own checks
     - -46.1 (sign-off, SS)
     - -1,116 (sign-off, 133 endpoints)
     - +0.8 (FF), met at every corner
     - 0 (global route, 35.9%)
     - 5 router violations; sign-off routing 4 (M1, M3 spacing), drc 0
     - 92,332 (final)
     - 326.7 x 165.5
   * - grt-15
     - 41d2c80, flow of 6c24b28 (clock leaves split at the macros, tree built obstruction-aware with a buffer every 60 um, port buffers on their pins, second repair round), placed again from 8e7e476, 8 threads
     - global route and repair
     - -15.5 (global route, after repair)
     - not read
     - -1.4 (global route)
     - 0 (35.4%)
     - -
     - not read
     - 326.7 x 165.5
   * - grt-15b
     - 41d2c80, grt-15 with the second round's hold repair after its slew repair, flow redone from synthesis, 8 threads
     - global route and repair
     - -15.5 (global route, after repair)
     - not read
     - -1.1 (global route)
     - 0 (35.4%)
     - -
     - not read
     - 326.7 x 165.5
   * - ci-dry-5
     - f53af5c (scan port buffers, slew margin), 8 threads, fresh clone, empty HOME
     - detailed placement (CI, 4 of 4 steps pass in 1,026 s, placement 739 s)
     - not read
     - not read
     - not read
     - -
     - -
     - not read
     - 326.7 x 165.5
   * - ci-dry-6
     - e66dc32 (records of signoff-14, rewritten pending list), 8 threads, fresh clone, empty HOME
     - detailed placement (CI, 4 of 4 steps pass in 1,033 s)
     - not read
     - not read
     - not read
     - -
     - -
     - not read
     - 326.7 x 165.5
   * - signoff-15
     - 41d2c80, flow of baf4aaa, one ``make signoff`` in a fresh clone with an empty build folder, 8 threads (detailed routing 14); the route repair stage stopped by hand in its second pass
     - final database, GDS, views, the whole sign-off and the own checks
     - -20.5 (sign-off, SS)
     - -1,233 (sign-off, 160 endpoints)
     - -17.6 (FF, 100 endpoints), +13.2 (TT), +8.1 (SS)
     - 0 (global route, 35.4%)
     - 5 router violations (4 on M2, 1 short on M3); sign-off routing 5, drc 0
     - 92,833 (final)
     - 326.7 x 165.5
   * - ci-dry-7
     - baf4aaa (grt-15b flow, bench with the exact model, views of both modes), 8 threads, fresh clone, empty HOME, beside the clean run signoff-15
     - detailed placement (CI, 4 of 4 steps pass in 876 s)
     - -3.0 (placement)
     - -60 (placement)
     - -13.5 (placement)
     - -
     - -
     - 85,446 (placed)
     - 326.7 x 165.5
   * - ci-dry-8
     - 9fc8d4a (signoff-15 records, rewritten pending list), 8 threads, fresh clone, empty HOME, beside two sign-off runs on signoff-15's build
     - detailed placement (CI, 4 of 4 steps pass in 1,192 s)
     - -3.0 (placement)
     - -60 (placement)
     - -13.5 (placement)
     - -
     - -
     - 85,446 (placed)
     - 326.7 x 165.5
   * - grt-16
     - 41d2c80, flow of 7ca361f (hold margin 20 ps, fanout 40, slew margin 35%, leaf cuts over 55 ps), 8 threads, empty build folder
     - start of the global route's repair, stopped
     - -520.4 (global route, before repair)
     - not read
     - not read (11,859 hold endpoints)
     - not read
     - -
     - not read
     - 326.7 x 165.5
   * - grt-17
     - 41d2c80, flow of db9d2bd (hold margin 10 ps), 8 threads, empty build folder
     - global route's repair, stopped after its first round
     - -202.1 (global route, after legalisation)
     - not read
     - -110.6 (global route, after hold repair)
     - 0 (36.72%)
     - -
     - 86,315 (placed)
     - 326.7 x 165.5
   * - ci-dry-9
     - db9d2bd, 8 threads, fresh clone, empty HOME, beside grt-17
     - detailed placement (CI, 4 of 4 steps pass in 1,130 s)
     - -3.0 (placement)
     - not read
     - not read
     - -
     - -
     - 86,315 (placed)
     - 326.7 x 165.5
   * - grt-18
     - 41d2c80, flow of db9d2bd without the fanout limit, slew margin 20%, with a macro clock re-tap at the global route, 8 threads, empty build folder
     - start of the global route's repair, stopped by EST-0104
     - -
     - -
     - -
     - 0 (35.37%)
     - -
     - 85,446 (placed)
     - 326.7 x 165.5
   * - grt-18a
     - 41d2c80, flow of a772c90, 8 threads, empty build folder, beside grt-18b
     - global route and repair (continued as signoff-16)
     - -3.3 (global route, after repair)
     - not read
     - -2.4 (global route)
     - 0 (35.37%)
     - -
     - 85,446 (placed)
     - 326.7 x 165.5
   * - grt-18b
     - 41d2c80, flow of a772c90 without the leaf cuts and with signoff-15's SRAM tap weight, 8 threads, empty build folder, beside grt-18a
     - global route and repair
     - -15.5 (global route, after repair)
     - not read
     - -1.1 (global route)
     - 0 (35.40%)
     - -
     - 85,446 (placed)
     - 326.7 x 165.5
   * - signoff-16
     - 41d2c80, flow of a772c90, every stage once from an empty build folder in three invocations (grt-18, grt-18a, ``make signoff``), 8 threads (detailed routing 14)
     - final database, GDS, views, the whole sign-off and the own checks
     - -28.4 (sign-off, SS)
     - -473 (sign-off, 50 endpoints)
     - +0.3 (FF), +16.6 (TT), +16.7 (SS)
     - 0 (global route, 35.37%)
     - 0 router violations; sign-off routing, drc and lvs clean
     - 92,371 (final)
     - 326.7 x 165.5
   * - ci-dry-10
     - b150eba, 8 threads, fresh clone, empty HOME, beside the sign-off and own checks of signoff-16
     - detailed placement (CI, 4 of 4 steps pass in 937 s)
     - not read
     - not read
     - not read
     - -
     - -
     - not read
     - 326.7 x 165.5
   * - eco-16
     - 41d2c80, flow of e723b84 on signoff-16's build, repair on 8 threads, routing on 14
     - ECO repair, detailed routing of every net, final report; the choice kept the base database
     - -45.5 (flow, SS; +0.1 before routing)
     - -467 (flow)
     - +5.4 (FF), +16.1 (SS)
     - -
     - 0 router violations
     - 92,578 (final)
     - 326.7 x 165.5
   * - ci-dry-11
     - 1ab87a2 (ECO stage in ``make signoff``, ECO choice step), 8 threads, fresh clone, empty HOME, beside the views and sign-off of ``make signoff`` on signoff-16's build
     - detailed placement (CI, 5 of 5 steps pass in 849 s)
     - not read
     - not read
     - not read
     - -
     - -
     - not read
     - 326.7 x 165.5
   * - rc-16
     - 41d2c80, signoff-16's final database, 8 threads
     - global route of the final placement against its extraction (``make layer-rc``); no repair
     - not read
     - not read
     - not read
     - not read
     - -
     - 92,371 (final)
     - 326.7 x 165.5
   * - cts-19t
     - 41d2c80, flow of 431b27c on signoff-17's placement, 4 threads, twice (as the flow has it, and with ``-delay_buffer_derate 0.5``)
     - clock tree (both trials gave the same tree)
     - not read
     - not read
     - not read
     - -
     - -
     - not read
     - 326.7 x 165.5
   * - signoff-17
     - 41d2c80, flow of 431b27c (ECO of c44daaf), one ``make signoff`` from an empty build folder, 8 threads, routing on 14
     - final report; stopped in the ECO's detailed routing (DRT-1231), no sign-off
     - -67.1 (flow, SS)
     - -3,414 (flow)
     - +0.3 (FF), +26.8 (SS)
     - 0
     - 0 router violations (base)
     - 92,769 (final)
     - 326.7 x 165.5
   * - ci-dry-12
     - d69738e (flow back to the platform's parasitics, ECO fixes), 8 threads, fresh clone, empty HOME, beside eco-17's repair and routing
     - detailed placement (CI, 5 of 5 steps pass in 975 s)
     - not read
     - not read
     - not read
     - -
     - -
     - not read
     - 326.7 x 165.5
   * - eco-17
     - 41d2c80, flow of d69738e on signoff-16's build, repair on 8 threads, routing on 14
     - ECO repair (setup +5.0 ps, hold +10.0 ps before routing); routing of the 653 touched nets stopped twice with DRT-1231, no eco variant
     - -28.4 (base, unchanged)
     - not read
     - +0.3 (FF, base)
     - -
     - not routed
     - not read
     - 326.7 x 165.5

   * - signoff-18
     - 41d2c80, flow of d13c7c8 to the final stage and ECO of a79d20f, from an empty build folder, 8 threads (routing 14)
     - sign-off of the eco variant (80 cells swapped to SLVT, no wire changed); base repeated signoff-16
     - -17.2 (eco; base -28.4)
     - -50.9 (eco; base -472.4)
     - +0.3 (FF)
     - 0
     - 0 router violations
     - 92,371
     - 326.7 x 165.5
   * - signoff-19
     - 41d2c80, signoff-18's routed base, ECO of 262f080, 8 threads
     - sign-off of the eco variant (100 cells swapped to SLVT, 20 of them registers and clock gates at path ends, no wire changed)
     - +2.2 (eco; base -28.4)
     - 0 (eco; base -472.4)
     - +0.3 (FF)
     - 0
     - 0 router violations
     - 92,371
     - 326.7 x 165.5
   * - grt-19
     - 41d2c80, flow of 6c3a788 with data nets over 64 loads split at placement (trial; in the flow on main since a8bf842), 8 threads
     - final timing (routing: no violation after 5 passes, signoff-18: 7); no ECO, no sign-off
     - -53.2 (global route -0.0)
     - -243.2
     - -0.6 (fast)
     - 0
     - -
     - 92,838
     - 326.7 x 165.5
   * - signoff-20
     - 41d2c80, flow and ECO of a7dbc43 (data nets over 64 loads split at placement), one make signoff from an empty build folder, 8 threads (routing 14)
     - sign-off of the eco variant (79 cells swapped to SLVT, no wire changed): SIGNOFF FAIL, slack (hold -1.8 ps at SS, -0.6 ps at FF) failed, electrical open (4 pins at SS)
     - +2.0 (eco; base -53.2)
     - 0 (eco; base -243.2)
     - -0.6 (FF)
     - 0
     - 0 router violations (5 passes)
     - 92,838
     - 326.7 x 165.5
   * - signoff-21
     - 41d2c80, signoff-20's routed base, ECO of a972ae9, 8 threads
     - sign-off of the eco variant (82 cells swapped, 3 of them clock buffers into the capturing registers of the hold misses, no wire changed): SIGNOFF OPEN, slack passed, electrical open (4 pins at SS)
     - +2.0 (eco; base -53.2)
     - 0 (eco; base -243.2)
     - +1.2 (FF)
     - 0
     - 0 router violations (5 passes)
     - 92,838
     - 326.7 x 165.5
   * - route-eco-21
     - signoff-20's eco variant, two drivers resized to INVx3 and their four nets routed again (trial script, not in the flow), 8 threads
     - detailed routing stopped with DRT-1231 on an untouched flop's scan enable as its third pass began (1,722 and 1,714 violations after passes 0 and 1); no routed database
     - -
     - -
     - -
     - -
     - 1,714 router violations when stopped
     - -
     - 326.7 x 165.5
   * - signoff-22
     - 41d2c80, flow and ECO of 35f80dd (port buffers' nets routed again before the slew repair reads them), one make signoff from an empty build folder, 8 threads (routing 14)
     - sign-off of the eco variant (70 cells swapped, 2 of them clock buffers, no wire changed): SIGNOFF FAIL, every item of every check passed but the open-item row of electrical, which had nothing left under it
     - +2.8 (eco; base -44.9)
     - 0 (eco; base -226.7)
     - +0.2 (FF)
     - 0
     - 0 router violations (7 passes)
     - 92,831
     - 326.7 x 165.5
   * - signoff-23
     - 41d2c80, commit 57f5869 (the electrical row removed), make signoff on a copy of signoff-22's build folder, 8 threads
     - SIGNOFF PASS for l1d, 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record not applicable); own checks 8 of 8
     - +2.8 (eco; base -44.9)
     - 0 (eco; base -226.7)
     - +0.2 (FF)
     - 0
     - 0 router violations (7 passes)
     - 92,831
     - 326.7 x 165.5
   * - signoff-24
     - 41d2c80, commit 4891011, one make signoff in a fresh clone with an empty build folder, 8 threads (routing 14), nothing else running
     - SIGNOFF PASS for l1d, 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record not applicable); own checks 8 of 8; make signoff exit 0; every figure equal to signoff-22's and -23's
     - +2.8 (eco; base -44.9)
     - 0 (eco; base -226.7)
     - +0.2 (FF)
     - 0
     - 0 router violations (7 passes)
     - 92,831
     - 326.7 x 165.5
   * - signoff-26
     - 41d2c80, commit 11fd0dc (45 ps setup margin at the global route, ECO hold floor 2 ps, slew ceiling 310 ps), make grt in a fresh clone with an empty build folder, 8 threads
     - global route and repair; not routed, since it ended further from closure than the flow (``runs/signoff-26.rst``)
     - -7.7 (global route, after repair; flow +0.2)
     - not read
     - +3.1 (global route, fast; flow +10.0)
     - 0
     - -
     - 93,007 (global route, without taps, fill and decaps; 92,868 in signoff-25)
     - 326.7 x 165.5
   * - signoff-25
     - 41d2c80, commit cc6236a (release 1.1), one make signoff in a fresh clone with an empty build folder, 8 threads (routing 14)
     - SIGNOFF PASS for l1d, 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record not applicable); own checks 8 of 8; make signoff exit 0; --release SIGNOFF PASS (28 checks); scan mode times scan_en (64,223 timed endpoints)
     - +2.8 (eco; base -44.9)
     - 0 (eco; base -226.7)
     - +0.2 (FF)
     - 0
     - 0 router violations (7 passes)
     - 92,831
     - 326.7 x 165.5
   * - eco-25
     - signoff-25's routed base, ECO of 11fd0dc (hold floor 2 ps, slew ceiling 310 ps), then sign-off's parasitics, slack, electrical and clocks checks
     - 4 checks passed; 71 cells swapped; worst slew at SS 303.5 ps against 319.4; hold floor not reached (``runs/signoff-26.rst``)
     - +2.8 (eco)
     - 0 (eco)
     - +0.2 (FF)
     - -
     - -
     - 92,831
     - 326.7 x 165.5
   * - handoff-25
     - signoff-25's views, make handoff
     - flat timing of the views: 2 of 6 corner and mode pairs within 0.5 ps of sign-off, the rest up to 1.2 ps worse on port paths (traced to the SDC's reference register); 6 of 6 models met every budget in the wrapper; 2,540 of 2,540 pins match (``runs/handoff-25.rst``)
     - +2.8 (flat, SS)
     - 0
     - +0.2 (flat, FF)
     - -
     - -
     - -
     - -
   * - signoff-27
     - 6d2fbb2 (first mend of three RTL faults), one make signoff in a fresh clone with an empty build folder, 8 threads
     - global route repair; stopped by the tool (GRT-0229) after the mend's correction logic cost 50 to 100 ps on the tag write data, victim and line-state flops (``runs/signoff-27.rst``)
     - -128.7 (global route, before the second round; flow +0.2 in signoff-25)
     - not read
     - -47.9 (global route, fast)
     - -
     - -
     - not read
     - 326.7 x 165.5
   * - signoff-28
     - 4f8852c (correction from a registered flag), one make signoff in a fresh clone with an empty build folder, 8 threads (routing 14)
     - detailed routing, stopped by hand in its first pass after the global route ended at -54.3 ps on the store's and the fill's range compares (``runs/signoff-28.rst``)
     - -54.3 (global route, after repair)
     - not read
     - +9.7 (global route, fast)
     - 0
     - -
     - not read
     - 326.7 x 165.5
   * - signoff-29
     - 1f4f094 (range compares with their own page copies), one make signoff in a fresh clone with an empty build folder, 8 threads, beside ci-dry-23 until 15:16
     - global route and repair; stopped by hand at the start of detailed routing, further from closure than signoff-28 (``runs/signoff-29.rst``)
     - -118.3 (global route, after repair)
     - not read
     - +10.0 (global route, fast)
     - 0
     - -
     - not read
     - 326.7 x 165.5
   * - trial-28a
     - 4f8852c with the downgrade unit of release 1.1 (no pin-register compare for the fill cap), make grt in a fresh clone with an empty build folder, 8 threads, beside trial-28b
     - global route and repair (``runs/trial-28.rst``)
     - -74.8 (global route, after repair)
     - not read
     - +10.0 (global route, fast)
     - 0
     - -
     - not read
     - 326.7 x 165.5
   * - trial-28b
     - 4f8852c with beat 0's own page copy for the fill cap (the fill half of 1f4f094), make grt in a fresh clone with an empty build folder, 8 threads, beside trial-28a
     - global route repair, stopped by hand in its second round (``runs/trial-28.rst``)
     - -128.5 (global route, after the first round)
     - not read
     - -10.5 (global route, fast)
     - 0
     - -
     - not read
     - 326.7 x 165.5
   * - trial-30a
     - d3d5522 (resistance-aware global route), make signoff in a fresh clone from signoff-28's clock-tree database, 8 threads (routing 14)
     - detailed routing, stopped by hand in its second pass to give the machine to trial-30c's base (``runs/trial-30.rst``)
     - -0.6 (global route, after repair)
     - not read
     - +10.0 (global route, fast)
     - 0
     - -
     - not read
     - 326.7 x 165.5
   * - trial-30b
     - d3d5522 without ``-critical_nets_percentage``, make grt in a fresh clone from signoff-28's clock-tree database, 8 threads, beside trial-30a
     - global route and repair (``runs/trial-30.rst``)
     - +0.1 (global route, after repair)
     - not read
     - +8.4 (global route, fast)
     - 0
     - -
     - not read
     - 326.7 x 165.5
   * - trial-30c
     - d3d5522 with a setup margin of 30 ps in the global route's repair (the flow of 7ce4816), make grt in a fresh clone from signoff-28's clock-tree database, 8 threads, beside trial-30a and -30b
     - global route and repair; signoff-30's base (``runs/trial-30.rst``)
     - +28.4 (global route, after repair)
     - not read
     - +10.0 (global route, fast)
     - 0
     - -
     - not read
     - 326.7 x 165.5
   * - signoff-30
     - 7ce4816 (RTL 4f8852c; resistance-aware global route, 30 ps setup margin there), make signoff in trial-30c's clone from its global route, 8 threads (routing 14), beside ci-dry-25 until 21:01
     - sign-off: SIGNOFF FAIL, 26 checks passed, clocks failed (port skew 59.5 ps, clock slew 74.7 ps at TT); own checks 6 of 8 (``runs/signoff-30.rst``)
     - +8.7 (ECO; base -7.6, global route +28.4)
     - 0.0
     - +1.6 (ECO; base -3.1)
     - 0
     - 0
     - 93,032
     - 326.7 x 165.5
   * - trial-31a
     - 4f8852c; chain ends set by reset; clock gates held in place for the tree builder; make cts in a fresh clone from trial-30c's floorplan, 8 threads
     - clock tree (``runs/trial-31.rst``)
     - -18.5 (after the tree's repair)
     - not read
     - not read
     - -
     - -
     - not read
     - 326.7 x 165.5
   * - trial-31b
     - as trial-31a with the gates free, a lockup latch at each chain step that a gate copy splits, and the leaf cut at the widest gap; make cts on trial-31a's placement
     - clock tree (``runs/trial-31.rst``)
     - -20.7 (after the tree's repair)
     - not read
     - not read
     - -
     - -
     - not read
     - 326.7 x 165.5
   * - trial-31c
     - as trial-31b with the chain ends of 925353e; make cts from trial-30c's floorplan, then make grt, 8 threads
     - global route and repair (``runs/trial-31.rst``)
     - +29.1 (global route, after repair; -13.3 after the tree)
     - not read
     - +10.0 (global route, fast)
     - 0
     - -
     - not read
     - 326.7 x 165.5
   * - trial-31d
     - the clock tree stage of 6e4ed0d (port register leaves fed anew), make cts on trial-31c's placement, 8 threads; the fourth of four starts
     - clock tree; signoff-31's base (``runs/trial-31.rst``)
     - +0.4 (after the tree's repair)
     - not read
     - not read
     - -
     - -
     - not read
     - 326.7 x 165.5
   * - signoff-31
     - f90a067 (RTL 4f8852c; chain ends set by reset, clock tree stage of 6e4ed0d), make signoff in trial-31d's clone from its clock tree, 8 threads (routing 14)
     - sign-off: SIGNOFF FAIL, 26 checks passed, electrical failed (3 pins of one net over 320 ps at SS, worst 357.0 ps); clocks passed (port skew 35.0 ps, clock slew 29.2 ps); own checks 8 of 8 (``runs/signoff-31.rst``)
     - +7.6 (base and ECO; global route +18.6)
     - 0.0
     - +4.1
     - 0
     - 0
     - 93,153
     - 326.7 x 165.5
   * - signoff-32
     - d2d6435 to the route, eb8e38a from the final stage (RTL 4f8852c; stronger drivers on the output port buffers' nets at the global route, nets named like instances renamed in the final stage), make signoff in a clone from signoff-31's clock tree, 8 threads (routing 14)
     - sign-off: SIGNOFF PASS, 27 checks passed; worst data slew 303.7 ps at SS; own checks 8 of 8; make signoff exit 0; --release SIGNOFF PASS (28 checks); the first part stopped in the views stage on six partly annotated nets (``runs/signoff-32.rst``)
     - +8.9 (base and ECO; global route +18.6)
     - 0.0
     - +3.3
     - 0
     - 0
     - 93,159
     - 326.7 x 165.5
   * - handoff-32
     - signoff-32's views, make handoff
     - flat timing of the views: 5 of 6 corner and mode pairs within 0.5 ps of sign-off, setup in scan mode at SS 0.7 ps worse; 6 of 6 models met every budget in the wrapper; 2,540 of 2,540 pins match; make handoff exit 2 (``runs/handoff-32.rst``)
     - +8.9 (flat, SS)
     - 0
     - +3.3 (flat, FF)
     - -
     - -
     - -
     - -
   * - signoff-33
     - eb8e38a (release 1.2, RTL 4f8852c), make signoff in a fresh clone with an empty build folder, 8 threads (routing 14)
     - sign-off: SIGNOFF PASS, 27 checks passed, every figure but a run time equal to signoff-32's; own checks 8 of 8; make signoff exit 0 in 3 h 20 min; --release SIGNOFF PASS (28 checks) (``runs/signoff-33.rst``)
     - +8.9 (base and ECO; global route +18.6)
     - 0.0
     - +3.3
     - 0
     - 0
     - 93,159
     - 326.7 x 165.5
   * - handoff-33
     - signoff-33's views, make handoff
     - the same lines as handoff-32; the 0.7 ps in scan mode at SS traced to the views' reference register for the port budgets (probe refsel33); make handoff exit 2 (``runs/handoff-33.rst``)
     - +8.9 (flat, SS)
     - 0
     - +3.3 (flat, FF)
     - -
     - -
     - -
     - -
   * - ci-dry-14
     - a79d20f, fresh clone, empty HOME
     - CI 6 of 6 steps passed in 1,587 s, beside the flow's final stage and ECO
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-15
     - 95a954e, fresh clone, empty HOME
     - CI 6 of 6 steps passed in 2,079 s (placement 1,523 s), beside grt-19's detailed routing on 14 threads
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-16
     - a8bf842 (data nets over 64 loads split at placement), fresh clone, empty HOME
     - CI 6 of 6 steps passed in 2,120 s (placement 1,595 s, setup -9.6 ps as in grt-19), beside grt-19's detailed routing on 14 threads
     - -9.6
     - -199
     - -13.4 (fast)
     - -
     - -
     - 85,910
     - 326.7 x 165.5
   * - ci-dry-17
     - 488a1dd (ECO judging hold at both corners), fresh clone, empty HOME
     - CI 6 of 6 steps passed in 1,129 s (placement 840 s, setup -9.6 ps as in grt-19), beside signoff-20's global route and first routing passes
     - -9.6
     - -199
     - -13.4 (fast)
     - -
     - -
     - 85,910
     - 326.7 x 165.5
   * - ci-dry-18
     - 415377a, fresh clone, empty HOME
     - CI 6 of 6 steps passed in 1,086 s (placement 804 s, setup -9.6 ps as in signoff-20), beside trial route-eco-21's detailed routing on 8 threads
     - -9.6
     - -199
     - -13.4 (fast)
     - -
     - -
     - 85,910
     - 326.7 x 165.5
   * - ci-dry-19
     - 57f5869, fresh clone, empty HOME
     - CI 5 of 6 steps passed in 847 s, beside signoff-23's sign-off: the function step failed when the sign-off command's mutants check could not start its first bench (``prlimit: failed to execute .../mutants/bench0/test=replacement.sh: Text file busy``); placement 694 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-20
     - 57f5869, fresh clone, empty HOME
     - CI 6 of 6 steps passed in 863 s with nothing else running (function step 144 s, placement 634 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-21
     - ef1c83d, fresh clone, empty HOME
     - CI 6 of 6 steps passed in 832 s with nothing else running (function step 134 s, placement 606 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-22
     - d28a077 (release 1.1 with the hand-off targets), fresh clone, empty HOME
     - CI 5 of 5 steps passed in 1,055 s with nothing else running (function step 165 s, placement 780 s, early 92 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-23
     - 1f4f094 (the mended RTL with its bench cases), fresh clone, empty HOME
     - CI 5 of 5 steps passed in 1,191 s beside signoff-29's synthesis and placement (function step 193 s with coverage 100% of 678 lines and 251 branches and 29 of 30 and 19 of 20 mutants caught, placement 884 s, early 94 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-24
     - 6bb0c29 (the RTL of 4f8852c with its bench cases), fresh clone, empty HOME
     - CI 5 of 5 steps passed in 1,330 s beside two global-route trials (function step 181 s with coverage 100% of 670 lines and 245 branches and 29 of 30 and 19 of 20 mutants caught, placement 1,003 s, early 122 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-25
     - 613bfca (the RTL of 4f8852c, resistance-aware global route, 30 ps margin there), fresh clone, empty HOME
     - CI 5 of 5 steps passed in 1,175 s beside signoff-30's final stage and ECO (function step 164 s with coverage 100% of 670 lines and 245 branches and 29 of 30 and 19 of 20 mutants caught, placement 870 s, early 114 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-26
     - b06ec7d (signoff-30's records, pending row for clocks), fresh clone, empty HOME
     - CI 5 of 5 steps passed in 977 s with nothing else running (function step 151 s with coverage 100% of 670 lines and 245 branches and 29 of 30 and 19 of 20 mutants caught, placement 704 s, early 104 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-27
     - 925353e (chain ends set by reset, reset check by bit), fresh clone, empty HOME
     - CI 5 of 5 steps passed in 1,126 s beside trial-31d's clock tree and signoff-31's global route (function step 160 s with coverage 100% of lines and branches and 29 of 30 and 19 of 20 mutants caught, placement 839 s, early 104 s); the later flow commits change the clock tree stage, which CI does not run
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-28
     - f2545d3 (signoff-31's records, pending row for electrical), fresh clone, empty HOME
     - CI 5 of 5 steps passed in 1,313 s beside two short timing probes (function step 184 s with coverage 100% of lines and branches and 29 of 30 and 19 of 20 mutants caught, placement 973 s, early 124 s); the later commits change documents only
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-29
     - d2d6435 (stronger drivers on the output port buffers' long nets at the global route), fresh clone, empty HOME
     - CI 5 of 5 steps passed in 1,444 s beside signoff-32's global route (function step 208 s with coverage 100% of lines and branches and 29 of 30 and 19 of 20 mutants caught, placement 1,078 s, early 131 s); CI does not run the global route
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-30
     - df6437e (signoff-32's records and release 1.2's documents; the final stage's net renaming of eb8e38a), fresh clone, empty HOME, nothing else running
     - CI 5 of 5 steps passed in 914 s (function step 157 s with coverage 100% of lines and branches and 29 of 30 and 19 of 20 mutants caught, placement 663 s, early 78 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-31
     - a72930e (release 1.2's documents), fresh clone, empty HOME
     - CI 5 of 5 steps passed in 1,114 s beside signoff-33's global route (function step 155 s with coverage 100% of lines and branches and 29 of 30 and 19 of 20 mutants caught, placement 810 s, early 125 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ci-dry-32
     - 7ef5051 (signoff-33's records), fresh clone, empty HOME, nothing else running
     - CI 5 of 5 steps passed in 1,141 s (function step 162 s with coverage 100% of lines and branches and 29 of 30 and 19 of 20 mutants caught, placement 859 s, early 100 s)
     - -
     - -
     - -
     - -
     - -
     - -
     - -

Records
-------

.. toctree::
   :maxdepth: 1

   trial-placement
   placement-miss-depth-8
   clock-tree-trial
   route-8
   route-9
   signoff-10
   place-11
   signoff-12
   signoff-13
   grt-14
   signoff-14
   grt-15
   signoff-15
   handoff-15
   grt-16
   signoff-16
   eco-16
   rc-16
   signoff-17
   eco-17
   signoff-18
   signoff-19
   grt-19
   signoff-20
   signoff-21
   route-eco-21
   signoff-22
   signoff-23
   signoff-24
   signoff-25
   signoff-26
   handoff-25
   signoff-27
   signoff-28
   signoff-29
   trial-28
   trial-30
   signoff-30
   trial-31
   signoff-31
   signoff-32
   handoff-32
   signoff-33
   handoff-33
