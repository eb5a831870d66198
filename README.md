# PORCUPINE-L1D

PORCUPINE-L1D is the virtually tagged vector L1 data cache of one GPU compute unit: 32 KB in 4 ways of 128-byte lines, write-through with no write allocate, one coalesced request a cycle, and a 6-cycle load hit on every one of its 16 data banks. It translates only on a miss, at the shared L2 TLB, and takes ranged invalidations from the page-table owner. The block is implemented flat in ASAP7 at 937.5 ps (1.0667 GHz) with OpenROAD-flow-scripts and the project's own Tcl hooks: 18 SRAM macros (16 data banks of 256 x 64, two tag copies of 64 x 256) and 92,833 standard cells in the final database.

![l1d: the bank columns and the two tag macros along the south edge in blue, the standard cells in grey, and the signal pins in red along the north edge](doc/images/l1d_overview.png)

*Run signoff-15, final database (commit baf4aaa), 326.7 x 165.5 um: macros in blue, standard cells in grey, signal pins in red (`scripts/overview_picture.py`). The routed layout of the same run, M2 to M7 drawn, is `doc/images/l1d_routed.png` (`scripts/layout_picture.py`).*

**Status: not signed off.** Release 1.0 (tag `v1.0`, commit baf4aaa) is the commit of run signoff-15, one `make signoff` from a clean checkout with an empty build folder (`runs/signoff-15.rst`). Its verdict is SIGNOFF FAIL: `routing` (five violations that detailed routing left, one of them a short to VDD), `lvs` (that short) and `electrical` (data slew at 23 pins) failed, and `slack` (setup -20.5 ps at SS, hold -17.6 ps at FF) and `clocks` (clock slew 71.1 ps at 10 pins) were open. Every other check of the command passed, and so did every project check (`scripts/own_checks.sh`). Each miss now stands in `signoff/pending` with its figures. `signoff run --release` on that build gave SIGNOFF FAIL (28 minutes: 24 checks passed; `routing`, `lvs`, `slack`, `clocks` and `electrical` failed, since the release admits no open row).

**RTL freeze: commit 41d2c80.** At that commit the bench passes all 12 runs, coverage is 100% of lines and branches, and 29 of 30 and 19 of 20 mutants are caught. Every later RTL change needs a reason from a report, a review row or a failing test; there has been none. The outline is derived from the frozen netlist in `doc/specification.rst` (Floorplan): core 322.38 x 161.19 um, die 326.70 x 165.51 um (54,072.1 um2).

## Targets and results

Figures are the sign-off command's (`build/signoff/full/report.json`) of run signoff-15, commit baf4aaa, unless the row says otherwise. Signoff-14 (commit d4c6bc6) gave the figures in brackets.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 937.5 ps, slack >= 0 | -20.5 ps (160 of 25,090 endpoints, -1.233 ns in all) [-46.1 ps, 133 endpoints] | no |
| Hold at FF, TT and SS | slack >= 0 | -17.6 ps at FF on bank 13's write data (100 endpoints), +13.2 ps at TT, +8.1 ps at SS [+0.8 ps at FF] | no |
| Clock tree | slew at most 60 ps (TT), port register skew at most 46.9 ps | slew up to 71.1 ps at 10 of 11,689 clock pins [338.4 ps at 26]; port skew 40.7 ps at SS, 32.0 at TT, 27.2 at FF [33.9 ps] | slew no, skew yes |
| Data slew, port buffers | at most 320 ps; a buffer at every port | 23 pins over at SS (worst 348.5 ps), 17 at TT, 39 at FF [36 at SS]; a buffer at every port | slew no |
| Requests per cycle (sustained workload) | >= 1.0 | 1.0 | yes |
| Hit, store and fill bytes per cycle | >= 64 each | 64, 64, 64 | yes |
| Load-hit latency, port register to response register | <= 6 cycles, equal on all 16 banks | 6 on every bank, in RTL and on the synthesized and final netlists (24 gate-level runs) | yes |
| Cells | planned 50,000 (corrected to 82,000), at most 100,000 | 85,446 placed, 92,833 in the final database (84,217 synthesized); 74,972 without buffers and ties | yes, within the ceiling |
| SLVT share | <= 32% of cells | 4.30% (`scripts/vt_share.py`) | yes |
| Outline | about 2:1, long edge north, 48% at RTL freeze; die at most 54,073 um2 | 326.70 x 165.51 um, 54,072 um2; 48.58% at the start, 52.15% in the final database, 36.3% of the free core against the derived bound of 40% (`scripts/core_util.py`, `scripts/check_floorplan.py`) | yes |
| Pins | all on the north edge, M5 and M7, spine order | the floorplan check passes on the final database | yes |
| Scan | 16 chains, every flop | 11,431 flops on 16 chains, 258 lockup latches, a buffer at every scan port; a pattern shifts through every chain of the final netlist (`scripts/scan_shift.sh`) | yes |
| Reset | no control output unknown after reset | passes on the RTL and on the final netlist (Icarus, four-state) | yes |
| Constraints | every endpoint constrained, budgets, derates, exceptions | sdc, constrained (52,534 endpoints) and exceptions pass | yes |
| Logic | equivalence with the synthesized netlist and the RTL, structure, crossings | all pass on the final netlist | yes |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 100% of 661 lines and 237 branches; 29 of 30 and 19 of 20 mutants caught | yes |
| Static IR drop | <= 2.5% per rail | 1.50% on VDD (10.5 mV), 1.37% on VSS | yes |
| Power | no limit | 112.9 mW on `test=workload` at TT, 78.3 mW of it in the macros (estimate: typical-only SRAM models) | - |
| Signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7 (1,166,248 um), no net above M7 | yes |
| Routing | no violation | 5 left by detailed routing: four M2 end-of-line violations between two nets and an M3 short to VDD [4] | no |
| DRC, LVS | no error beyond a stock block's | drc: 0 in 258 rules; lvs: the one short to VDD, no open | DRC yes, LVS no |

