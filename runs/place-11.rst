Place-11: a lower target density
================================

Run place-11 is a trial of the fix that signoff-10 called for. It took the RTL and flow of 16477ed through the clock tree with ``PLACE_DENSITY`` at 0.40 in place of 0.55, on 4 threads, so its figures are not those that 8 threads would give exactly. Nothing else changed.

.. code-block:: text

   check_place: worst setup slack -8.8 ps (slow), total -199 ps
   check_place: worst hold slack -13.2 ps (fast)
   check_place: 85279 cells (taps aside), 11431 scan flops, 258 clock gates, 3.4% SLVT
   final |       8 |     163 |       22 |      9 |    22 |    +0.0% |    0.412 | ...
   [INFO RSZ-0032] Inserted 697 hold buffers.

The floorplan check and ``signoff run --early`` pass on its placement. The cells now reach the corners above the outer bank columns:

.. list-table::
   :header-rows: 1

   * - ``scripts/cell_density.py``, tiles of 10 um clear of macros
     - signoff-10 (0.55)
     - place-11 (0.40)
   * - Under 5% cells, after placement
     - 91 of 292
     - 36 of 292
   * - 90th percentile / densest, after placement
     - 0.56 / 0.64
     - 0.43 / 0.50
   * - 90th percentile / densest, after the tree
     - 0.65 / 0.80
     - 0.50 / 0.62
   * - Setup after placement / after the tree
     - +0.6 / +0.24 ps
     - -8.8 / +0.41 ps
   * - Placed cells
     - 84,415
     - 85,279

The setting is taken into the flow. Whether detailed routing converges at this density has not been tried; the next run must judge it at global route first.
