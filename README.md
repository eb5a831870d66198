# PORCUPINE-L1D

PORCUPINE-L1D is the virtually tagged vector L1 data cache of one GPU compute unit: 32 KB in 4 ways of 128-byte lines, write-through with no write allocate, one coalesced request a cycle, and a 6-cycle load hit on every one of its 16 data banks. It translates only on a miss, at the shared L2 TLB, and takes ranged invalidations from the page-table owner. The block is implemented flat in ASAP7 at 937.5 ps (1.0667 GHz) with OpenROAD-flow-scripts and the project's own Tcl hooks: 18 SRAM macros (16 data banks of 256 x 64, two tag copies of 64 x 256) and 92,850 standard cells in the final database (signoff-24).

![l1d: the bank columns and the two tag macros along the south edge in blue, the standard cells in grey, and the signal pins in red along the north edge](doc/images/l1d_overview.png)

*Run signoff-24, final database of its eco variant (commit 4891011, made from an empty build folder), 326.7 x 165.5 um: macros in blue, standard cells in grey, signal pins in red (`scripts/overview_picture.py`). The routed layout of the same database, M2 to M7 drawn, is `doc/images/l1d_routed.png` (`scripts/layout_picture.py`).*

**Status: SIGNOFF PASS (signoff-24, commit 4891011).** Run signoff-24 (`runs/signoff-24.rst`) is one `make signoff` in a fresh clone of 4891011 with an empty build folder (3 h 11 min, nothing else running): SIGNOFF PASS for `l1d`, 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record not applicable in a clone), the project's own checks passed 8 of 8, and `make signoff` exited 0. Setup +2.8 / +105.6 / +148.6 ps and hold +4.0 / +11.6 / +0.2 ps at SS / TT / FF, no pin over the slew limit at any corner (worst 319.4 ps at SS). Every figure equals those of signoff-22 (35f80dd, same flow, failed only on a stale open-item row) and signoff-23 (57f5869, the row removed, on a copy of signoff-22's build). `signoff run --only lock` in the repository passed 2 of 2 items at 4891011. The targets table below is signoff-24's unless a row says otherwise. Release 1.0 (commit baf4aaa, run signoff-15, `doc/release_notes.rst`) is the last release.

**RTL freeze: commit 41d2c80.** At that commit the bench passes all 12 runs, coverage is 100% of lines and branches, and 29 of 30 and 19 of 20 mutants are caught. Every later RTL change needs a reason from a report, a review row or a failing test; there has been none. The outline is derived from the frozen netlist in `doc/specification.rst` (Floorplan): core 322.38 x 161.19 um, die 326.70 x 165.51 um (54,072.1 um2).

## Targets and results

