# PORCUPINE-L1D

PORCUPINE-L1D is the virtually tagged vector L1 data cache of one GPU compute unit: 32 KB in 4 ways of 128-byte lines, write-through with no write allocate, one coalesced request a cycle, and a 6-cycle load hit on every one of its 16 data banks. It translates only on a miss, at the shared L2 TLB, and takes ranged invalidations from the page-table owner. The block is implemented flat in ASAP7 at 937.5 ps (1.0667 GHz) with OpenROAD-flow-scripts and the project's own Tcl hooks: 18 SRAM macros (16 data banks of 256 x 64, two tag copies of 64 x 256) and about 85,000 placed standard cells (92,332 in the routed database of signoff-14).

![l1d routed: signal wiring on M2 to M7 over the bank columns along the south edge, the logic band under the north pins, and the power straps alone in the corners above the outer columns](doc/images/l1d_routed.png)

*Run signoff-14, final GDS (flow of commit d4c6bc6), 326.7 x 165.5 um, M2 to M7 drawn (`scripts/layout_picture.py`).*

**Status: not signed off.** Run signoff-14, one `make signoff` from a clean checkout of d4c6bc6, is the latest whole run (`runs/signoff-14.rst`): hold is met at every corner, every port has its buffer, port skew is met, and setup misses by 46.1 ps at SS. Its verdict is SIGNOFF FAIL, for the `routing` check only (four spacing violations that detailed routing left), which then had no row in `signoff/pending`; the row is added, and those four checks, run again on the same database against the rewritten list, are open and none fails. Open: `slack` (setup), `clocks` (clock slew at 26 pins), `electrical` (data slew at 36 pins) and `routing`. Of the project's own checks, seven pass and the floorplan check misses its utilisation item on the final database (52.0% against 48 within 4 points), which stands in `signoff/pending` as `floorplan`. The run before, signoff-13 (one `make signoff` from a clean checkout of b2523f3, `runs/signoff-13.rst`), ended SIGNOFF OPEN with `slack`, `clocks` and `electrical` open and repeated signoff-12, the first routed run, to the last figure.

**RTL freeze: commit 41d2c80.** At that commit the bench passes all 12 runs, coverage is 100% of lines and branches, 29 of 30 and 19 of 20 mutants are caught, and its netlist routes: signoff-10 placed and globally routed it without overflow, and signoff-12 routed it in detail and ran the whole sign-off on it. Every later RTL change needs a reason from a report, a review row or a failing test. The outline is derived from the frozen netlist in `doc/specification.rst` (Floorplan) and used from commit 0b32f13: core 322.38 x 161.19 um, die 326.70 x 165.51 um (54,072.1 um2).

## Targets and results

