Handoff-25: the views of release 1.1 read as integration would
==============================================================

``make handoff`` read the views that run signoff-25 wrote (``build/views``, commit cc6236a, the eco variant that sign-off read) on a copy of that build in a clone of cc6236a with the hand-off targets added (``mk/handoff.mk`` and ``scripts/handoff_*``, committed after the release). It ran from 04:49 to 04:55 UTC on 2026-12-25, two threads, beside the end of signoff-25's own checks. Its three checks are the flat timing of the netlist, the timing models in a wrapper, and the GDS pins against the LEF. It exited 2, since the flat check failed on four of six corner and mode pairs. Each difference is traced below.

Flat timing
-----------

For each corner and mode, OpenSTA read the kit's libraries of that corner with the SRAMs' views, ``l1d.v``, the mode's ``l1d_MODE.sdc`` and ``l1d_CORNER.spef``, as written, with nothing added (``scripts/handoff_flat.tcl``). Every run had the clock propagated by the SDC, no unconstrained endpoint and every loaded net annotated (1,309 drivers without parasitics, none of them with a load). The three SPEF files are the same file, since the kit has one set of extraction rules. Against the figures of sign-off's report, in ps:

.. code-block:: text

   handoff-flat: func ss setup: views 2.774 ps, sign-off 2.774 ps (figures.setup_slack_func_SS_ns), agree, +0.000 ps apart
   handoff-flat: func ss hold: views 3.590 ps, sign-off 4.037 ps (figures.hold_slack_func_SS_ns), agree, -0.447 ps apart
   handoff-flat: func tt setup: views 104.816 ps, sign-off 105.644 ps (figures.setup_slack_func_TT_ns), DIFFER, -0.828 ps apart
   handoff-flat: func tt hold: views 10.403 ps, sign-off 11.609 ps (figures.hold_slack_func_TT_ns), DIFFER, -1.206 ps apart
   handoff-flat: func ff setup: views 147.817 ps, sign-off 148.611 ps (figures.setup_slack_func_FF_ns), DIFFER, -0.794 ps apart
   handoff-flat: func ff hold: views 0.182 ps, sign-off 0.182 ps (figures.hold_slack_func_FF_ns), agree, +0.000 ps apart
   handoff-flat: shift ss setup: views 2222.560 ps, sign-off 2222.595 ps (figures.setup_slack_shift_SS_ns), agree, -0.035 ps apart
   handoff-flat: shift ss hold: views 3.590 ps, sign-off 4.037 ps (figures.hold_slack_shift_SS_ns), agree, -0.447 ps apart
   handoff-flat: shift tt setup: views 3171.877 ps, sign-off 3172.705 ps (figures.setup_slack_shift_TT_ns), DIFFER, -0.828 ps apart
   handoff-flat: shift tt hold: views 10.403 ps, sign-off 11.609 ps (figures.hold_slack_shift_TT_ns), DIFFER, -1.206 ps apart
   handoff-flat: shift ff setup: views 3621.903 ps, sign-off 3622.697 ps (figures.setup_slack_shift_FF_ns), DIFFER, -0.794 ps apart
   handoff-flat: shift ff hold: views 0.182 ps, sign-off 0.182 ps (figures.hold_slack_shift_FF_ns), agree, +0.000 ps apart
   handoff-flat: 2 of 6 corner-mode pairs agree with sign-off within 0.5 ps

The two worst register-to-register figures (setup at SS, hold at FF) agree exactly. Every difference is on a path from an input port, and the views always read worse than sign-off. A trace in the same session (``report_arrival`` on the reference registers, ``report_checks`` on the worst paths, run once outside the repository and not kept) found the same worst endpoints as sign-off (``l2_req_ready`` to ``u_l2_request.l2_req_data[505]`` for setup at TT and FF, ``scan_in[10]`` to ``u_l2_request.g_place[3].address_q[7]`` SI for hold at SS and TT). The port budgets count from a reference register near the mean clock arrival (``at_mean_arrival``). Sign-off chooses it at each corner, while the views' SDC names one register for all three, chosen with the slow and fast corners loaded:

.. list-table::
   :header-rows: 1

   * - Corner
     - Sign-off's reference register
     - Its arrival, early and late (ps)
     - Views' reference, ``u_write_xbar.bank_data[509]`` (ps)
     - Slack apart (ps)
   * - SS
     - ``u_write_xbar.s1_select[166]``
     - 334.98, 392.43
     - 334.53, 392.46
     - hold -0.45 (early arrival), setup -0.03 (late)
   * - TT
     - ``u_pipe.u_line_state.g_set[47].set_valid[2]``
     - 254.73, 295.70
     - 253.52, 296.53
     - hold -1.21, setup -0.83
   * - FF
     - ``u_miss_queue.g_entry[0].killed_q[1]``
     - 208.87, 242.17
     - 207.87, 242.96
     - setup -0.79

The slack apart is exactly the difference of the reference arrivals. The views' SDC is therefore up to 1.2 ps more pessimistic than sign-off on port paths, and equal on paths between registers. The check's tolerance of 0.5 ps stays, and the four pairs are listed as a traced difference.

Timing models in a wrapper
--------------------------

