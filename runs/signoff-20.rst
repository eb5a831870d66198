Signoff-20: one make signoff from an empty build folder, with data nets over 64 loads split at placement
=========================================================================================================

Run signoff-20 is one ``make signoff`` in a fresh clone of a7dbc43 with an empty build folder, 8 threads (detailed routing 14), started at 21:58 UTC on 2026-12-23 and ended at 00:59 UTC on 2026-12-24 (3 h 01 min wall clock, peak memory 40.8 GB in detailed routing), with nothing else running beside its detailed routing. It is the first run that went from an empty build folder to a sign-off verdict in one invocation. Its flow is the first whole run of the fanout split at placement (a8bf842, trial grt-19), and its ECO stage is that of 262f080 (signoff-19). The sign-off command ran in the clone, outside the repository's own folder, so its ``lock`` check had no locked copy to compare and reported itself not applicable; ``signoff run --only lock`` in the repository itself passed 2 of 2 items afterwards.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall clock
     - Result
   * - Synthesis, floorplan
     - 3 min
     - as signoff-18
   * - Placement
     - 8 min
     - 461 buffers in 140 nets for the fanout limit; setup -9.6 ps, total -199 ps (slow), hold -13.4 ps (fast); 85,910 cells
   * - Clock tree
     - 5 min
     - not read for this record
   * - Global route and its repair
     - 32 min
     - no overflow; setup -0.0 ps, hold +5.1 ps (fast), +25.8 ps (slow)
   * - Detailed routing
     - 1 h 11 min
     - 32,169, 3,681, 1,870, 27 and 0 violations after passes 0 to 4; peak 40.8 GB
   * - Final stage (fill, extraction, final timing)
     - 6 min
     - setup -53.2 ps, total -243.2 ps (slow); hold -0.6 ps (fast), -1.9 ps (slow); 92,838 cells
   * - ECO and the eco variant's final report
     - 14 min
     - 79 cells swapped, no wire changed; setup +2.0 ps, total 0 (slow); hold -0.6 ps (fast), -1.9 ps (slow)
   * - Views
     - 7 min
     - written from the eco variant
   * - Sign-off command
     - 23 min
     - SIGNOFF FAIL (below)
   * - Own checks
     - 6 min
     - 8 of 8 passed

Every figure up to the final timing repeated trial grt-19, which ran the same flow files on a copied synthesis and floorplan. Detailed routing took 1 h 11 min here against 2 h 57 min in grt-19 and signoff-18, which ran beside other heavy work.

ECO
---

.. code-block:: text

   eco: before, setup -53.2 ps, total -243.2 ps (slow), hold -0.6 ps (fast)
   eco: setup pass 1, round 1, 31 cells to SLVT, setup -28.3 ps (slow), hold -0.6 ps (fast)
   eco: setup pass 1, round 17 found no LVT cell left on the failing paths
   eco: setup pass 1, parasitics read again, setup -2.2 ps (slow), hold -0.6 ps (fast)
   eco: path ends, round 1, 4 tried, 3 kept in all, 1 taken back in all, setup 2.0 ps, total 0.0 ps (slow), hold -0.6 ps (fast)
   eco: slew round 1, 10 pins over the limit, 4 LVT drivers
   eco: slew round 2, 4 pins over the limit, 0 LVT drivers
   eco: no wire changed: 79 cells swapped to their threshold-voltage twin, none moved, added or removed
   eco: after, setup 2.0 ps, total 0.0 ps (slow), hold -0.6 ps (fast), slew 4 pins over (slow), 0 (fast)
   final_timing: setup 2.0 ps, total 0.0 ps (slow); hold -0.6 ps, total -0.9 ps (fast), -1.9 ps (slow)
   eco_choice: eco (ECO setup 2.0 ps, hold -0.6 ps, 79 cells swapped, no wire changed; base setup -53.2 ps, hold -0.6 ps)

The base's worst setup path, 25 ps worse than signoff-18's, was a chain of LVT cells that 31 swaps of the first round took to -28.3 ps; the ECO closed setup with fewer swaps than on signoff-18's base (79 against 100). The two hold misses of the base were untouched: the ECO of 262f080 could only take back its own swaps, and judged hold at the fast corner alone.

The sign-off run
----------------

Functional-mode timing reports of the sign-off command (``build/signoff/full/timing/func``):

.. code-block:: text

   SS  setup +0.0020 ns   hold -0.0018 ns   slew over 0.32 ns at 4 pins (worst place11688/A 0.3424 ns)
   TT  setup +0.0967 ns   hold +0.0068 ns   no pin over the slew limit
   FF  setup +0.1388 ns   hold -0.0006 ns   no pin over the slew limit

The command's verdict:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 328 s
           fail slew/func/SS: 4 pins over; worst place11688/A 0.3424 ns (at most 0.32), place11710/A 0.3312 ns (at most 0.32)
   FAIL  slack        32 of 36 items passed, 331 s
           fail hold/func/SS: -0.001755 ns (at least 0), scan_in[10] to u_l2_request.g_place[3].address_q[7]$_DFF_P_/SI; 1 of 25090 endpoints miss
           fail hold/func/FF: -0.000557 ns (at least 0), u_downgrade.g_slot[0].vmid_q[0]$_DFF_P_/QN to u_downgrade.done_vmid[0][0]$_DFFE_PP_/D; 2 of 25090 endpoints miss
   SIGNOFF FAIL l1d (not signed off): 25 passed; failed: slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The shift mode missed hold at the same two endpoints. Every other check passed, among them routing, drc, lvs, clocks, ir, gatesim and equiv. The project's own checks passed 8 of 8 on the eco variant (utilisation 52.18% of the database, SLVT 4.55% of 92,857 cells, scan shift over 11,431 flops on 16 chains). ``runs/signoff.csv`` was written by this run.

Causes
------

Slew. The split removed every pin of signoff-19's misses: the 127-load net is gone, and no data net has more than 64 loads. The four pins over the limit at SS are on two other nets, each driven by one ``INVx1`` across about 28 fF of wire to two loads (``net1695``: ``_079803_`` to the buffer ``place11688`` and an ``AO21x1``; ``net1591``: ``_079709_`` to ``place11710`` and an ``AO21x1``), both at x 201 um. The ECO had already swapped both drivers to SLVT; no twin drives harder, so only a larger cell or a buffer, with new routing, can mend them. No pin is over the limit at TT or FF (signoff-19: 6 and 34).

Hold. Both misses have only LVT cells between their ends, so no swap to a slower twin exists on the data path:

* SS: the scan input ``scan_in[10]`` through its port buffer (``BUFx2``) and a wire with 140 ps of slew to the scan input of ``u_l2_request.g_place[3].address_q[7]``. The global route's repair left +25.8 ps at the slow corner; the extracted wire took it below zero.
* FF: ``u_downgrade.g_slot[0].vmid_q[0]`` to ``u_downgrade.done_vmid[0][0]``, whose capturing clock comes through the leaf buffer ``clkbuf_leaf_33_clk_regs`` (127.5 ps at the fast corner).

Each capturing register's clock comes through a leaf buffer that is LVT, so its SLVT twin would bring the capture clock earlier. The ECO of a972ae9 tries that (signoff-21).
