Trial-28: two single changes to signoff-28's RTL, judged at the global route
===========================================================================

Two trials asked whether one of the mends' own paths decides signoff-28's miss (``runs/signoff-28.rst``). Each is ``make grt`` in a fresh clone with an empty build folder, 8 threads, started at 16:10 and 16:17 UTC on 2026-12-25, beside each other and until 16:32 beside CI dry run ci-dry-24. Neither RTL is on the main line, and each is described here exactly:

- trial-28a: the RTL of 4f8852c with ``rtl/l1d_downgrade.sv`` of release 1.1, that is, without the fill cap's compare with the invalidation pin register (fault R30 unmended), to measure that compare's share;
- trial-28b: the RTL of 4f8852c with ``rtl/l1d_fill_buffer.sv`` and ``rtl/l1d.sv`` of 1f4f094, that is, with beat 0's own page copy for the fill cap's compares and without the store's copy, to measure the fill copy alone.

Results
-------

.. code-block:: text

   stage                          signoff-28   trial-28a    trial-28b
   placement, repair end          +0.7 ps      -102.4 ps    +0.1 ps
   clock tree, setup repair end   +0.1 ps      -157.8 ps    -48.8 ps (u_l2_request.l2_req_check)
   global route, before repair    -321.4 ps    -410.5 ps    -552.6 ps
   global route, after hold       -56.1 ps     -80.0 ps     -107.9 ps
   global route, first round end  -103.6 ps    -81.5 ps     -128.5 ps
   global route, end              -54.3 ps     -74.8 ps     stopped

Trial-28b also left hold at -15.5 ps at the fast corner after its hold repair, and it was stopped by hand at 17:29 in the second round of the repair, with nothing to gain from the rest. Taking the pin-register compare out made every stage worse, and so did the fill copy alone. The worst endpoint at the end of trial-28a's global route was ``u_pipe.s2_invalidate``, as in signoff-29.

What it shows
-------------

Neither of the mends' own paths decides the miss. The S2 compare paths into ``u_pipe.s2_invalidate`` and ``u_pipe.s2_update`` (the tag compare, the store's range compare and the fast-permission decision behind them), which release 1.1 met by 2.8 ps after its ECO, end the global route between -54 and -129 ps in five netlists that differ by a few dozen cells (signoff-27 to -29 and both trials). Closing the mended RTL needs margin on those paths in the RTL or the flow, not a change to the mends.
