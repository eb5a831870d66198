Floorplan note: banks and the read crossbar
===========================================

*Generated file.* ``scripts/bank_note.tcl`` wrote the table below from the final database of run signoff-24 (RTL 41d2c80; the eco variant that one make signoff made from an empty build folder at commit 4891011, with the table equal to that of runs signoff-22 and -23), timed at the slow corner (SS) with the parasitics that sign-off extracted from that database. ``scripts/own_checks.sh`` writes it again as ``build/own/bank_note.rst`` on every run. The testbench measures a load-hit latency of 6 cycles on every bank, on the RTL and on the synthesized and final netlists of the same run (sign-off's bench and gatesim checks, 24 gate-level runs), so the latency column of the plan is 6 for every row and is not repeated.

The read crossbar's centre is the mean place of the 512 registers ``u_read_path.s5_data`` that it feeds, at (67.8, 139.6) um. A bank's distance is the Manhattan distance from the middle of its pin edge (west, or east where the macro is mirrored) to that point. Each bank's read path has two register stages: from the macro's clock into the column register (the worst setup path that starts at the macro), then from the column register (``u_read_path.s4_data``, 64 bits a column) through the crossbar. Eight columns serve the 16 banks, banks N and N + 8 sharing column N mod 8, so the second figure repeats within a pair.

The crossbar sits where its loads are. The pin order puts the 16 lanes first from the west, so the response pins that the crossbar drives run from x 45.0 to 153.1 um, the west half of the north edge, while the banks span the whole south edge. Each column register feeds the dword select of all 16 lanes, against one wire from its bank, so the placer pulls the column registers toward the lanes as well: their centre is at (67.4, 73.8) um, not at the mean of the four pin channels (about x 141 um). The east banks pay for this with up to 305.7 um of wire, on paths that keep 167.0 to 339.9 ps of setup slack through the crossbar and 272.1 ps or more into the column register. The crossbar was therefore left where the data flow puts it, and no register was moved.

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
     - 472.1
     - 324.0
   * - 1
     - 1
     - R0
     - 110.1
     - 475.2
     - 339.9
   * - 2
     - 2
     - MY
     - 86.6
     - 481.2
     - 303.0
   * - 3
     - 3
     - R0
     - 98.6
     - 452.5
     - 277.5
   * - 4
     - 4
     - MY
     - 199.6
     - 347.4
     - 328.5
   * - 5
     - 5
     - R0
     - 211.6
     - 342.3
     - 332.3
   * - 6
     - 6
     - MY
     - 250.5
     - 290.9
     - 167.0
   * - 7
     - 7
     - R0
     - 262.5
     - 293.0
     - 297.3
   * - 8
     - 0
     - MY
     - 165.3
     - 483.3
     - 324.0
   * - 9
     - 1
     - R0
     - 153.3
     - 492.2
     - 339.9
   * - 10
     - 2
     - MY
     - 129.8
     - 497.5
     - 303.0
   * - 11
     - 3
     - R0
     - 141.8
     - 470.1
     - 277.5
   * - 12
     - 4
     - MY
     - 242.8
     - 311.5
     - 328.5
   * - 13
     - 5
     - R0
     - 254.8
     - 337.7
     - 332.3
   * - 14
     - 6
     - MY
     - 293.7
     - 272.1
     - 167.0
   * - 15
     - 7
     - R0
     - 305.7
     - 273.2
     - 297.3
