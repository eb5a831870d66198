Eco-17: the timing ECO of d69738e on signoff-16's final database, routing only the nets that it touched
=====================================================================================================

Run eco-17 is ``make eco`` on signoff-16's build with the flow of d69738e, 8 threads for the repair and 14 for routing, started at 07:26 UTC on 2026-12-23. In that clone ``flow/layout.mk`` was given a772c90's content, which differs from d69738e's by a comment only and is the content that signoff-16's stages were made with, so that the content hashes of the stages before the ECO matched the build and only the ECO was redone (the hash files were rewritten once with the other content before that, and the stamps' dates were set again in stage order afterwards).

Repair
------

.. code-block:: text

   eco: before, setup -28.4 ps (slow), hold 0.3 ps (fast)
   [INFO RSZ-0034] Found 100 slew violations.
   [INFO RSZ-0038] Inserted 97 buffers in 97 nets.
   [INFO RSZ-0094] Found 120 endpoints with setup violations.
   [INFO RSZ-0051] Resized 90 instances: 16 up, 0 up match, 0 down, 74 VT
   [INFO RSZ-0043] Swapped pins on 20 instances.
   [INFO RSZ-0046] Found 112 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 110 hold buffers.
   eco: 88 held cells resized and let go for legalisation
   eco: after repair, setup 5.0 ps (slow), hold 10.0 ps (fast), before routing
   eco: 653 nets touched by the repair

With the 5 ps setup margin the repair reached +5.0 ps before routing (eco-16: +0.1 ps without it). The nets of cells resized in place now count as touched: 653 nets against 425 in eco-16.

Routing
-------

The touched nets' wires were taken up and every other net kept its wires:

.. code-block:: text

   eco: 653 nets without wires, the others keep theirs
   [INFO DRT-0199]   Number of violations = 5118.
   [INFO DRT-0199]   Number of violations = 1808.
   [ERROR DRT-1231] Pin u_fill_buffer.g_slot\[0\].data_q\[469\]$_DFF_P_/SE does not have access point
   eco: attempt 1 stopped with DRT-1231 at 1 pins, wires of 5 nets taken up: _003532_, _003550_, clknet_3_1__leaf_u_fill_buffer.g_slot\[0\].slot_clk_split_8, net24050, u_fill_buffer.pin_data\[469\]
   [INFO DRT-0199]   Number of violations = 6940.
   [INFO DRT-0199]   Number of violations = 3612.
   [ERROR DRT-1231] Pin u_pipe.fill_row\[207\]$_DFF_P_/SE does not have access point
   eco: attempt 2 stopped with DRT-1231 at 1 pins, wires of 5 nets taken up: _010725_, _010741_, clknet_3_1__leaf_u_pipe.fill_row_clk_split_3, net23989, tag_rdata\[207\]

As in signoff-17's ECO, the router stopped at the start of its third pass on a pin of a flop that the ECO did not touch, this time the scan enable of a fill-buffer data flop. The handler of d69738e read the pin from the router's messages, took up the wires of the five nets on that flop and started the route again, in which the router passes over the whole block from its first pass once more. The first two passes of the first attempt took 52 minutes together. In both ECOs the stop came as the third pass began.

The second attempt, with five more nets to route, left 3,612 violations after two passes instead of 1,808, and stopped in the same way on another untouched flop's scan enable (``u_pipe.fill_row[207]/SE``) at 08:54. Of the four pins that stopped the ECO's router in signoff-17 and here, three are scan enables and one a data input, all of flops whose nets the ECO had not touched. Taking up the nets of the named cell does not remove the cause; the router finds the next such pin. The third attempt was still in its first passes when the work of this record ended, and the ECO gave no routed database.

Result
------

No eco variant was routed, and no sign-off figure comes from this run. With the make rules of d69738e a router stop ends ``make signoff`` in the ECO stage; from cfdb403, a stop after the third attempt leaves no eco variant and the choice names the base (``mk/flow_eco.mk``); ``make check-eco-fallback`` runs those rules with a stand-in for ORFS, and no real run has taken that path yet. Signoff-16's base database stays the best routed design.

What is known: before routing, on the extracted parasitics of the untouched nets and estimates for the 653 touched ones, the ECO meets setup (+5.0 ps) and hold (+10.0 ps) and repairs the 100 slew violations. The router, run in a session of its own on the routed database with the touched nets' wires taken up, passes over the whole block three times and stops at the start of the third pass on pins of untouched flops. Not known: why those pins have no access point in that session when the router of signoff-16 routed them. A candidate, not tried: repair and route again in the session that routed the design, where the router's pin access is already built, rather than in a new session on the written database.
