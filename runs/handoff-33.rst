Handoff-33: the views of release 1.2 read as integration would
==============================================================

``make handoff`` read the views that run signoff-33 wrote (``build/views``, commit eb8e38a from an empty build folder, the eco variant that sign-off read) in the clone of that run, from 14:13:02 to 14:19:26 UTC on 2026-12-26, with exit status 2. Two of its three checks passed, and the flat timing's tolerance of 0.5 ps failed on one corner and mode pair. Every line that it printed equals that of handoff-32, on signoff-32's views. The scripts are those of ``mk/handoff.mk`` and ``scripts/handoff_*`` (``runs/handoff-25.rst`` describes what each reads).

Flat timing
-----------

.. code-block:: text

   handoff-flat: func ss setup: views 8.928 ps, sign-off 8.928 ps (figures.setup_slack_func_SS_ns), agree, +0.000 ps apart
   handoff-flat: func ss hold: views 26.339 ps, sign-off 26.339 ps (figures.hold_slack_func_SS_ns), agree, +0.000 ps apart
   handoff-flat: func tt setup: views 115.467 ps, sign-off 115.701 ps (figures.setup_slack_func_TT_ns), agree, -0.234 ps apart
   handoff-flat: func tt hold: views 15.869 ps, sign-off 15.869 ps (figures.hold_slack_func_TT_ns), agree, +0.000 ps apart
   handoff-flat: func ff setup: views 158.873 ps, sign-off 159.078 ps (figures.setup_slack_func_FF_ns), agree, -0.205 ps apart
   handoff-flat: func ff hold: views 3.259 ps, sign-off 3.259 ps (figures.hold_slack_func_FF_ns), agree, +0.000 ps apart
   handoff-flat: shift ss setup: views 1300.481 ps, sign-off 1301.214 ps (figures.setup_slack_shift_SS_ns), DIFFER, -0.733 ps apart
   handoff-flat: shift ss hold: views 26.339 ps, sign-off 26.339 ps (figures.hold_slack_shift_SS_ns), agree, +0.000 ps apart
   handoff-flat: shift tt setup: views 2549.553 ps, sign-off 2549.787 ps (figures.setup_slack_shift_TT_ns), agree, -0.234 ps apart
   handoff-flat: shift tt hold: views 15.869 ps, sign-off 15.869 ps (figures.hold_slack_shift_TT_ns), agree, +0.000 ps apart
   handoff-flat: shift ff setup: views 3142.637 ps, sign-off 3142.842 ps (figures.setup_slack_shift_FF_ns), agree, -0.205 ps apart
   handoff-flat: shift ff hold: views 3.259 ps, sign-off 3.259 ps (figures.hold_slack_shift_FF_ns), agree, +0.000 ps apart
   handoff-flat: 5 of 6 corner-mode pairs agree with sign-off within 0.5 ps

Every run found 1,322 unannotated drivers, none of them loaded, no partially annotated net and no unconstrained endpoint. Setup and hold between registers agree exactly. The one pair over the tolerance is setup in scan mode at SS, 0.733 ps worse in the views than in sign-off, on the path from ``scan_en`` to pin SE of ``u_read_path.s4_data[70]$_DFF_P_``.

Probe refsel33 traced it on signoff-32's views, which are the same. The views' SDC counts every input delay from the clock pin of ``u_l2_request.g_place[3].data_q[111]$_DFF_P_``, which the views stage chose as the register nearest the mean clock arrival over the slow and fast corners together. Sign-off chooses again at each corner, and at SS it counts from ``u_pipe.mq_line[16]$_DFF_P_``. The two registers' arrivals, taken midway between early and late, differ by 0.005 ps at SS, but their late arrivals are 371.183 and 370.450 ps, and the setup input delay counts from the late arrival. The launch clock paths part after ``clkbuf_1_0_0_clk``, and the 0.733 ps carries unchanged through every point of the data path, while the capture side is identical. With a copy of the views' SDC that names sign-off's register, the same session gave 1,301.214 ps, sign-off's figure, and every point of the path agreed with sign-off's report within 0.06 ps. The SPEF (identical to sign-off's but for its date line), the input's delay and driving cell, the derates and the libraries were ruled out. The 0.2 ps gaps in setup at TT and FF were not reproduced. Sign-off names other reference registers there, and those worst paths start at ports too, so the same cause is likely but not shown.