Each of the six models was read with ``l1d.lef`` into a wrapper of one ``l1d`` instance (``scripts/handoff_wrapper.tcl``). The wrapper takes the clock, budgets, drivers and loads from the mode's SDC and propagates the clock through the model's clock insertion (its ``min_clock_tree_path`` and ``max_clock_tree_path``). Budgets count from the model's clock pin plus the midpoint of its earliest and latest register insertion, since a model carries no mean. The LEF and every model have the same 2,540 pins. Every port group met setup and hold in all six models (``handoff-wrapper: 6 of 6 models timed in the wrapper with every group at or above zero``). Insertion read from the models: 259.7 to 400.2 ps at SS, 205.8 to 331.7 ps at TT and 172.8 to 293.5 ps at FF, the same in both modes.

Worst slack of each group in the functional SS model against the block's own figures at SS (sign-off's slacks from ``build/signoff/full/timing/func/SS/sta.tsv``, worst path from or to a port of the group), in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Setup, model
     - Setup, block
     - Hold, model
     - Hold, block
   * - ``req_*`` inputs
     - 704 (704 with an arc)
     - 252.3
     - 225.8
     - 115.1
     - 40.6
   * - ``req_*`` outputs
     - 1 (1 with an arc)
     - 207.8
     - 225.2
     - 236.9
     - 255.9
   * - ``rsp_*`` outputs
     - 515 (515 with an arc)
     - 123.7
     - 145.4
     - 76.2
     - 93.6
   * - ``l2_*`` inputs
     - 522 (522 with an arc)
     - 50.1
     - 14.5
     - 108.1
     - 33.5
   * - ``l2_*`` outputs
     - 629 (629 with an arc)
     - 75.2
     - 89.6
     - 104.1
     - 128.5
   * - ``inv_*`` inputs
     - 59 (59 with an arc)
     - 181.5
     - 150.7
     - 100.5
     - 28.0
   * - ``inv_*`` outputs
     - 2 (2 with an arc)
     - 218.3
     - 253.1
     - 177.1
     - 185.9
   * - ``reg_*`` inputs
     - 38 (10 with an arc)
     - 55.8
     - 25.2
     - 122.6
     - 49.8
   * - ``reg_*`` outputs
     - 33 (14 with an arc)
     - 134.8
     - 170.7
     - 157.2
     - 162.3
   * - ``rst_n`` inputs
     - 1 (1 with an arc)
     - 69.3
     - 42.7
     - 116.5
     - 38.0
   * - ``scan_*`` inputs
     - 17 (16 with an arc)
     - 226.3
     - 198.3
     - 76.4
     - 4.0
   * - ``scan_*`` outputs
     - 16 (16 with an arc)
     - 130.4
     - 138.6
     - 51.3
     - 82.8

The model and the block do not agree. Inputs read 26 to 36 ps better in setup and 64 to 75 ps better in hold in the model, and outputs 8 to 35 ps worse in setup and 9 to 31 ps worse in hold. Three causes are known. The models carry no derates (5% on cells and nets, 10% on the SRAMs), which the wrapper does not restore on the model's own arcs. Each arc holds only the latest path. The wrapper's reference (375.7 ps early and 380.5 ps late at SS) is the midpoint of the model's insertion spread, not the block's register nearest the mean (335.0 ps early, 392.4 ps late). How much each cause gives in each group was not traced path by path. An estimate from the reference arrivals alone: the block's reference register arrives at 335.0 ps early and 392.4 ps late with its 5% derates, the wrapper's at 375.7 and 380.5 ps, so the wrapper's inputs start 40.7 ps later for hold and 11.9 ps earlier for setup. The 5% late derate on the capturing clock, about 19 ps at 390 ps of insertion, adds to the hold side, and the 5% early derate, about 17 ps, to the setup side. That gives about 60 ps of the 64 to 75 ps seen in input hold and about 29 ps of the 26 to 36 ps seen in input setup. The outputs' differences are not accounted for by this estimate. The input hold in the model is the figure least to be trusted: the block's own input hold at SS is 4.0 ps on ``scan_in`` and 28 to 50 ps on the other inputs, against 76 to 123 ps in the model.

The 28 ``reg_*`` inputs without an arc are ``reg_wdata[31:4]``, which no cell reads, and the 19 outputs without one are ``reg_rdata`` bits driven by tie-low cells. ``scan_en`` has no arc in the functional models, which hold it at 0.

GDS pins against the LEF
------------------------

``scripts/handoff_pins.py`` read the pin shapes and labels of ``l1d.gds`` with the layer map of the platform and compared them with ``l1d.lef``:

.. code-block:: text

   handoff-pins: build/views/l1d.lef: 2540 pins of l1d (2538 signal, 2 supply), 2568 rectangles on M5, M7, M9
   handoff-pins: build/views/l1d.gds: cell l1d, 2568 pin shapes and 2540 labels
   handoff-pins: 2538 of 2538 signal and 2 of 2 supply pins match the GDS, 0 GDS labels and 0 pieces of GDS pin shape outside the LEF pins

What was not done
-----------------

The flat timing is of ``l1d`` alone, not inside a compute unit, so the hold difference that a top's own clock tree and extraction would bring is not known. The wrapper's differences from the block are not traced path by path. Each check was seen to fail on bad inputs before this run, on a small block made for the purpose, not on this design.