Figures are the sign-off command's (`build/signoff/full/report.json`) of run signoff-14, flow of d4c6bc6, unless the row says otherwise. Signoff-12 and signoff-13 (flow of b2523f3) gave the figures in brackets.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 937.5 ps, slack >= 0 | -46.1 ps after routing (133 of 25,090 endpoints miss, -1.116 ns in all); -64.8 ps on global-route parasitics after repair [-83.7 ps, 280 endpoints] | signoff-14, d4c6bc6 |
| Hold at FF, TT and SS | slack >= 0 | met in both modes at every corner, worst +0.8 ps at FF [-44.9 ps at FF, -10.9 ps at TT] | signoff-14, d4c6bc6 |
| Clock tree | slew at most 60 ps (TT), port register skew at most 46.9 ps | slew up to 338.4 ps at 26 of 11,689 clock pins [162.7 ps at 63]; port skew 33.9 ps, met [52.8 ps] | signoff-14, d4c6bc6 |
| Data slew, port buffers | at most 320 ps; a buffer at every port | 36 pins over at SS (worst 344.5 ps) [125, 416.7 ps]; a buffer at every port [7 scan ports without] | signoff-14, d4c6bc6 |
| Requests per cycle (sustained workload) | >= 1.0 | 1.0 | bench `test=workload`, signoff-14 |
| Hit, store and fill bytes per cycle | >= 64 each | 64, 64, 64 | bench `test=workload`, signoff-14 |
| Load-hit latency, port register to response register | <= 6 cycles, equal on all 16 banks | 6 on every bank, in RTL and on the synthesized and final netlists (24 gate-level runs of the same bench) | bench and gatesim, signoff-14 |
| Cells | planned 50,000, at most 100,000 | 85,446 placed, 92,332 in the final database (84,217 synthesized) at `MISS_DEPTH` 8 | signoff-14, d4c6bc6 |
| SLVT share | <= 32% of cells | 4.21% of the final netlist's cells (`scripts/vt_share.py`) | signoff-14, d4c6bc6 |
| Outline | about 2:1, long edge north, 48% utilisation at RTL freeze | 322.38 x 161.19 um core (2:1), 48.58% by the cells' LEF footprints at the start, 52.04% in the final database (`scripts/core_util.py`) | signoff-14, d4c6bc6 |
| Pins | all on the north edge, M5 and M7, spine order | the floorplan check's pin, macro, layer and scan items pass on the final database (its utilisation item fails, see Open items) | signoff-14, d4c6bc6 |
| Scan | 16 chains, every flop | 11,431 flops on 16 chains of 714 or 715, 258 lockup latches, a buffer at every scan port; a pattern shifts through all chains of the final netlist (`scripts/scan_shift.sh`) | signoff-14, d4c6bc6 |
| Reset | no control output unknown after reset | passes on the RTL and on the final netlist (Icarus, four-state) | signoff-14, d4c6bc6 |
| Constraints | every endpoint constrained, budgets, derates, exceptions | sdc, constrained (52,534 endpoints) and exceptions pass on the final database | signoff-14, d4c6bc6 |
| Logic | equivalence with the synthesized netlist and the RTL, structure, crossings | all pass on the final netlist | signoff-14, d4c6bc6 |
| Coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 100% of 661 lines and 237 branches; 29 of 30 and 19 of 20 mutants caught | signoff-14, 41d2c80 |
| Static IR drop | <= 2.5% per rail | 1.37% on VDD, 1.34% on VSS | signoff-14, d4c6bc6 |
| Power | no limit (macro powers of 1.2 and 2.4 mW are given for the IR drop) | 113 mW on `test=workload` at TT, 78.3 mW of it in the macros | signoff-14, d4c6bc6 |
| Signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7 (1,173,989 um), no net above M7; grid to M9 | signoff-14, d4c6bc6 |
| Routing | no violation | 4 spacing violations left by detailed routing (M1, M3) [0] | signoff-14, d4c6bc6 |
| DRC, LVS | no error beyond a stock block's | drc: 0 violations in 258 rules (113 of 561 windows); lvs: no open, short, unlabelled port or untapped well (macros as black boxes) | signoff-14, d4c6bc6 |

## Using it