Figures are the sign-off command's (`build/signoff/full/report.json`) of run signoff-24 (commit 4891011, one make signoff from an empty build folder; signoff-22 and -23 gave the same figures), unless the row says otherwise. Signoff-16 (commit a772c90), the run before the fanout split, gave the figures in brackets.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 937.5 ps, slack >= 0 | +2.8 ps at SS, +105.6 ps at TT, +148.6 ps at FF (the flow's final timing +2.8 ps, total 0; base before the ECO -44.9 ps); signoff-21: +2.0 ps at SS [-28.4 ps base, +2.2 ps in signoff-19] | yes |
| Hold at FF, TT and SS | slack >= 0 | +0.2 ps at FF, +11.6 ps at TT, +4.0 ps at SS (base before the ECO -2.4 ps at FF; two clock-buffer swaps of the ECO); signoff-21: +1.2, +11.3, +3.4 [+0.3, +16.6, +16.7] | yes, by 0.2 ps at FF |
| Clock tree | slew at most 60 ps (TT), port register skew at most 46.9 ps | slew up to 57.0 ps, no pin over [43.0 ps]; port skew 39.7 ps [38.5 ps] | yes |
| Data slew, port buffers | at most 320 ps; a buffer at every port | no pin over at SS, TT or FF; worst 319.4 ps at SS (`place23679/A`), 285.1 ps at TT, 279.6 ps at FF; signoff-21: 4 pins over at SS, worst 342.4 ps [40 at SS, worst 352.2 ps]; a buffer at every port | yes, by 0.6 ps at SS |
| Requests per cycle (sustained workload) | >= 1.0 | 1.0 | yes |
| Hit, store and fill bytes per cycle | >= 64 each | 64, 64, 64 | yes |
| Load-hit latency, port register to response register | <= 6 cycles, equal on all 16 banks | 6 on every bank, in RTL and on the synthesized and final netlists (24 gate-level runs) | yes |
| Cells | planned 50,000 (corrected to 82,000), at most 100,000 | 85,910 placed, 92,850 in the final database (84,217 synthesized); 74,972 without buffers and ties | yes, within the ceiling |
| SLVT share | <= 32% of cells | 4.56% (`scripts/vt_share.py`) [3.97%] | yes |
| Outline | about 2:1, long edge north, 48% at RTL freeze; die at most 54,073 um2 | 326.70 x 165.51 um, 54,072 um2; 48.58% at the start, 52.18% in the final database, 36.3% of the free core against the derived bound of 40% (`scripts/core_util.py`, `scripts/check_floorplan.py`) | yes |
| Pins | all on the north edge, M5 and M7, spine order | the floorplan check passes on the final database | yes |
| Scan | 16 chains, every flop | 11,431 flops on 16 chains, 258 lockup latches, a buffer at every scan port; a pattern shifts through every chain of the final netlist (`scripts/scan_shift.sh`) | yes |
| Reset | no control output unknown after reset | passes on the RTL and on the final netlist (Icarus, four-state) | yes |
| Constraints | every endpoint constrained, budgets, derates, exceptions | sdc, constrained (52,534 endpoints) and exceptions pass | yes |
| Logic | equivalence with the synthesized netlist and the RTL, structure, crossings | all pass on the final netlist | yes |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 100% of 661 lines and 237 branches; 29 of 30 and 19 of 20 mutants caught | yes |
| Static IR drop | <= 2.5% per rail | 1.58% (11.0 mV), worst rail [1.48% on VDD] | yes |
| Power | no limit | 112.9 mW on `test=workload` at TT, 78.3 mW of it in the macros (estimate: typical-only SRAM models) | - |
| Signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7 (1,166,515 um), no net above M7 | yes |
| Routing | no violation | none: detailed routing converged in its seventh pass (signoff-24, as in signoff-22) [seventh] | yes |
| DRC, LVS | no error beyond a stock block's | drc: 0 judged violations (48,654 markers in 16 rules that stock blocks break too are not judged); lvs: no short or open | yes |

Closed: function and throughput, latency, coverage and mutants, equivalence, constraints, outline and pins, scan, reset, IR drop, setup and hold, the clock tree's slew and port skew, data slew and port buffers, routing, DRC and LVS. The sign-off command's `lock` check reports itself not applicable in a clone that has no locked copy beside it, as in signoff-20 to -24; `signoff run --only lock` in the repository passed 2 of 2 items at 4891011.

## Using it

