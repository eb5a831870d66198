Release notes
=============

Release 1.0
-----------

Release 1.0 is commit baf4aaa, tagged ``v1.0``. It is the commit of run signoff-15, one ``make signoff`` from a fresh clone with an empty build folder (``runs/signoff-15.rst``). The commits after it add that run's records, the floorplan note, the pictures, the integration figures, the README and these notes, and rewrite ``signoff/pending`` to that run's misses. They change no input of the flow.

The release contains:

- the RTL of the freeze (commit 41d2c80), unchanged since,
- the testbench with its reference model, the protocol models and the sign-off configuration with the specification's locked limits,
- the flow (OpenROAD-flow-scripts with the project's hooks), which ``make`` runs from synthesis to the final database and GDS,
- ``make views``, which writes the hand-off views from that database (:doc:`integration`),
- the project's own checks (``scripts/own_checks.sh``) and their bad inputs under ``tests/cases/``.

Sign-off verdict
----------------

The block is not signed off. The whole sign-off of run signoff-15 ended in SIGNOFF FAIL: 23 checks passed, ``routing``, ``lvs`` and ``electrical`` failed, and ``slack`` and ``clocks`` were open. All eight of the project's own checks passed on the final database. ``signoff run --release`` on the same build, which admits nothing open, gave SIGNOFF FAIL (28 minutes: 24 checks passed; ``routing``, ``lvs``, ``slack``, ``clocks`` and ``electrical`` failed, since the release admits no open row). Each miss now has a row in ``signoff/pending``.

Listed misses
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Item
     - Figure in signoff-15
     - Cause as far as traced
   * - Setup
     - -20.5 ps at SS, 160 of 25,090 endpoints, -1.233 ns in all
     - Fill buffer head line to the line-state valid bits; the global route's repair ended at -15.5 ps
   * - Hold
     - -17.6 ps at FF in both modes, 100 endpoints, -0.819 ns in all
     - SRAM write data of bank 13; extraction after routing took 16.5 ps from the global route's figure
   * - Clock slew
     - 71.1 ps against 60 ps at TT, 10 of 11,689 clock pins
     - A slot register leaf of the downgrade unit
   * - Data slew
     - Over 320 ps at 23 pins at SS (worst 348.5 ps), 17 at TT, 39 at FF
     - Not traced
   * - Routing and LVS
     - Five violations left by detailed routing, one an M3 short between a signal net and VDD, which LVS also finds
     - The route repair stage did not act: it was stopped by hand after its first pass reopened the whole block

Besides these, the bench's model still accepts either outcome for fills into a full set, around refetches of a present line and for loads just before an invalidation to no permission, and the two surviving mutants (a line-state clock gate forced open) are listed without a finished proof. The timing models carry no derates, and every figure that rests on the SRAMs' typical-only models is an estimate.