Timing models in a wrapper
--------------------------

The functional SS model's groups, each against its budget; the five other models also had every group at or above zero:

.. code-block:: text

   handoff-wrapper: model=l1d_func_ss group=req_* direction=input ports=704 timed=704 budget_ps=375 setup_ps=265.63 hold_ps=80.54 ok
   handoff-wrapper: model=l1d_func_ss group=req_* direction=output ports=1 timed=1 budget_ps=375 setup_ps=88.69 hold_ps=349.53 ok
   handoff-wrapper: model=l1d_func_ss group=rsp_* direction=output ports=515 timed=515 budget_ps=375 setup_ps=110.50 hold_ps=105.86 ok
   handoff-wrapper: model=l1d_func_ss group=l2_* direction=input ports=522 timed=522 budget_ps=470 setup_ps=85.22 hold_ps=92.81 ok
   handoff-wrapper: model=l1d_func_ss group=l2_* direction=output ports=629 timed=629 budget_ps=470 setup_ps=37.96 hold_ps=129.79 ok
   handoff-wrapper: model=l1d_func_ss group=inv_* direction=input ports=59 timed=59 budget_ps=420 setup_ps=156.79 hold_ps=101.39 ok
   handoff-wrapper: model=l1d_func_ss group=inv_* direction=output ports=2 timed=2 budget_ps=420 setup_ps=163.84 hold_ps=192.78 ok
   handoff-wrapper: model=l1d_func_ss group=reg_* direction=input ports=38 timed=10 budget_ps=515 setup_ps=100.25 hold_ps=112.62 ok
   handoff-wrapper: model=l1d_func_ss group=reg_* direction=output ports=33 timed=14 budget_ps=515 setup_ps=93.69 hold_ps=159.15 ok
   handoff-wrapper: model=l1d_func_ss group=rst_n direction=input ports=1 timed=1 budget_ps=375 setup_ps=86.52 hold_ps=125.84 ok
   handoff-wrapper: model=l1d_func_ss group=scan_* direction=input ports=17 timed=16 budget_ps=375 setup_ps=224.76 hold_ps=74.51 ok
   handoff-wrapper: model=l1d_func_ss group=scan_* direction=output ports=16 timed=16 budget_ps=375 setup_ps=145.62 hold_ps=88.88 ok

.. code-block:: text

   handoff-wrapper l1d_func_ss: insertion 242.45 to 330.52 ps, budgets from the mean at 327.82 (early) and 332.18 ps (late)
   handoff-wrapper l1d_func_ss: 12 group lines, 19 unconstrained endpoints, 0 groups unbudgeted, untimed or below zero
   handoff-wrapper: 6 of 6 models timed in the wrapper with every group at or above zero
   handoff-pins: 2538 of 2538 signal and 2 of 2 supply pins match the GDS, 0 GDS labels and 0 pieces of GDS pin shape outside the LEF pins
   handoff: 2 of 3 checks passed, logs in build/handoff

The models were not compared group by group with the block's own port slacks: the sign-off command's timing tables of this version hold no slack per port, which handoff-25 read. The causes that handoff-25 found for the models reading inputs better and outputs worse than the block (no derates in the models, only the latest path of each arc, the wrapper's own clock insertion) apply to these models too, since ``flow/views.tcl`` writes them the same way.

GDS pins against the LEF
------------------------

Every one of the 2,538 signal pins and both supply pins of ``l1d.lef`` matches the GDS, with no GDS label or pin shape outside the LEF pins.

What was not done
-----------------

The flat timing is of ``l1d`` alone, not inside a compute unit. The views' SDC was not changed, so the difference in scan mode at SS stands.
