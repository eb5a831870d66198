# PORCUPINE-L1D

PORCUPINE-L1D is the virtually tagged vector L1 data cache of one GPU compute unit: 32 KB in 4 ways of 128-byte lines, write-through with no write allocate, one coalesced request a cycle, and a 6-cycle load hit on every one of its 16 data banks. It translates only on a miss, at the shared L2 TLB, and takes ranged invalidations from the page-table owner. The block is implemented flat in ASAP7 at 937.5 ps (1.0667 GHz) with OpenROAD-flow-scripts and the project's own Tcl hooks: 18 SRAM macros (16 data banks of 256 x 64, two tag copies of 64 x 256) and 92,371 standard cells in the final database.

![l1d: the bank columns and the two tag macros along the south edge in blue, the standard cells in grey, and the signal pins in red along the north edge](doc/images/l1d_overview.png)

*Run signoff-16, final database (commit a772c90), 326.7 x 165.5 um: macros in blue, standard cells in grey, signal pins in red (`scripts/overview_picture.py`). The routed layout of the same run, M2 to M7 drawn, is `doc/images/l1d_routed.png` (`scripts/layout_picture.py`).*

**Status: not signed off.** Run signoff-18 (`runs/signoff-18.rst`) built every stage from an empty build folder (`make final` at d13c7c8, then `make signoff` at a79d20f, which changed only the ECO), repeated signoff-16's base database to the last figure (setup -28.4 ps), and its ECO, which swaps cells to their SLVT twin and changes no wire, took final setup at SS to -17.2 ps (total -50.9 ps, from -472.4) with hold +0.3 ps; sign-off on that eco variant read SIGNOFF OPEN (26 checks passed, `slack` and `electrical` open, none failed; the project's own checks on it were not read). `slack` (the clock-gating check of the write crossbar's S1 gate, whose data path is all SLVT) and `electrical` (data slew, whose drivers are mostly SLVT already) stay open. Every other figure of the targets table below is signoff-16's, whose base database signoff-18 repeated; signoff-16 passed every other check of the command and every project check. Release 1.0 (commit baf4aaa, run signoff-15, `doc/release_notes.rst`) is the last release.

**RTL freeze: commit 41d2c80.** At that commit the bench passes all 12 runs, coverage is 100% of lines and branches, and 29 of 30 and 19 of 20 mutants are caught. Every later RTL change needs a reason from a report, a review row or a failing test; there has been none. The outline is derived from the frozen netlist in `doc/specification.rst` (Floorplan): core 322.38 x 161.19 um, die 326.70 x 165.51 um (54,072.1 um2).

## Targets and results

Figures are the sign-off command's (`build/signoff/full/report.json`) of run signoff-16, flow of commit a772c90, unless the row says otherwise. Signoff-15 (commit baf4aaa) gave the figures in brackets.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 937.5 ps, slack >= 0 | signoff-18, eco variant: -17.2 ps (sign-off and flow; -0.051 ns in all by the flow); signoff-16: -28.4 ps (50 of 25,090 endpoints, -0.473 ns in all) [-20.5 ps, 160 endpoints] | no |
| Hold at FF, TT and SS | slack >= 0 | +0.3 ps at FF, +16.6 ps at TT, +16.7 ps at SS [-17.6 ps at FF] | yes |
| Clock tree | slew at most 60 ps (TT), port register skew at most 46.9 ps | slew up to 43.0 ps, no pin over [71.1 ps at 10 pins]; port skew 38.5 ps at SS, 30.0 at TT, 25.3 at FF [40.7 ps] | yes |
| Data slew, port buffers | at most 320 ps; a buffer at every port | signoff-18: 8 pins over at SS (worst 321.6 ps), 6 at TT, 34 at FF (worst 337.8 ps); signoff-16: 40 at SS (worst 352.2 ps) [23 at SS]; a buffer at every port | slew no |
| Requests per cycle (sustained workload) | >= 1.0 | 1.0 | yes |
| Hit, store and fill bytes per cycle | >= 64 each | 64, 64, 64 | yes |
| Load-hit latency, port register to response register | <= 6 cycles, equal on all 16 banks | 6 on every bank, in RTL and on the synthesized and final netlists (24 gate-level runs) | yes |
| Cells | planned 50,000 (corrected to 82,000), at most 100,000 | 85,446 placed, 92,371 in the final database (84,217 synthesized); 74,972 without buffers and ties | yes, within the ceiling |
| SLVT share | <= 32% of cells | 3.97% (`scripts/vt_share.py`) | yes |
| Outline | about 2:1, long edge north, 48% at RTL freeze; die at most 54,073 um2 | 326.70 x 165.51 um, 54,072 um2; 48.58% at the start, 52.07% in the final database, 36.2% of the free core against the derived bound of 40% (`scripts/core_util.py`, `scripts/check_floorplan.py`) | yes |
| Pins | all on the north edge, M5 and M7, spine order | the floorplan check passes on the final database | yes |
| Scan | 16 chains, every flop | 11,431 flops on 16 chains, 258 lockup latches, a buffer at every scan port; a pattern shifts through every chain of the final netlist (`scripts/scan_shift.sh`) | yes |
| Reset | no control output unknown after reset | passes on the RTL and on the final netlist (Icarus, four-state) | yes |
| Constraints | every endpoint constrained, budgets, derates, exceptions | sdc, constrained (52,534 endpoints) and exceptions pass | yes |
| Logic | equivalence with the synthesized netlist and the RTL, structure, crossings | all pass on the final netlist | yes |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 100% of 661 lines and 237 branches; 29 of 30 and 19 of 20 mutants caught | yes |
| Static IR drop | <= 2.5% per rail | 1.48% on VDD (10.4 mV), 1.42% on VSS | yes |
| Power | no limit | 112.8 mW on `test=workload` at TT, 78.3 mW of it in the macros (estimate: typical-only SRAM models) | - |
| Signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7 (1,165,166 um), no net above M7 | yes |
| Routing | no violation | none: detailed routing converged in its seventh pass [5 left] | yes |
| DRC, LVS | no error beyond a stock block's | drc: 0 in 258 rules; lvs: no short or open [one short to VDD] | yes |

Closed: function and throughput, latency, coverage and mutants, equivalence, constraints, outline and pins, scan, reset, IR drop, hold, the clock tree's slew and port skew, routing, DRC and LVS. Open: setup at SS and data slew (see Open items).

## Using it

The project needs the tools of the machine image: the `signoff` command (the project's sign-off, see `signoff help`), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs, is:

```sh
make test
```

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` on the RTL, the flow through placement (`make place`), `signoff run --early` on the placed database, the floorplan and scan check, the ECO's proof on the placed database, and the ECO choice on its test logs. Each step logs to `build/ci/`, and the last line counts the steps that passed and failed. It took 1,587 s on 8 threads on a fresh clone of a79d20f with an empty HOME, with the flow running beside it (run ci-dry-14 in `runs/`; 975 s alone at d69738e, ci-dry-12), most of it in placement.

| Target | What it does |
|---|---|
| `make bench` | sign-off's `lock`, `design` and `bench` checks on the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow in `build/flow` on 8 threads (detailed routing and its repair stage on 14; routing to iteration 16 at most, the repair to iteration 3 and only for 50 violations or fewer), each stage redone when the content of its inputs changes; about 2 hours 15 minutes from an empty folder (signoff-16: 18 minutes to the clock tree, 25 for the global route, 74 for detailed routing) |
| `make views` (also `make`) | GDS, LEF abstract, netlist, SPEF at SS, TT and FF, SDC of both modes and Liberty of both modes at SS, TT and FF in `build/views` (integration notes, Views) |
| `make eco` | timing ECO on the final database with its extracted parasitics (`flow/eco.tcl`): cells on the failing setup paths and the drivers of pins over the slew limit are swapped from LVT to their SLVT twin, which has the same outline, pins and routing blockages; where no LVT cell is left between a failing path's ends, its launching register and then its capturing register or clock gate are swapped one at a time, each kept only if setup improves and hold at the fast corner stays at or above zero; swaps that break hold are taken back; no cell moves and no wire changes, which the stage proves cell by cell and wire by wire before it writes the `eco` variant; `make signoff` runs it, and `scripts/eco_choice.py` then names the variant that the views, sign-off and the own checks read: the ECO's only if its log holds that proof and its final setup and hold, extracted again, are no worse than the base's |
| `make check-eco-choice` | runs that choice on the logs under `tests/cases/eco_choice/` and fails unless it picks the ECO only on the clean case and stops on each unreadable log or a log without the proof |
| `make check-eco-proof` | runs the ECO's proof (`flow/eco_proof.tcl`) on the placed database: it must pass one swap to a twin, of a logic cell, a register and a clock gate, and refuse a moved, added or removed cell, a swap to another cell and a changed wire (`tests/cases/eco_proof/check.tcl`) |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make check-floorplan-bad`, `check-floorplan-routed-bad` | run the floorplan check on its bad inputs, placed and routed, and fail unless it fails on each |
| `make model` | the protocol models (about nine minutes, outside CI) |
| `make signoff` | the flow, the views, the whole sign-off on the routed design (recorded in `runs/signoff.csv`) and the project's own checks; it fails unless the command's last line is SIGNOFF PASS (the command itself exits 0 on SIGNOFF OPEN) and every own check passes; about 2 hours 45 minutes from an empty build folder in signoff-16 (the sign-off command 24 minutes, the views 10, the own checks 6), and about 15 minutes more for the ECO stage and the eco variant's final report (signoff-18), outside CI |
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
| Floorplan note | `scripts/bank_note.tcl` | every bank has its distance from the read crossbar and its worst read-path setup slack; the note of signoff-16 is `doc/floorplan_note.rst` |

On the final database of signoff-16 all eight own checks pass. The block is flat, so no timing script across levels is needed.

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

The block is not signed off. Each item below that names a check stands in `signoff/pending` with its figures (`runs/signoff-16.rst`). Both were missed by three whole runs with different flows, signoff-14, signoff-15 and signoff-16, each recorded in `runs/`.

- `slack`: setup -17.2 ps at SS after the ECO of signoff-18 (flow's final timing of the eco variant; -28.4 ps on the base, as in signoff-16). The worst path is the clock-gating check from `u_pipe.p_valid` to the enable of the write crossbar's S1 gate `u_write_xbar.u_cg_s1.u_icg_split_1`: the gate is clocked 157.8 ps before the launching register, and the enable takes 647.8 ps through ten stages, all SLVT after the ECO. Closing it needs the gate clocked later in the tree or the enable's logic shortened, neither of which a swap can do. An RTL change that compares the S1 store page against the pending ranges a cycle early is kept on the branch `l2-check-early`, not on main: its bench, coverage and mutants pass, but its proof of equivalence with the frozen unit did not finish (bounded to 8 cycles), and it has not been placed.
- `electrical`: data slew over 320 ps at 40 pins at SS in signoff-16 (worst 352.2 ps at a placement buffer's input), 22 at TT and 35 at FF. In signoff-18 the ECO found 41 pins over the limit in its session and only 5 LVT drivers among them: the rest are SLVT already or in the clock network, so its swaps left 8 pins at SS (worst 321.6 ps), 6 at TT and 34 at FF (worst 337.8 ps) in sign-off's functional-mode slew reports. The global route's repair aims 20% under the limit; on signoff-15 a 149 um net read 227 ps at the global route and 348.5 ps at sign-off. A margin of 35% with a fanout limit of 40 cost 130 ps of setup at the global route (grt-17) and was dropped.
- The ECO stage (`make eco`, run by `make signoff`) now changes only masters, LVT to SLVT on the failing setup paths and at the drivers of pins over the slew limit, so that it needs no routing. Its two forerunners, which inserted buffers and resized cells, had to route again: routing every net again cost 45.5 ps of setup (eco-16), and routing only the touched nets stopped three times in the router with DRT-1231 on pins of flops that the ECO had not touched (signoff-17, eco-17); why the router found no access point at pins that it had routed before is not known. The swap-only ECO can reach only what a faster twin of a cell already on the path gives: a path that needs a new buffer or a larger cell stays open. Swaps change the input capacitance of the swapped cells, and in the ECO's session some nets of swapped cells lose their parasitics (seen on the clock tree's database with estimated wires: setup read up to 2.8 ps better and hold 2.3 ps worse until the parasitics were read again), so the stage reads the extracted parasitics again after each step, and the choice of the variant rests on the eco variant's own extraction. `flow/route_repair.tcl` reads DRT-1231 from the error text, which carries only the message number, so its retry cannot work; it has never been reached.
- No run has gone from an empty build folder to a sign-off verdict in one invocation: signoff-18 took two (`make final`, then `make signoff` with a changed ECO), signoff-16 three.
- Views (`doc/integration.rst`, Views): the abstract obstructs M1 to M8, not M1 to M7, because the block's grid has straps on M8. The shift-mode timing models leave `scan_en` free, so their arcs are the worse of the shift and functional paths. The models carry no derates. The hand-off reading of signoff-15's views (`runs/handoff-15.rst`) timed every port group of all six models in a one-instance wrapper and found every arc met, but against an ideal clock, so its figures do not compare one to one with the block's own; the netlist and SPEF were not read into a flat timing run at a top.
- Mutants: the two survivors force one line-state clock gate open (its test enable inverted, or its update enable stuck at 1), which changes power and no output that the bench can see. Sign-off's proof of that did not finish.
- The bench's model still accepts either outcome for fills into a full set (it does not track the victim way), around refetches of a present line, and for loads in the two cycles before an invalidation to no permission. The windows round `inv_ack` and CTRL writes are now exact or stated as free in `doc/interface.rst`.
- The planned size of 50,000 cells was far below what the RTL needs at every `MISS_DEPTH` in the accepted range; it was corrected to 82,000, within the ceiling of 100,000. The area account in `doc/specification.rst` (Size) shows where the estimate was low.
