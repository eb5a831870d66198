Route-eco-21: two slew-failing drivers resized on the routed database, only their nets routed again (trial)
==========================================================================================================

Trial route-eco-21 asks whether the four pins over the slew limit in signoff-20 and signoff-21 can be mended on the routed database by a larger driver, routing only the nets that it touches. It is an OpenROAD script outside the flow (not committed), run on signoff-20's eco variant (``6_final.odb``; its wires are signoff-21's, which differs only in the masters of three clock buffers), 8 threads, from 01:48 UTC on 2026-12-24, with nothing else heavy running. A first start at 01:24, beside signoff-21's sign-off, was killed by the kernel for want of memory in the router's first pass; it gave no result.

Steps
-----

#. Read the kit's RC settings, the platform's global-route layers and the flow's layer adjustments (``flow/global_route_layers.tcl``); take out the fill cells.
#. ``global_route -start_incremental``; set every other placed cell LOCKED; swap ``_079803_`` and ``_079709_`` from ``INVx1_ASAP7_75t_SL`` to ``INVx3_ASAP7_75t_SL``; ``detailed_placement``; set the others PLACED again. Neither cell moved (the fill that was taken out had left room).
#. Take up the wires of the four nets on the two cells (``_001896_``, ``net1695``, ``_001802_``, ``net1591``); ``global_route -end_incremental`` (12 s).
#. ``detailed_route`` with 16 passes at most, then the fill cells again.

Router
------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1722.
   [INFO DRT-0199]   Number of violations = 1714.
   [ERROR DRT-1231] Pin u_read_path.s5_data\[208\]$_DFF_P_/SE does not have access point

The router read guides for every net and went over the whole block in each pass, although only four nets had no wires: its first pass took 33 minutes (peak 37.7 GB) and left 1,722 violations, its second 1,714, and it stopped as its third pass began with DRT-1231 on the scan enable of a flop that the trial had not touched, 1 h 10 min after the start (peak 39.1 GB). That is eco-17's failure (``runs/eco-17.rst``) with four touched nets instead of 653: the stop does not come from the size of the change.

Result
------

No routed database: the slew of the two resized drivers on real wires was not read. A routing ECO on the written database, in a session of its own, stops in the router on untouched pins whatever its size, and costs over an hour before it does; the ECO stage stays swap-only. What was not tried: resizing and routing in the session that routed the design (before its database is written), or giving the global route's repair a margin or a wire-length bound that catches such nets before detailed routing. The trial does not change the flow.