The tools are those of the machine image: the `signoff` command (the project's sign-off, see `signoff help`), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs, is:

```sh
make test
```

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` on the RTL, the flow through placement (`make place`), `signoff run --early` on the placed database, and the floorplan and scan check. Each step logs to `build/ci/`, and the last line counts the steps that passed and failed. It took about 17 minutes on 8 threads on a fresh clone of e66dc32 with an empty HOME (run ci-dry-6 in `runs/`), most of it in placement.

| Target | What it does |
|---|---|
| `make bench` | sign-off's `lock`, `design` and `bench` checks on the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow in `build/flow` on 8 threads (detailed routing on 14, at most six passes), each stage redone when the content of its inputs changes; about 2 hours from an empty folder (signoff-13, signoff-14) |
| `make views` (also `make`) | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both modes in `build/views` |
| `make eco` | timing ECO on the final database, written as the `eco` variant; not part of `make signoff`, since its trial on signoff-12 was judged worse than the base variant |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make check-floorplan-bad`, `check-floorplan-routed-bad` | run the floorplan check on its bad inputs, placed and routed, and fail unless it fails on each |
| `make model` | the protocol models (about nine minutes, outside CI) |
| `make signoff` | the flow, the views, the whole sign-off on the routed design (recorded in `runs/signoff.csv`) and the project's own checks; 2 hours 38 minutes (signoff-13) and 2 hours 41 minutes (signoff-14) from a clean checkout, outside CI |
| `scripts/own_checks.sh DB [SPEF]` | the project's own checks of a database, listed below |
| `scripts/cell_density.py DB` | cell density of a database in tiles of 10 um, to judge a placement before routing |

The project's own checks, each seen to fail on the bad inputs under `tests/cases/`, are:

| Check | Script | Passes when |
|---|---|---|
| Reset | `scripts/xcheck.sh [NETLIST]` | no control output is unknown after reset, in a four-state Icarus run of the RTL and of the final netlist |
| SLVT share | `scripts/vt_share.py NETLIST` | at most 32% of the cells are SLVT |
| Utilization | `scripts/core_util.py` | the frozen netlist fills 48% of the core within 1 point, and the database at most 70% |
| Floorplan and scan | `scripts/check_floorplan.py` | outline, pins, macros, layers, chains and lockup latches are as planned |
| Scan shift | `scripts/scan_shift.sh DB` | a pattern shifts through all 16 chains of the netlist, lockup latches included |
| Floorplan note | `scripts/bank_note.tcl` | every bank has its distance from the read crossbar and its worst read-path setup slack; the note of signoff-14 is `doc/floorplan_note.rst` |

On the final database of signoff-13 all eight own checks pass. On that of signoff-14 seven pass, and the floorplan check fails its item 'utilisation near 48%' (52.0%; 51.95% in signoff-13), since the repair, hold and clock buffers of the later stages count into it; it stays a listed miss. The block is flat, so no timing script across levels is needed.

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
| `doc/` | specification, interface, integration, design review, protocol models |
| `runs/` | the table of runs and their records |
| `scripts/`, `tests/` | the project's own checks and their inputs |

## Open items

- Four sign-off checks are open in signoff-14, each a row of `signoff/pending` with its figures and cause as far as traced (`runs/signoff-14.rst`): `slack` (setup -46.1 ps at SS on the L2-check compare path from the miss-queue line registers, whose long buffered nets take 119 and 141 ps on the global route; hold met), `clocks` (clock slew up to 338.4 ps at 26 pins, on leaf nets whose buffer stands across a bank column from most of its registers; port skew met), `electrical` (data slew at 36 pins, among them an output port buffer and the clock pins of that leaf net) and `routing` (four M1 and M3 spacing violations that detailed routing left after its six passes; rerouting those nets on the routed database is the fix, not done yet).
- The own floorplan check misses its utilisation item on signoff-14's final database (52.0% against 48 within 4 points); the outline itself, from the frozen netlist, fills 48.58% (`scripts/core_util.py`).
- The ECO stage (`make eco`) adds the missing port buffers and repairs slew, setup and hold on the final report's parasitics, then routes every net again from its global route. Its trial on signoff-12 (`runs/signoff-12.rst`, ECO trial) brought hold to -0.4 ps at one endpoint and buffered every port, but left setup at -88.9 ps, 11 overlapping cells and 7 shorts, so sign-off keeps reading the base variant and `make signoff` does not run the ECO. Its next version should let resized cells move in legalisation and route only the touched nets.
- Signoff-14 took in the changes that the global-route trials of `runs/grt-14.rst` judged: the clock tree's nets route on M5 to M7 above the macros, every repair_design aims 20% under the slew limit and runs again after hold repair, and every scan port gets a buffer of its own in the scan stitch. Against signoff-13, setup went from -83.7 to -46.1 ps, hold from -44.9 ps to met, port skew to met, and data slew from 125 to 36 pins. Clock slew fails at fewer pins but by more (338.4 ps). The leaf nets still route on M4 and below, and leaf buffers that stand across a bank column from their registers give the worst clock slews: moving them (trial grt-14d) halved the pins over the limit but left the worst above 200 ps, and building the tree with `-obstruction_aware` and a buffer every 60 um (trial grt-14e) gained 18.7 ps of setup at global route but left the slot leaves over the limit. Neither is in the flow.
- Setup lost 36 to 81 ps in the last step of the global route's repair (the final repair_design, legalisation and the incremental route) in signoff-14, grt-14b and grt-14d, but 9 ps in grt-14a and grt-14e; the cause is not traced.
- Detailed routing is bounded to six passes (`flow/route.mk`). Signoff-12 and signoff-13 ended with one violation that the router measures against the clock trunk's non-default rule, which sign-off's routing and drc checks do not find; signoff-14 ended with five, four of which sign-off's routing check finds.
- The hand-off views are written from the base variant by `make views` (last in signoff-14); their timing models carry no derates and cover functional mode only (`doc/integration.rst`).
- Mutants: 29 of 30 and 19 of 20 are caught. The two survivors force one line-state clock gate open (its test enable inverted, or its update enable stuck at 1), which changes power and no output that the bench can see. Sign-off's proof of that did not finish.
- The bench's reference model accepts either value of `l2_req_check` for stores in the three cycles before `inv_ack`, which the interface fixes; only the directed cases check those cycles exactly.
- The placed cell count is far above the planned 50,000 at every `MISS_DEPTH` in the accepted range, so `MISS_DEPTH` is set to 8 and the specification's planned size was corrected to 82,000 (run place-6). The frozen RTL places 85,446 cells (92,332 in the final database of signoff-14), still within the ceiling of 100,000.
