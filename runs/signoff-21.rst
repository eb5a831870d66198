Signoff-21: the ECO brings the capture clock of the two hold misses earlier, and slack passes
=============================================================================================

Run signoff-21 is ``make signoff`` at a972ae9 in a copy of signoff-20's build folder, 8 threads, started at 00:51 UTC on 2026-12-24 and ended at 01:52 UTC (1 h 01 min). Commit a972ae9 changed only the ECO stage's script (``flow/eco.tcl``) and the README since signoff-20's a7dbc43, so by the flow's content stamps only the ECO, the eco variant's final report, the views, the sign-off and the own checks were redone (the log names ``flow: eco inputs changed`` alone); the routed base database is signoff-20's, made from an empty build folder.

Cause
-----

Signoff-20 failed ``slack`` on two hold misses with only LVT cells between their ends (``runs/signoff-20.rst``, Causes): the ECO of a7dbc43 could only take back its own swaps and judged hold at the fast corner alone. Both capturing registers are clocked through an LVT leaf buffer, whose SLVT twin has the same outline and pins and brings the capture clock earlier.

Fix
---

Commits 488a1dd and a972ae9 change the ECO:

* hold is judged at the slow and the fast corner, in every step that keeps or takes back a swap;
* where the base misses hold, SLVT cells on the failing hold paths go to their LVT twin one at a time (none existed on signoff-20's two paths, so this step tried nothing here);
* where no such cell is left, a buffer of the clock path into the capturing register, from the one that drives its clock pin upward (at most three, never across a clock gate), goes to its SLVT twin, kept only if hold improves and setup stays at or above 1 ps; a round that reads worse once the parasitics are read again is taken back whole;
* swaps go through the database (``swapMaster``) instead of the resizer's ``replace_cell``, and the log names every path-end, hold and clock swap.

ECO
---

.. code-block:: text

   eco: before, setup -53.2 ps, total -243.2 ps (slow), hold -0.6 ps (fast), -1.4 ps (slow)
   eco: after slew, setup 2.0 ps (slow), hold -0.6 ps (fast), -1.4 ps (slow)
   eco: capture clock clkbuf_leaf_33_clk_regs (clock of u_downgrade.done_vmid\[0\]\[0\]$_DFFE_PP_) to BUFx24_ASAP7_75t_SL, hold -0.4 ps (fast), -1.4 ps (slow), setup 2.0 ps (slow)
   eco: capture clock sram_clock_u_bank_12.u_sram_0 (clock of u_bank_12.u_sram) to BUFx4_ASAP7_75t_SL, hold 1.2 ps (fast), -1.4 ps (slow), setup 2.0 ps (slow)
   eco: capture clock clkbuf_3_4__f_u_l2_request.g_place\[3\].place_clk_split_3 (clock of u_l2_request.g_place\[3\].address_q\[7\]$_DFF_P_) to BUFx24_ASAP7_75t_SL, hold 1.2 ps (fast), 3.6 ps (slow), setup 2.0 ps (slow)
   eco: no wire changed: 82 cells swapped to their threshold-voltage twin, none moved, added or removed
   eco: after, setup 2.0 ps, total 0.0 ps (slow), hold 1.2 ps (fast), 3.6 ps (slow), slew 4 pins over (slow), 0 (fast)
   final_timing: setup 2.0 ps, total 0.0 ps (slow); hold 1.2 ps, total 0.0 ps (fast), 3.2 ps (slow)
   eco_choice: eco (ECO setup 2.0 ps, hold 1.2 ps, 82 cells swapped, no wire changed; base setup -53.2 ps, hold -0.6 ps)

The ECO's session reads hold at the slow corner in the flow's constraints, where scan_en is free (-1.4 ps before the ECO); the final report reads it in the functional mode (-1.9 ps on the base, +3.2 ps on the eco variant). The steps before the clock swaps repeated signoff-20's ECO (79 cells).

The sign-off run
----------------

.. code-block:: text

   SS  setup +0.0020 ns   hold +0.0034 ns   slew over 0.32 ns at 4 pins (worst place11688/A 0.3424 ns)
   TT  setup +0.0980 ns   hold +0.0113 ns   no pin over the slew limit
   FF  setup +0.1389 ns   hold +0.0012 ns   no pin over the slew limit

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 434 s
           fail slew/func/SS: 4 pins over; worst place11688/A 0.3424 ns (at most 0.32), place11710/A 0.3312 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 435 s
   SIGNOFF OPEN l1d (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Hold is met at every corner in both modes (shift: +3.2 ps at SS, +1.2 ps at FF). Clock slew 57.8 ps (at most 60), port skew 41.0 ps (at most 46.9), both as in signoff-20: the three swapped buffers are leaf and SRAM-tap buffers. The ``lock`` check had no locked copy beside the clone and reported itself not applicable, as in signoff-20. The project's own checks passed 8 of 8 on the eco variant. ``runs/signoff.csv`` was written by this run.

What stays open
---------------

``electrical``: the same four pins as in signoff-20, on two nets each driven by one ``INVx1`` (SLVT after the ECO) across about 28 fF of wire. No threshold-voltage twin drives harder; a larger driver or a buffer needs new routing of those nets.
