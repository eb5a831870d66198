Floorplan note: banks and the read crossbar
===========================================

*Generated file.* ``scripts/bank_note.tcl`` wrote the table below from the final database of run signoff-33 (RTL 4f8852c; the eco variant of the make signoff at commit eb8e38a, release 1.2, from an empty build folder), timed at the slow corner (SS) with the parasitics that sign-off extracted from that database. ``scripts/own_checks.sh`` writes it again as ``build/own/bank_note.rst`` on every run. The testbench measures a load-hit latency of 6 cycles on every bank, on the RTL and on the synthesized and final netlists of the same run (sign-off's bench and gatesim checks, 24 gate-level runs), so the latency column of the plan is 6 for every row and is not repeated.

The read crossbar's centre is the mean place of the 512 registers ``u_read_path.s5_data`` that it feeds, at (66.8, 139.0) um. A bank's distance is the Manhattan distance from the middle of its pin edge (west, or east where the macro is mirrored) to that point. Each bank's read path has two register stages: from the macro's clock into the column register (the worst setup path that starts at the macro), then from the column register (``u_read_path.s4_data``, 64 bits a column) through the crossbar. Eight columns serve the 16 banks, banks N and N + 8 sharing column N mod 8, so the second figure repeats within a pair.

The crossbar sits where its loads are. The pin order puts the 16 lanes first from the west, so the response pins that the crossbar drives run from x 45.0 to 153.1 um, the west half of the north edge, while the banks span the whole south edge. Each column register feeds the dword select of all 16 lanes, against one wire from its bank, so the placer pulls the column registers toward the lanes as well: their centre is at (67.0, 70.0) um, not at the mean of the four pin channels (about x 141 um). The east banks pay for this with up to 306.1 um of wire, on paths that keep 305.9 to 355.0 ps of setup slack through the crossbar and 284.4 ps or more into the column register. The crossbar was therefore left where the data flow puts it, and no register was moved.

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
     - 120.6
     - 447.1
     - 355.0
   * - 1
     - 1
     - R0
     - 108.6
     - 447.7
     - 315.5
   * - 2
     - 2
     - MY
     - 87.0
     - 483.1
     - 324.9
   * - 3
     - 3
     - R0
     - 99.0
     - 471.1
     - 334.4
   * - 4
     - 4
     - MY
     - 200.0
     - 319.8
     - 312.7
   * - 5
     - 5
     - R0
     - 212.0
     - 306.3
     - 337.8
   * - 6
     - 6
     - MY
     - 250.9
     - 291.4
     - 305.9
   * - 7
     - 7
     - R0
     - 262.9
     - 284.4
     - 325.6
   * - 8
     - 0
     - MY
     - 163.8
     - 469.2
     - 355.0
   * - 9
     - 1
     - R0
     - 151.8
     - 473.9
     - 315.5
   * - 10
     - 2
     - MY
     - 130.2
     - 498.8
     - 324.9
   * - 11
     - 3
     - R0
     - 142.2
     - 490.5
     - 334.4
   * - 12
     - 4
     - MY
     - 243.2
     - 312.8
     - 312.7
   * - 13
     - 5
     - R0
     - 255.2
     - 324.3
     - 337.8
   * - 14
     - 6
     - MY
     - 294.1
     - 301.8
     - 305.9
   * - 15
     - 7
     - R0
     - 306.1
     - 321.1
     - 325.6
