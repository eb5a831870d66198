Signoff-19: the ECO swaps the ends of the failing paths too, and setup is met at every corner
============================================================================================

Run signoff-19 is ``make signoff`` at 262f080 in signoff-18's build folder, 8 threads, started at 16:23 UTC on 2026-12-23. Commit 262f080 changed only the ECO stage's script (``flow/eco.tcl``), so by the flow's content stamps only the ECO, the eco variant's final report, the views and the sign-off were redone; the routed base database is signoff-18's (RTL 41d2c80, flow of d13c7c8, which repeated signoff-16 to the last figure: setup -28.4 ps, hold +0.3 ps).

Cause
-----

Signoff-18's worst path was the clock-gating check from ``u_pipe.p_valid`` to the enable of ``u_write_xbar.u_cg_s1.u_icg_split_1`` (-17.2 ps). Every cell between the two was SLVT after its ECO; only the launching register and the gate were LVT, because the ECO left every cell with a clock pin alone. On signoff-18's eco variant, with its own extracted parasitics, swapping the launching register ``u_pipe.p_valid`` to ``SDFHx1_ASAP7_75t_SL`` alone took its clock-to-output from 69.9 to 56.6 ps and the design's setup from -17.2 to -3.1 ps, with hold unchanged (+0.3 ps at the fast corner). The paths then worst were that gate's check again (-2.9 ps) and the input ``l2_req_ready`` into ``u_l2_request.l2_req_data[*]``, all SLVT up to an LVT capturing register.

Fix
---

Commit 262f080 adds a last setup step to the ECO: where no LVT cell is left between a failing path's ends, the launching register, then the capturing register or clock gate, goes to its SLVT twin, one cell at a time. A swap changes the load on its clock net and, for a gate, the arrival at every register behind it; the session times the propagated clock, and a swap is kept only if setup improves (the worst slack, or the total at an equal worst) and hold at the fast corner stays at or above zero, and is taken back otherwise. The cells of a round are listed before any is swapped: the first version read the paths found before its swaps and stopped the tool with an assertion in ``sta::Path::prevArc``. Clock buffers and lockup latches are never swapped. ``make check-eco-proof`` now also passes a register's and a clock gate's swap to its twin.

ECO
---

.. code-block:: text

   eco: before, setup -28.4 ps, total -485.3 ps (slow), hold 0.3 ps (fast)
   eco: setup pass 1, round 13 found no LVT cell left on the failing paths
   eco: setup pass 3, parasitics read again, setup -17.2 ps (slow), hold 0.3 ps (fast)
   eco: path ends, round 1, 23 tried, 20 kept in all, 3 taken back in all, setup 1.7 ps, total 0.0 ps (slow), hold 0.3 ps (fast)
   eco: path ends, round 2, 0 tried, 20 kept in all, 3 taken back in all, setup 1.7 ps, total 0.0 ps (slow), hold 0.3 ps (fast)
   eco: slew round 1, 41 pins over the limit, 5 LVT drivers
   eco: slew round 2, 34 pins over the limit, 0 LVT drivers
   eco: no wire changed: 100 cells swapped to their threshold-voltage twin, none moved, added or removed
   eco: after, setup 1.7 ps, total 0.0 ps (slow), hold 0.3 ps (fast), slew 8 pins over (slow), 34 (fast)

The steps before the path ends repeated signoff-18's ECO line for line (80 cells). The ECO took 16 minutes. The eco variant's final report extracted it again, and its final timing and the choice read:

.. code-block:: text

   final_timing: setup 2.2 ps, total 0.0 ps (slow); hold 0.3 ps, total 0.0 ps (fast), 16.8 ps (slow)
   eco_choice: eco (ECO setup 2.2 ps, hold 0.3 ps, 100 cells swapped, no wire changed; base setup -28.4 ps, hold 0.3 ps)

The ECO's log gives the count of the path-end swaps, not their names.

The sign-off run
----------------

The sign-off command read the eco variant's final database. Its functional-mode timing reports (``build/signoff/full/timing/func``):

.. code-block:: text

   SS  setup +0.0022 ns   hold 0.0165 ns   slew over 0.32 ns at 8 pins (worst _089040_/B 0.3216 ns)
   TT  setup +0.0910 ns   hold 0.0096 ns   slew over at 6 pins (worst 0.3210 ns)
   FF  setup +0.1353 ns   hold 0.0003 ns   slew over at 34 pins (worst 0.3378 ns)

Setup is met at every corner for the first time; the worst path at SS now runs from ``u_pipe.s2_invalidate`` to ``u_l2_request.g_token[10].id_q[0]``. Hold at TT fell from 16.6 to 9.6 ps, on a path between two registers of ``u_l2_request.l2_req_data`` whose launching register the ECO swapped; the ECO judges hold at the fast corner only, and TT keeps 9.6 ps.

The command's verdict:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 875 s
   FAIL  slack        36 of 37 items passed, 879 s
           fail pending/*: nothing fails under the pending row l1d:slack: remove the row
   SIGNOFF FAIL l1d (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item of ``slack`` passed except the pending list's own item: the row ``l1d:slack`` from signoff-18 named a miss that this run no longer has, and the command fails a row under which nothing fails. The row is removed from ``signoff/pending`` after this run; the check was not run again with the row removed, since detailed routing of trial grt-19 held the machine's memory. ``electrical`` stays open on the same 8, 6 and 34 pins as signoff-18. Every other check passed. The command's last check ended 3,082 s after its start (signoff-18: 44 minutes).

Own checks
----------

``scripts/own_checks.sh`` on the eco variant's final database with sign-off's SS parasitics: 8 passed, 0 failed (netlist, reset on the RTL and the final netlist, SLVT share 4.05%, floorplan, core utilisation 52.07%, scan shift through 16 chains, floorplan note). The same checks on signoff-18's eco variant, read at the start of this run, also passed 8 of 8. ``doc/floorplan_note.rst`` is regenerated from this run; it differs from signoff-16's in one figure (bank 6 and 14 through the crossbar, 166.2 ps against 166.3).

Electrical, cause
-----------------

All 34 pins over the slew limit at FF, and the 8 at SS and 6 at TT, are loads of one net, ``net20758``: the buffer ``place20760`` (``BUFx10_ASAP7_75t_SL``) drives 127 loads of the write crossbar's select ``u_write_xbar.s1_select[248]`` (NAND2, OA211, NOR2 and AO21 inputs), packed in 13 x 5 um. The buffer's output slew is 33 ps at FF, and the wire adds 109 ps of delay and takes the slew at the far loads to 327 ps: 14.3 fF of wire and 110 fF of pins at FF behind the wire's resistance (the wire's topology was not traced). The pins' capacitance is higher at FF than at SS (a NAND2x1 B input 1.13 fF against 0.95), which is why FF reads worse. No swap mends it: the driver is SLVT already, and the loads' SLVT twins have more input capacitance, not less. On the same database, 99 data nets have more than 64 loads, with slews up to 303 ps at FF. Trial grt-19 (``runs/grt-19.rst``) splits them at placement.