The project needs the tools of the machine image: the `signoff` command (the project's sign-off, see `signoff help`), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs, is:

```sh
make test
```

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` on the RTL, the flow through placement (`make place`), `signoff run --early` on the placed database, the floorplan and scan check, and the ECO's proof on the placed database. Each step logs to `build/ci/`, and the last line counts the steps that passed and failed. It took 832 s on 8 threads on a fresh clone of ef1c83d with an empty HOME and nothing else running (run ci-dry-21 in `runs/`; 863 s at 57f5869, ci-dry-20; the run before it at the same commit, ci-dry-19, beside a sign-off run, failed its function step on an error of the sign-off command, see Open items; 2,120 s at a8bf842 beside a trial's detailed routing, ci-dry-16; 2,079 s at 95a954e in the same conditions, ci-dry-15; 1,587 s beside the flow's final stage at a79d20f, ci-dry-14; 975 s alone at d69738e, ci-dry-12), most of it in placement.

| Target | What it does |
|---|---|
| `make bench` | sign-off's `lock`, `design` and `bench` checks on the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow in `build/flow` on 8 threads (detailed routing and its repair stage on 14; routing to iteration 16 at most, the repair to iteration 3 and only for 50 violations or fewer), each stage redone when the content of its inputs changes; about 2 hours 20 minutes from an empty folder (signoff-22: 17 minutes to the clock tree, 32 for the global route, 84 for detailed routing) |
| `make views` (also `make`) | GDS, LEF abstract, netlist, SPEF at SS, TT and FF, SDC of both modes and Liberty of both modes at SS, TT and FF in `build/views` (integration notes, Views) |
| `make eco` | timing ECO on the final database with its extracted parasitics (`flow/eco.tcl`): cells on the failing setup paths and the drivers of pins over the slew limit are swapped from LVT to their SLVT twin, which has the same outline, pins and routing blockages; where no LVT cell is left between a failing path's ends, its launching register and then its capturing register or clock gate are swapped one at a time, each kept only if setup improves and hold at the slow and fast corners stays at or above zero; swaps that break hold are taken back; where the base itself misses hold at either corner, SLVT cells on the failing hold paths (data cells and registers, never clock buffers, clock gates or lockup latches) go to their LVT twin one at a time, each kept only if hold improves and setup stays at or above zero; where a hold miss has no SLVT cell left on its path, a buffer of the clock path into the capturing register (from the one that drives its clock pin upward, at most three, never across a clock gate) goes to its SLVT twin, so that the capture clock arrives earlier, kept only if hold improves and setup stays at or above 1 ps; the log names every swap at a path end, for hold and on a clock path; no cell moves and no wire changes, which the stage proves cell by cell and wire by wire before it writes the `eco` variant; `make signoff` runs it, and `scripts/eco_choice.py` then names the variant that the views, sign-off and the own checks read: the ECO's only if its log holds that proof and its final setup at the slow corner and hold at the slower of the slow and fast corners, extracted again, are no worse than the base's |
| `make check-eco-proof` | runs the ECO's proof (`flow/eco_proof.tcl`) on the placed database: it must pass one swap to a twin, of a logic cell, a register and a clock gate, and refuse a moved, added or removed cell, a swap to another cell and a changed wire (`tests/cases/eco_proof/check.tcl`) |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make check-floorplan-bad`, `check-floorplan-routed-bad` | run the floorplan check on its bad inputs, placed and routed, and fail unless it fails on each |
| `make model` | the protocol models (about nine minutes, outside CI) |
| `make signoff` | the flow, the views, the whole sign-off on the routed design (recorded in `runs/signoff.csv`) and the project's own checks; it fails unless the command's last line is SIGNOFF PASS (the command itself exits 0 on SIGNOFF OPEN) and every own check passes; 3 hours 11 minutes from an empty build folder in signoff-24 with nothing else running (3 hours 20 minutes in signoff-22) (global route and its repair 32 minutes, detailed routing 1 hour 24 minutes, peak 39.5 GB; the ECO and the eco variant's final report 16 minutes, the views 11, the sign-off command 25, the own checks 5; signoff-20 took 3 hours 01 minutes with 1 hour 11 minutes of detailed routing), outside CI |
| `make layer-rc` | a diagnostic of the final database: the global route's wire estimate against the extraction, net by net, and per-layer values scaled to it, in `build/flow/layer_rc/`; the flow does not read them (signoff-17 did, and ended 38.7 ps further from setup closure, `runs/signoff-17.rst`) |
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
| Floorplan note | `scripts/bank_note.tcl` | every bank has its distance from the read crossbar and its worst read-path setup slack; the note of signoff-24 is `doc/floorplan_note.rst` |

On the final database of signoff-24 all eight own checks pass. The block is flat, so no timing script across levels is needed.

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

`signoff/pending` is empty: no sign-off check is left open. What follows is what a receiving team should know about the margins, the flow and the verification.

- Margins: hold at FF passes by 0.2 ps and the worst data slew at SS by 0.6 ps (319.4 ps at `place23679/A`, limit 320) in signoff-22 to -24. The ECO stops at zero hold slack and the slew limit carries no margin of the project's own at sign-off, so a small change of wires or a different extraction can reopen either.
- Data slew was closed in the global route's repair (35f80dd, `runs/signoff-22.rst`): the port buffers were moved to their pins outside an incremental session of the global router, so their input nets kept the routes from before the move and no repair read their new wires. In signoff-20 and -21 two such nets, each driven by an `INVx1` across about 28 fF, read 342.4 and 331.2 ps at SS. Earlier attempts at the slew misses are recorded in `runs/` (signoff-14: port buffers at their pins; signoff-18 and -19: the ECO's slew swaps; signoff-20 and -21: the fanout split; route-eco-21: resizing and routing the two nets again on the routed database, which stopped in the router with DRT-1231).
- The ECO stage (`make eco`, run by `make signoff`) changes only masters: LVT to SLVT on the failing setup paths, at the ends of those paths (registers and clock gates) and at the drivers of pins over the slew limit; SLVT to LVT on failing hold paths; and, where a hold miss has no SLVT cell left, a clock buffer into the capturing register to SLVT. It needs no routing. Its two forerunners, which inserted buffers and resized cells, had to route again: routing every net again cost 45.5 ps of setup (eco-16), and routing only the touched nets stopped three times in the router with DRT-1231 on pins of flops that the ECO had not touched (signoff-17, eco-17); why the router found no access point at pins that it had routed before is not known. The swap-only ECO can reach only what a twin of a cell already on the path gives: a path or net that needs a new buffer or a larger cell stays open. The clock-buffer swaps moved the arrival of every register behind the three swapped buffers; sign-off's clock checks passed (signoff-21: clock slew 57.8 ps, port skew 41.0 ps, as in signoff-20; signoff-22 after two such swaps: 57.0 ps and 39.7 ps). Swaps change the input capacitance of the swapped cells, and in the ECO's session the timing of swapped cells' nets drifts from what a fresh read of the parasitics gives (seen on the clock tree's database with estimated wires: setup read up to 2.8 ps better and hold 2.3 ps worse until the parasitics were read again; in a later trial on a clock tree database, setup read 2.0 ps in the session and -57.9 ps once the wires were estimated again). The stage now swaps through the database (`swapMaster`) instead of the resizer's `replace_cell`, which drops the parasitics of the cell's nets; on that trial both gave the same figures, so the cause of the drift is not traced. The stage therefore reads the extracted parasitics again after each step, takes back a whole round of hold or clock swaps that reads worse after such a read, and the choice of the variant rests on the eco variant's own extraction. On signoff-20's and -21's routed base the session and the eco variant's extraction agreed (setup +2.0 ps in both), and on signoff-22's (setup +2.8 ps, hold +0.2 ps at FF in both). The hold steps were exercised on a real miss only in signoff-21 and -22 (clock swaps) and on a clock tree database with a raised hold floor (SLVT to LVT); `flow/eco.tcl` repeats one block of its round take-back in two steps. `flow/route_repair.tcl` reads DRT-1231 from the error text, which carries only the message number, so its retry cannot work; it has never been reached.
- Sign-off: one `make signoff` from an empty build folder at 4891011 (signoff-24, 3 h 11 min) ended in SIGNOFF PASS with own checks 8 of 8. Detailed routing took 72 minutes there against 84 in signoff-22, with the same violation counts in each pass; the cause of the difference was not looked for. The final database files' bytes differ between signoff-22 and -24 while every sign-off figure is equal; what differs in them was not read.
- CI: in the dry run at 57f5869 (ci-dry-19), beside signoff-23, the sign-off command's `mutants` check stopped with an error before its first bench (`prlimit: failed to execute .../mutants/bench0/test=replacement.sh: Text file busy`), a fault of the command's own start of the bench, so the function step failed (5 of 6 steps passed, 847 s). The project does not retry the step; the fault lies in the command, which the project does not change. The next dry run at the same commit with nothing beside it (ci-dry-20) passed 6 of 6 steps in 863 s; the error was seen once and its cause inside the command is not known.
- Views (`doc/integration.rst`, Views): the abstract obstructs M1 to M8, not M1 to M7, because the block's grid has straps on M8. The shift-mode timing models leave `scan_en` free, so their arcs are the worse of the shift and functional paths. The models carry no derates. The hand-off reading of signoff-15's views (`runs/handoff-15.rst`) timed every port group of all six models in a one-instance wrapper and found every arc met, but against an ideal clock, so its figures do not compare one to one with the block's own; the netlist and SPEF were not read into a flat timing run at a top.
- Mutants: the two survivors force one line-state clock gate open (its test enable inverted, or its update enable stuck at 1), which changes power and no output that the bench can see. Sign-off's proof of that did not finish.
- The bench's model still accepts either outcome for fills into a full set (it does not track the victim way), around refetches of a present line, and for loads in the two cycles before an invalidation to no permission. The windows round `inv_ack` and CTRL writes are now exact or stated as free in `doc/interface.rst`.
- The planned size of 50,000 cells was far below what the RTL needs at every `MISS_DEPTH` in the accepted range; it was corrected to 82,000, within the ceiling of 100,000. The area account in `doc/specification.rst` (Size) shows where the estimate was low.
