Signoff-18: signoff-16's flow again from an empty build folder, and the ECO by threshold-voltage swaps
=====================================================================================================

Run signoff-18 built every stage from an empty ``build`` folder on a new machine, 8 threads (detailed routing on 14), in two invocations in one checkout: ``make final`` at d13c7c8 (09:06 to 13:32 UTC), then ``make signoff`` at a79d20f (from 13:33 UTC), which changed only the ECO stage's files, so that by the flow's content stamps no stage before the ECO was redone. The RTL is that of the freeze, 41d2c80.

Flow
----

Every figure of the flow repeated signoff-16's (``runs/signoff-16.rst``): placement (setup -3.0 ps, 85,446 cells), the global route's repair (-3.3 ps setup, -2.4 ps hold at its end, no overflow), detailed routing (32,081, 3,726, 2,173, 54, 8, 8 and 0 violations in seven passes) and the final timing:

.. code-block:: text

   final_timing: setup -28.4 ps, total -472.4 ps (slow); hold 0.3 ps, total 0.0 ps (fast), 16.7 ps (slow)
   final_timing: 92371 cells, 16136 buffers (2912 hold, 1896 clock), 258 latches

Detailed routing took about 2 hours 45 minutes here against 73.6 minutes in signoff-16 (its third pass 37 minutes against 15.8), with the same counts in every pass; the machine was slower, and nothing else heavy ran beside it.

ECO
---

The ECO of a79d20f (``flow/eco.tcl``) swaps cells on the failing setup paths and the drivers of pins over the slew limit from LVT to their SLVT twin and changes nothing else, so the base's routing stands:

.. code-block:: text

   eco: before, setup -28.4 ps, total -485.3 ps (slow), hold 0.3 ps (fast)
   eco: setup pass 1, round 1, 44 cells to SLVT, setup -22.7 ps (slow), hold 0.3 ps (fast)
   eco: setup pass 1, round 2, 9 cells to SLVT, setup -17.2 ps (slow), hold 0.3 ps (fast)
   eco: setup pass 1, round 13 found no LVT cell left on the failing paths
   eco: slew round 1, 41 pins over the limit, 5 LVT drivers
   eco: slew round 2, 34 pins over the limit, 0 LVT drivers
   eco: no wire changed: 80 cells swapped to their threshold-voltage twin, none moved, added or removed
   eco: after, setup -17.2 ps, total -63.2 ps (slow), hold 0.3 ps (fast), slew 8 pins over (slow), 34 (fast)

The eco variant's final report extracted it again, and its final timing and the choice read:

.. code-block:: text

   final_timing: setup -17.2 ps, total -50.9 ps (slow); hold 0.3 ps, total 0.0 ps (fast), 16.7 ps (slow)
   eco_choice: eco (ECO setup -17.2 ps, hold 0.3 ps, 80 cells swapped, no wire changed; base setup -28.4 ps, hold 0.3 ps)

Cause of what is left: the worst path (``6_final_timing.rpt`` of the eco variant) is the clock-gating check from ``u_pipe.p_valid`` to the enable of ``u_write_xbar.u_cg_s1.u_icg_split_1``. Every cell of its data path is SLVT now; only the launching register and the gate, which the ECO leaves alone because their clock pins load the tree, are LVT. The gate is clocked at 241.8 ps and the launching register at 399.6 ps, 157.8 ps later, and the enable takes 647.8 ps through ten stages, six of them buffers. A swap cannot close it: that needs the gate clocked later, or the enable logic restructured. Of the 41 slew pins, the drivers of 36 are already SLVT or in the clock network; the swaps brought the slow corner from 41 to 8 pins by the flow's count, and the fast corner stays at 34.

The sign-off run
----------------

``make signoff`` ran the views and the sign-off command on the eco variant's final database. Its functional-mode timing reports (``build/signoff/full/timing/func``) read:

.. code-block:: text

   SS  setup -0.0172 ns   hold 0.0167 ns   slew over 0.32 ns at 8 pins (worst _089040_/B 0.3216 ns)
   TT  setup  0.0931 ns   hold 0.0166 ns   slew over at 6 pins (worst 0.3210 ns)
   FF  setup  0.1351 ns   hold 0.0003 ns   slew over at 34 pins (worst 0.3378 ns)

Sign-off's setup at SS equals the flow's final timing of the eco variant. Against signoff-16 the slew misses fell from 40 to 8 pins at SS and from 22 to 6 at TT, and stayed at 34 against 35 at FF.

The command's verdict:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1863 s
   PASS  clocks       10 of 10 items passed, 2613 s
   SIGNOFF OPEN l1d (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 44 minutes (signoff-16: 23.7). No check failed. The project's own checks were running on the eco variant's database when this record was written, and their results were not read.

CI
--

Run ci-dry-14: ``.ci/run`` on a fresh clone of a79d20f with an empty HOME passed 6 of 6 steps in 1,587 s, the placement step 1,198 s of it, while the flow's final stage and ECO ran beside it on the same machine.
