Rc-16: wire parasitics of signoff-16, estimated against extracted, and two clock-tree probes
==========================================================================================

Run rc-16 reads signoff-16's final database (flow of a772c90) from 03:57 to 04:05 UTC on 2026-12-23: ``flow/correlate_rc.tcl`` took up every signal wire, routed the placement globally again with the flow's settings (5 min 36 s, 1,365,120 um against the flow's 1,366,951 um), estimated every net's wire from that route with the platform's per-layer values, read the SPEF that the final report extracted with the kit's rules, and wrote one line per net (93,943 signal and clock nets with a global route). The question was why setup went from -3.3 ps at the end of the global route's repair to -28.4 ps at sign-off, and why sign-off found 40 data slews over 320 ps where the global route found none.

Estimated against extracted
---------------------------

Extracted over estimated wire capacitance, signal nets, by the global route's length (the platform's values):

.. code-block:: text

   length (um)   nets     capacitance   resistance
   0-10          70,933   0.685         0.880
   10-30          7,853   0.985         0.984
   30-60          6,880   1.015         1.015
   60-100         3,957   1.001         0.999
   100-200        2,107   0.995         0.934
   over 200         118   0.705         0.565

Over all signal nets of 10 to 200 um the platform's values are within 2% of extraction. Per layer they are not. Nets of at least 60 um with at least 70% of their global route on one layer:

.. code-block:: text

   layer   nets   capacitance   resistance
   M2      189    0.690         0.793
   M3       72    0.964         0.853
   M4      380    1.033         0.960
   M5      447    0.975         0.984
   M6      469    1.179         1.410
   M7      108    1.160         1.195

Long nets on M6 and M7 are estimated light, those on M2 heavy. Three nets of signoff-16's slews over 320 ps at SS:

.. code-block:: text

   net            drives                   global route (um)      estimated   extracted
   net1693        place11690 (port l2_req_data[384]), _120503_   126, 120 on M7    18.7 fF   25.0 fF
   tag_wdata[7]   place17494                142, 130 on M5/M6      24.9 fF   34.3 fF
   net20758       127 pins (_0890xx_/B)    100, on M2/M3          17.6 fF   14.3 fF, 8,316 ohm

The third is a resistance case: 100 um on M2 and M3 to 127 loads, extracted at 8.3 kohm in all.

The fit
-------

``scripts/fit_layer_rc.py`` wrote ``flow/layer_rc.tcl`` (``make layer-rc LAYER_RC_RUN=signoff-16``): each routing layer takes the platform's capacitance and resistance scaled by the ratios of the second table; M1, the vias and the placement's and clock tree's ``set_wire_rc`` keep the platform's values. Over all nets the file gives 205.1 pF of wire against 206.1 pF extracted and 217.5 pF with the platform's values. In 431b27c and c44daaf every stage read it through ``LAYER_PARASITICS_FILE``; run signoff-17 with it ended 38.7 ps further from setup closure than signoff-16, and from d69738e the flow uses the platform's values again, with ``make layer-rc`` writing the file into the build folder only.

A least-squares fit of all six layers over all nets was tried first and rejected: the global route and the router put a net's segments on different layers, so the layer columns are confounded, and the fit left the nets that run mostly on M7 at 1.21 times its capacitance and 1.44 times its resistance (M6 1.05 and 1.10, M2 0.83 and 0.86). The per-layer ratio is read on the nets that one layer dominates, and the 30% of their route on other layers is neglected.

The placement estimates through ``set_wire_rc`` and did not change: signoff-17's placement check reads the same figures as signoff-16's (setup -3.0 ps, hold -13.5 ps, 85,446 cells).

Clock tree probes
-----------------

Signoff-16's worst setup path ends at ``u_pipe.s1_way[0]`` behind the clock gate ``u_pipe.u_cg_s1``, clocked 319 ps after the clock edge, while the launching register on the ungated register tree is clocked at 390 ps after five delay buffers (``delaybuf_30`` to ``_34``, 28 ps each) that the tree builder put before the register tree to balance it against the gates' clock pins.

What-if on signoff-16's final database with its SPEF: the 1,384 setup endpoints and 20,000 hold endpoints within 100 ps of failing, each slack moved as if the whole ungated register tree were clocked earlier by d:

.. code-block:: text

   d (ps)   setup worst   setup failing   hold worst   hold failing
   0        -28.4         64              +0.3          0
   20       -28.1         33              -5.6          2
   40       -48.1         69              -25.6        12

Of the setup endpoints, 643 are launched at ports and 600 run from the register tree to gated registers; shifting the register tree as a whole trades those against the paths that the register tree captures and against hold, and a uniform shift does not close setup.

Trial cts-19t: the clock tree stage built twice on signoff-17's placement with the flow of 431b27c (4 threads each), once as the flow has it and once with ``-delay_buffer_derate 0.5``. Both gave the same tree: 167 buffers on the ungated tree, registers on it clocked at 386.8 ps mean against 371.2 ps for those behind gates (+15.6 ps, placement parasitics, slow corner). The option did not change the delay buffers, and on average the two kinds of register are within 16 ps; the worst path's 71 ps is one gate's branch, not the tree's balance. Neither change went into the flow.
