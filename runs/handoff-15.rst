Handoff-15: the views of signoff-15 read as integration would
=============================================================

The views that ``make views`` wrote in run signoff-15 (``build/views``, commit baf4aaa) were read once each, outside the flow, the way the instantiating team would read them. This is a record of that reading, not a test of the view scripts, and the scripts used for it are not part of the repository.

Abstract and timing models
--------------------------

The kit's technology and cell LEFs and ``l1d.lef`` were read into OpenROAD, with one timing model at a time, and a wrapper with one ``l1d`` instance and a port for each of its pins was linked against them. The wrapper's clock was ideal at its ``clk`` port, with the block's clock uncertainty (30 ps setup, 8 ps hold) and 4 fF on every output. Each port group had the external delay of its budget (375, 470, 420 and 515 ps, and 375 ps for ``rst_n`` and the scan ports in functional mode; 4 ns for every port in scan shift) as input and output delay against that clock, with 0 ps for hold. The abstract read back as one macro of 326.7 x 165.51 um with 2,540 pins and eight obstruction shapes (M1 to M8). Worst slack at each port group, in ps:

.. list-table::
   :header-rows: 1

   * - Model
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
     - Worst group
   * - ``l1d_func_ss.lib``
     - 105.9
     - 172.0
     - 169.0
     - 159.7
     - inputs ``l2_*`` (setup)
   * - ``l1d_func_tt.lib``
     - 171.6
     - 156.3
     - 285.2
     - 112.5
     - outputs ``scan_*`` (hold)
   * - ``l1d_func_ff.lib``
     - 202.3
     - 138.7
     - 342.1
     - 84.8
     - outputs ``scan_*`` (hold)
   * - ``l1d_shift_ss.lib``
     - 2,488.1
     - 172.0
     - 5,675.5
     - 159.7
     - inputs ``scan_*`` (setup)
   * - ``l1d_shift_tt.lib``
     - 3,335.1
     - 156.3
     - 5,792.9
     - 112.5
     - outputs ``scan_*`` (hold)
   * - ``l1d_shift_ff.lib``
     - 3,735.0
     - 138.7
     - 5,860.2
     - 84.8
     - outputs ``scan_*`` (hold)

Every group was timed at every corner, and every arc met. These figures do not compare one to one with the block's own sign-off: the block's budgets count from the mean clock arrival at its registers, while the wrapper counts from an ideal clock at the port, and the models carry no derates. The models give the block's clock tree as a ``macro clock tree delay`` on each arc, which the wrapper's ideal clock does not cancel, so the two sets of figures are not comparable. The models' hold arcs are the latest path of each arc (the ``views:`` line of each model gives the earliest path's lead, up to 54.5 ps at FF in functional mode), so hold at the ports must be judged with that lead, as the integration notes (Views) say. The SRAMs have typical-only models, so every arc through them is an estimate.

GDS against the abstract
------------------------

``l1d.gds`` was read into KLayout and its top-level labels counted by layer: 1,269 on M5 (50/2), 1,269 on M7 (70/2) and two on M9 (90/2, ``VDD`` and ``VSS``), 2,540 in all. Every pin of ``l1d.lef`` has a label of its name in the GDS, and every label is a pin of the LEF. The label positions were not compared with the LEF pin shapes.

What did not match, or was not read
-----------------------------------

- ``l1d.v`` and the three SPEF files were not read into a flat timing run at the top in this record. The views session that wrote them read them back (``views:`` lines of signoff-15).
- The SDC views were not read on their own in a fresh session here; their views session reads each back onto the netlist.
- The shift models leave ``scan_en`` free (integration notes, Views), so their arcs are the worse of the shift and the functional path at 10 ns.
