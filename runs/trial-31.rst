Trial-31: scan chain ends, the clock gate copy and the port register leaf
=========================================================================

Signoff-30 (``runs/signoff-30.rst``) failed sign-off's ``clocks`` on port skew (59.5 ps at SS against 46.9 ps) and clock slew (74.7 ps at TT against 60 ps), and two own checks: the floorplan check's lockup-latch item, at a copy of the clock gate ``u_pipe.u_cg_fill_way.u_icg``, and the reset check of the final netlist, on ``scan_out``. These runs and probes traced the causes and tried the fixes, on the RTL of 4f8852c, from the frozen floorplan. Each trial ran in a clone of ``/work/main`` with its working changes, 8 threads, on 2026-12-25 and -26 (UTC); a failed start is listed with its cause.

Causes
------

- ``scan_out`` unknown. A copy of the reset check's bench that printed the chain-end flop of chain 0 (``u_write_xbar.bank_data[208]``, behind the gate of the write crossbar's S2) on signoff-30's final netlist showed it unknown in every cycle to 39: its clock gate stays shut in reset, so it is never loaded. The check took the OR of the 16 bits, which is known only once one bit is 1; in cycle 6 one became 1 and hid the others. Counting each bit on its own, signoff-30's final netlist keeps 15 bits unknown through cycle 39 and fails in 38 cycles; the RTL, which drives ``scan_out`` low, passes. Whether release 1.1's netlist passes the stricter check was not run.
- Clock gate copy. ``clock_tree_synthesis`` clones a clock gate whose registers form clusters far apart (the OpenROAD source's ``cloneClockGaters``, which skips a gate that is fixed). Probe cts31 repeated the stage's first steps on trial-30c's placed database with every clock gate held in place (status FIRM): no copy was made.
- Port skew. Probe skew31 read signoff-30's final database with sign-off's TT extraction and then with the stage's placement estimates (clock wires on M5): the leaf buffer of ``u_pipe.p_valid`` (``clkbuf_leaf_9_clk_regs``) received its clock at 234.3 ps (extraction) and 266.9 ps (estimate), against 163.1 and 175.1 ps at its parent's output, and its output was among the latest of the leaves on that net in both. Probe port31 measured the port registers of trial-31c's clock tree database against the mean arrival of all registers, on the stage's estimates: ``p_valid``, ``rsp_valid`` and ``rsp_miss`` 67 ps late at the slow corner, 71 ps at the fast one. The estimates saw the skew; nothing in the stage acted on it. The tree builder's long-wire repair put no repeater on that net in trial-30c or trial-31c (no RSZ-0048 in their logs); in probe cts31, with the gates held, it put one there.
- Clock slew. In trial-30c's clock tree database the tree builder's leaf ``clkbuf_3_6_0_u_pipe.s1_clk_split_1`` drove two registers at about (95, 140) um and four at about (175, 97) um. The leaf cut of ``flow/clock_leaf_slew.tcl`` split them at the median along x, three and three, and moved the buffer to the first three, so ``u_pipe.mq_line[44]`` stood 121 um from it; the tree builder's dummy load ``clkload353`` stayed where the buffer had been, 98 um away.

Trials
------

.. code-block:: text

   trial        change (beside those before it)                          after the tree's repair, setup at slow corner
   trial-31a    chain ends on flops read by reset (any clock gate);      -18.5 ps; 258 gates held, no copy; the gate of the fill
                clock gates held in place (FIRM) for the tree builder     way led its registers by 190.6 ps (mean gap 99.4 ps)
   trial-31b    gates free; a lockup latch at each chain step that a      -20.7 ps; 1 copy, 1 latch added
                copy splits; leaf cut at the widest gap; dummy loads
                moved; tree buffers kept out of the setup repair
   trial-31c    chain ends also behind a clock gate whose enable reset    -13.3 ps; 1 copy, 1 latch; reset check and floorplan
                drives (the stitch of 925353e)                            check pass on its clock tree database (275 latches)
   trial-31d    tree buffers no longer kept out of the repair; port        +0.4 ps; 1 copy, 1 latch; worst port register 71.2 ->
                register leaves fed anew, with BUFx4 stages (6e4ed0d)      33.8 ps on the estimates; both own checks pass

- trial-31a: the first start stopped in placement with ``scan_stitch: no flop set by reset in chain 0``, since the chains then took their end only from their own flops; the stitch now takes it from any chain. Holding the gates in place stopped the copy, but also stopped the tree builder from moving each gate to the centre of its registers, which the same source does for every gate it does not copy; the tree changed (221 buffers on the ungated tree against 165) and setup after the repair fell from +0.1 ps (trial-30c) to -18.5 ps. Not taken.
- trial-31b: its first start stopped at the clock latency report (an edit had dropped the report file's ``open``). The chain ends of trial-31a left ``u_write_xbar.s1_select[65]`` and ``[77]`` at a chain end, flops whose D gate reads the reset but whose clock gate stays shut in reset: in the four-state run of trial-31a's placed netlist, 2 of the 974 flops that the stitch took as set by reset stayed unknown, both behind such a gate, and all 859 that also pass the clock gate condition were known. The stitch of 925353e adds that condition.
- trial-31c: ``make cts`` from an empty placement stage (floorplan copied from trial-30c), then ``make grt``: the first global route read -18.9 ps (trial-30c: -14.5 ps), and the repair ended at +29.1 ps of setup at the slow corner and +10.0 ps of hold at the fast one, with no pin over its slew or capacitance limit (22 minutes of repair). The chains end on flops such as ``u_reg_port.reg_ack``, ``u_downgrade.inv_ack`` and ``rst``, up to 215 um from the flop before them. The port registers' leaf was as in signoff-30: ``clkbuf_leaf_9_clk_regs`` 125.7 um from its parent.
- trial-31d: four starts of ``make cts`` on trial-31c's placement. The first fed the leaf from the root net ``clknet_0_clk_regs`` and read the worst port register at 51.9 ps; probe port31b on its database showed the leaf's own registers 52 ps early, because the measure kept a leaf's latest register and an early leaf looked near. The second tried five taps with the leaf judged by the same measure and took ``clknet_leaf_13_clk``; the fourth start's measure, which keeps a leaf's register furthest from the mean either way, reads that tap 57.5 ps early, and the other four 51.3 to 52.2 ps early. The third stopped with EST-0104 (``insert_buffer`` after a connection change without new estimates). The fourth, the flow of 6e4ed0d: the leaf fed from ``clknet_0_clk_regs`` at -51.9 ps, then -26.1 ps with one BUFx4 stage and -2.0 ps with two; the worst port register 33.8 ps from the mean; no other leaf was over 25 ps late. Setup after the repair +0.4 ps. The reset check of its netlist and the floorplan check of its database pass. Run signoff-31 continues from this clock tree.

What it shows
-------------

The three sign-off misses of signoff-30 that came from the clock tree were visible on the stage's own estimates and are now acted on there: the port registers' leaf by feeding it anew, the far register by cutting a leaf at its gap, and the copied gate's chain step by a lockup latch. The unknown ``scan_out`` came from chain ends that reset does not set, and the check's OR had hidden it; the project's check now counts each bit. Whether the estimates' 33.8 ps of port skew holds at sign-off is the question for signoff-31; in signoff-30 the estimates read the worst port register 67 ps late where sign-off read 59.5 ps.
