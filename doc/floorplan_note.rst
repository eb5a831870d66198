Floorplan note: banks and the read crossbar
===========================================

*Generated file.* ``scripts/bank_note.tcl`` wrote the table below from the final database of run signoff-14 (RTL 41d2c80, flow d4c6bc6), timed at the slow corner (SS) with the parasitics that sign-off extracted from that database. ``scripts/own_checks.sh`` writes it again as ``build/own/bank_note.rst`` on every run.

The read crossbar's centre is the mean place of the 512 registers ``u_read_path.s5_data`` that it feeds, at (67.8, 139.6) um. A bank's distance is the Manhattan distance from the middle of its pin edge (west, or east where the macro is mirrored) to that point. Each bank's read path has two register stages: from the macro's clock into the column register (the worst setup path that starts at the macro), then from the column register (``u_read_path.s4_data``, 64 bits a column) through the crossbar. Eight columns serve the 16 banks, banks N and N + 8 sharing column N mod 8, so the second figure repeats within a pair.

.. list-table::
   :header-rows: 1

   * - Bank
     - Column
     - Orientation
     - Distance to the read crossbar (um)
     - Setup slack, macro to column register (ps)
     - Setup slack, column register through the crossbar (ps)
   * - 0
     - 0
     - MY
     - 122.1
     - 504.1
     - 333.4
   * - 1
     - 1
     - R0
     - 110.1
     - 501.5
     - 340.4
   * - 2
     - 2
     - MY
     - 86.6
     - 519.4
     - 314.4
   * - 3
     - 3
     - R0
     - 98.6
     - 471.2
     - 293.7
   * - 4
     - 4
     - MY
     - 199.6
     - 278.1
     - 325.9
   * - 5
     - 5
     - R0
     - 211.6
     - 339.4
     - 332.6
   * - 6
     - 6
     - MY
     - 250.5
     - 254.8
     - 171.8
   * - 7
     - 7
     - R0
     - 262.5
     - 200.5
     - 331.5
   * - 8
     - 0
     - MY
     - 165.3
     - 509.8
     - 333.4
   * - 9
     - 1
     - R0
     - 153.3
     - 494.4
     - 340.4
   * - 10
     - 2
     - MY
     - 129.8
     - 506.0
     - 314.4
   * - 11
     - 3
     - R0
     - 141.8
     - 483.0
     - 293.7
   * - 12
     - 4
     - MY
     - 242.8
     - 276.8
     - 325.9
   * - 13
     - 5
     - R0
     - 254.8
     - 326.7
     - 332.6
   * - 14
     - 6
     - MY
     - 293.7
     - 285.1
     - 171.8
   * - 15
     - 7
     - R0
     - 305.7
     - 241.3
     - 331.5
