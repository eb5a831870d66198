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

The router's first pass went over the whole block, as in eco-17, although only four nets had no wires: 36 to 37 GB of memory, 30 minutes to 90% of the block, with 1,533 violations at that point.

Result
------

Not known when this record was written: the router was still in its first pass. The slew, timing and routing of the result were not read. The trial does not change the flow.