Closed: function and throughput, latency, coverage and mutants, equivalence, constraints, outline and pins, scan, reset, IR drop, DRC and the port skew. Open: setup and hold, clock slew, data slew, and the routing short with its LVS failure (see Open items).

## Using it

The project needs the tools of the machine image: the `signoff` command (the project's sign-off, see `signoff help`), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs, is:

```sh
make test
```

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` on the RTL, the flow through placement (`make place`), `signoff run --early` on the placed database, and the floorplan and scan check. Each step logs to `build/ci/`, and the last line counts the steps that passed and failed. It took 876 s on 8 threads on a fresh clone of baf4aaa with an empty HOME (run ci-dry-7 in `runs/`), most of it in placement.

| Target | What it does |
|---|---|
| `make bench` | sign-off's `lock`, `design` and `bench` checks on the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow in `build/flow` on 8 threads (detailed routing and its repair stage on 14, at most six passes each), each stage redone when the content of its inputs changes; about 2 hours 20 minutes from an empty folder (signoff-15) |
| `make views` (also `make`) | GDS, LEF abstract, netlist, SPEF at SS, TT and FF, SDC of both modes and Liberty of both modes at SS, TT and FF in `build/views` (integration notes, Views) |
| `make eco` | timing ECO on the final database, written as the `eco` variant; not part of `make signoff`, since its trial on signoff-12 was judged worse than the base variant |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make check-floorplan-bad`, `check-floorplan-routed-bad` | run the floorplan check on its bad inputs, placed and routed, and fail unless it fails on each |
| `make model` | the protocol models (about nine minutes, outside CI) |
| `make signoff` | the flow, the views, the whole sign-off on the routed design (recorded in `runs/signoff.csv`) and the project's own checks; 3 hours 15 minutes from a clean checkout in signoff-15, 20 minutes of it in the route repair stage until it was stopped, outside CI |
| `scripts/own_checks.sh DB [SPEF]` | the project's own checks of a database, listed below |
| `scripts/cell_density.py DB` | cell density of a database in tiles of 10 um, to judge a placement before routing |

The project's own checks, each seen to fail on the bad inputs under `tests/cases/`, are:

| Check | Script | Passes when |
|---|---|---|
| Reset | `scripts/xcheck.sh [NETLIST]` | no control output is unknown after reset, in a four-state Icarus run of the RTL and of the final netlist |
| SLVT share | `scripts/vt_share.py NETLIST` | at most 32% of the cells are SLVT |
| Utilization | `scripts/core_util.py` | the frozen netlist fills 48% of the core within 1 point, and the database at most 70% |
| Floorplan and scan | `scripts/check_floorplan.py` | outline, pins, macros, layers, chains and lockup latches are as planned; the database is near 48% before the clock tree and within 40% of the free core after it |
| Scan shift | `scripts/scan_shift.sh DB` | a pattern shifts through all 16 chains of the netlist, lockup latches included |
| Floorplan note | `scripts/bank_note.tcl` | every bank has its distance from the read crossbar and its worst read-path setup slack; the note of signoff-15 is `doc/floorplan_note.rst` |

On the final database of signoff-15 all eight own checks pass. The block is flat, so no timing script across levels is needed.

`build/` holds every result and is not kept in git.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the two SRAM macros |
| `tb/`, `model/l1d_model.sv` | the top-level testbench and its reference model |
| `model/murphi/` | protocol models |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's |
| `flow/` | ORFS configuration and hooks: floorplan, pins, macros, power grid, clock-gate split, scan, placement, clock tree, route repair, ECO, views |
| `signoff/` | sign-off configuration, with the specification's locked limits, and `pending`, the list of open items |
| `doc/` | specification, interface, integration notes, floorplan note, design review, protocol models, release notes |
| `runs/` | the table of runs and their records |
| `scripts/`, `tests/` | the project's own checks and their inputs |

## Open items

The block is not signed off. Each item below stands in `signoff/pending` with its figures (`runs/signoff-15.rst`), and a run of those five checks on signoff-15's database against the rewritten list (`signoff run --only routing,lvs,electrical,slack,clocks`, 23 minutes) reads each of them open, and none failed.

- `slack`: setup -20.5 ps at SS, from the fill buffer's head line to the line-state valid bits (160 endpoints), and hold -17.6 ps at FF on the SRAM write data of bank 13 (100 endpoints; the bank's clock arrival was not traced, review row R26). The global route's repair ended at -15.5 ps and -1.1 ps, and extraction after routing took 5 ps of setup and 16.5 ps of hold from it. The L2-check compare path that missed setup in signoff-14 no longer leads. An RTL change that compares the S1 store page against the pending ranges a cycle early is kept on the branch `l2-check-early`, not on main: its bench, coverage and mutants pass, but its proof of equivalence with the frozen unit did not finish (bounded to 8 cycles), and it has not been placed.
- `clocks`: clock slew up to 71.1 ps at 10 pins against 60 ps at TT, on a slot register of the downgrade unit (338.4 ps at 26 pins in signoff-14). Port skew is met at every corner.
- `electrical`: data slew over 320 ps at 23 pins at SS, 17 at TT and 39 at FF (worst 348.5 ps). Every port buffer now sits on its pin.
- `routing` and `lvs`: detailed routing left five violations, one of them an M3 short to VDD, which also fails LVS. The route repair stage (`flow/route_repair.tcl`) took up the three nets' wires, but the router's first pass then opened every region of the block (20 minutes, 1,686 violations), and the stage was stopped by hand in its second pass, so it did not act in signoff-15. It must keep the router to the regions of its markers.
- The ECO stage (`make eco`) is not part of `make signoff`; its trial on signoff-12 was worse than the base variant.
- Views (`doc/integration.rst`, Views): the abstract obstructs M1 to M8, not M1 to M7, because the block's grid has straps on M8. The shift-mode timing models leave `scan_en` free, so their arcs are the worse of the shift and functional paths. The models carry no derates. The hand-off reading of signoff-15's views (`runs/handoff-15.rst`) timed every port group of all six models in a one-instance wrapper and found every arc met, but against an ideal clock, so its figures do not compare one to one with the block's own; the netlist and SPEF were not read into a flat timing run at a top.
- Mutants: the two survivors force one line-state clock gate open (its test enable inverted, or its update enable stuck at 1), which changes power and no output that the bench can see. Sign-off's proof of that did not finish.
- The bench's model still accepts either outcome for fills into a full set (it does not track the victim way), around refetches of a present line, and for loads in the two cycles before an invalidation to no permission. The windows round `inv_ack` and CTRL writes are now exact or stated as free in `doc/interface.rst`.
- The planned size of 50,000 cells was far below what the RTL needs at every `MISS_DEPTH` in the accepted range; it was corrected to 82,000, within the ceiling of 100,000. The area account in `doc/specification.rst` (Size) shows where the estimate was low.
