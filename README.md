# PORCUPINE-L1D

PORCUPINE-L1D is the virtually tagged vector L1 data cache of one GPU compute unit: 32 KB in 4 ways of 128-byte lines, write-through with no write allocate, one coalesced request a cycle, and a 6-cycle load hit on every one of its 16 data banks. It translates only on a miss, at the shared L2 TLB, and takes ranged invalidations from the page-table owner. The block is implemented flat in ASAP7 at 937.5 ps (1.0667 GHz) with OpenROAD-flow-scripts and the project's own Tcl hooks: 18 SRAM macros (16 data banks of 256 x 64, two tag copies of 64 x 256) and 93,159 standard cells in the final database of release 1.2 (run signoff-33).

![l1d: the bank columns and the two tag macros along the south edge in blue, the standard cells in grey, and the signal pins in red along the north edge](doc/images/l1d_overview.png)

*Run signoff-33, final database of its eco variant (commit eb8e38a, release 1.2), 326.7 x 165.5 um: macros in blue, standard cells in grey, signal pins in red (`scripts/overview_picture.py`). The routed layout of the same database, M2 to M7 drawn, is `doc/images/l1d_routed.png` (`scripts/layout_picture.py`). The pictures of release 1.1 are those at tag `v1.1`.*

**Status: signed off. Release 1.2 (commit eb8e38a, tag `v1.2`) is the signed-off layout of the current RTL.** One `make signoff` in a fresh clone of that commit with an empty build folder (run signoff-33, `runs/signoff-33.rst`) built the block from the RTL to GDS and its views, ended in SIGNOFF PASS for `l1d` with 27 checks passed, and all eight of the project's own checks passed; `signoff run --release` on its build ended in SIGNOFF PASS with 28 checks passed. Release 1.1 (commit cc6236a, tag `v1.1`) is the signed-off layout of the RTL before the three mends below. The release notes, with the changes since release 1.1 and the listed weaknesses, are in `doc/release_notes.rst`.

**RTL: commit 4f8852c.** The RTL was frozen at commit 41d2c80, and the outline, derived from that netlist in `doc/specification.rst` (Floorplan), stays as it was: core 322.38 x 161.19 um, die 326.70 x 165.51 um (54,072.1 um2). Release 1.2 mends three faults of release 1.1 against the interface (design review R29 to R31), and each has a bench case that fails on release 1.1's RTL: `+case=free_way` in `test=replacement`, `+case=inv_at_beats` in `test=directed` and `+case=reset_access` in `test=reset`. The bench passes all 12 runs, coverage is 100% of 670 lines and 245 branches, and 29 of 30 and 19 of 20 mutants are caught. Every later RTL change needs a reason from a report, a review row or a failing test.

## Targets and results

Figures are the sign-off command's (`build/signoff/full/report.json`) of run signoff-33 (commit eb8e38a, release 1.2), unless the row says otherwise. Signoff-25 (release 1.1, the RTL before the three mends) gave the figures in brackets.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV | 937.5 ps, slack >= 0 | +8.9 ps at SS, +115.7 ps at TT, +159.1 ps at FF (the flow's final timing +8.9 ps, total 0; the routed base before the ECO +8.9 ps, the global route +18.6 ps) [+2.8 ps at SS, base -44.9 ps]; scan mode +1,301.2 ps at SS, from `scan_en` | yes, by 8.9 ps |
| Hold at FF, TT and SS | slack >= 0 | +3.3 ps at FF, +15.9 ps at TT, +26.3 ps at SS, the routed base the same [+0.2, +11.6, +4.0] | yes, by 3.3 ps at FF |
| Clock tree | slew at most 60 ps (TT), port register skew at most 46.9 ps | slew up to 29.2 ps, no pin over [57.0 ps]; port skew 35.0, 26.3 and 21.6 ps at SS, TT and FF (`u_pipe.xbar_byte_mask[14]`, 0 of 2,566 port registers over) [39.7 ps at SS] | yes |
| Data slew, port buffers | at most 320 ps; a buffer at every port | no pin over at SS, TT or FF; worst 303.7 ps at SS (`_107854_/B`), 272.0 ps at TT, 255.7 ps at FF [319.4 ps at SS]; a buffer at every port | yes, by 16.3 ps at SS |
| Requests per cycle (sustained workload) | >= 1.0 | 1.0 | yes |
| Hit, store and fill bytes per cycle | >= 64 each | 64, 64, 64 | yes |
| Load-hit latency, port register to response register | <= 6 cycles, equal on all 16 banks | 6 on every bank, in RTL and on the synthesized and final netlists (24 gate-level runs) | yes |
| Cells | planned 50,000 (corrected to 82,000), at most 100,000 | 84,934 synthesized, 93,159 in the final database [84,217 and 92,850] | yes, within the ceiling |
| SLVT share | <= 32% of cells | 5.67% (`scripts/vt_share.py`) [4.56%] | yes |
| Outline | about 2:1, long edge north, 48% at RTL freeze; die at most 54,073 um2 | 326.70 x 165.51 um, 54,072 um2; 48.79% at the start, 52.30% in the final database, 36.5% of the free core against the derived bound of 40% (`scripts/core_util.py`, `scripts/check_floorplan.py`) | yes |
| Pins | all on the north edge, M5 and M7, spine order | the floorplan check passes on the final database | yes |
| Scan | 16 chains, every flop | 11,432 flops on 16 chains, 275 lockup latches, a buffer at every scan port; a pattern shifts through every chain of the final netlist (`scripts/scan_shift.sh`) | yes |
| Reset | no control output unknown after reset | passes on the RTL and on the final netlist (Icarus, four-state), each `scan_out` bit counted | yes |
| Constraints | every endpoint constrained, budgets, derates, exceptions | sdc, constrained (64,265 timed endpoints in both modes) and exceptions pass | yes |
| Logic | equivalence with the synthesized netlist and the RTL, structure, crossings | all pass on the final netlist | yes |
| Bench, coverage, mutants | every bench run passes; 90% of lines and branches; 85% and 70% of mutants | 12 of 12 runs, with the three cases of the mended faults; 100% of 670 lines and 245 branches; 29 of 30 and 19 of 20 mutants caught, the same two survivors as in release 1.1 | yes |
| Static IR drop | <= 2.5% per rail | 1.48% (10.4 mV) on VDD, 1.44% on VSS [1.58%] | yes |
| Power | no limit | 112.9 mW on `test=workload` at TT, 78.3 mW of it in the macros (estimate: typical-only SRAM models) | - |
| Signal layers | M1 to M7, power on M8 and M9 | signals on M2 to M7 (1,143,210 um), no net above M7 | yes |
| Routing | no violation | none: detailed routing converged in its seventh pass | yes |
| DRC, LVS | no error beyond a stock block's | drc: 0 judged violations (55,577 markers in 16 rules that stock blocks break too are not judged); lvs: no short or open | yes |

Every target of the specification is met by release 1.2's layout. The sign-off command's `lock` check reports itself not applicable in a clone that has no locked copy beside it, and `signoff run --only lock` in the repository passes 2 of 2 items.

## Using it

The project needs the tools of the machine image: the `signoff` command (the project's sign-off, see `signoff help`), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs the Debian package `rumur`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs, is:

```sh
make test
```

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` on the RTL, the flow through placement (`make place`), `signoff run --early` on the placed database, the floorplan and scan check, and the ECO's proof on the placed database. Each step logs to `build/ci/`, and the last line counts the steps that passed and failed. On 8 threads, on a fresh clone with an empty HOME and nothing else running, it took 914 s at df6437e and 1,141 s at 7ef5051, 663 s and 859 s of it in placement (runs ci-dry-30 and ci-dry-32 in `runs/`), and 1,114 s at a72930e beside a global route (ci-dry-31).

| Target | What it does |
|---|---|
| `make bench` | sign-off's `lock`, `design` and `bench` checks on the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow in `build/flow` on 8 threads (detailed routing and its repair stage on 14; routing to iteration 16 at most, the repair to iteration 3 and only for 50 violations or fewer), each stage redone when the content of its inputs changes; about 2 hours 20 minutes from an empty folder (signoff-33: 20 minutes to the clock tree, 31 for the global route, 80 for detailed routing) |
| `make views` (also `make`) | GDS, LEF abstract, netlist, SPEF at SS, TT and FF, SDC of both modes and Liberty of both modes at SS, TT and FF in `build/views` (integration notes, Views) |
| `make eco` | timing ECO on the final database with its extracted parasitics (`flow/eco.tcl`): cells on the failing setup paths and the drivers of pins over the slew limit are swapped from LVT to their SLVT twin, which has the same outline, pins and routing blockages; where no LVT cell is left between a failing path's ends, its launching register and then its capturing register or clock gate are swapped one at a time, each kept only if setup improves and hold at the slow and fast corners stays at or above zero; swaps that break hold are taken back; where the base itself misses hold at either corner, SLVT cells on the failing hold paths (data cells and registers, never clock buffers, clock gates or lockup latches) go to their LVT twin one at a time, each kept only if hold improves and setup stays at or above zero; where a hold miss has no SLVT cell left on its path, a buffer of the clock path into the capturing register (from the one that drives its clock pin upward, at most three, never across a clock gate) goes to its SLVT twin, so that the capture clock arrives earlier, kept only if hold improves and setup stays at or above 1 ps; the log names every swap at a path end, for hold and on a clock path; no cell moves and no wire changes, which the stage proves cell by cell and wire by wire before it writes the `eco` variant; `make signoff` runs it, and `scripts/eco_choice.py` then names the variant that the views, sign-off and the own checks read: the ECO's only if its log holds that proof and its final setup at the slow corner and hold at the slower of the slow and fast corners, extracted again, are no worse than the base's |
| `make check-eco-proof` | runs the ECO's proof (`flow/eco_proof.tcl`) on the placed database: it must pass one swap to a twin, of a logic cell, a register and a clock gate, and refuse a moved, added or removed cell, a swap to another cell and a changed wire (`tests/cases/eco_proof/check.tcl`) |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make check-floorplan-bad`, `check-floorplan-routed-bad` | run the floorplan check on its bad inputs, placed and routed, and fail unless it fails on each |
| `make model` | the protocol models (about nine minutes, outside CI) |
| `make signoff` | the flow, the views, the whole sign-off on the routed design (recorded in `runs/signoff.csv`) and the project's own checks; it fails unless the command's last line is SIGNOFF PASS (the command itself exits 0 on SIGNOFF OPEN) and every own check passes; 3 hours 20 minutes from an empty build folder in signoff-33 (global route and its repair 31 minutes, detailed routing 1 hour 20 minutes, peak 41.0 GB; the ECO and the eco variant's final report 13 minutes, the views 11, the sign-off command 29, the own checks 7), outside CI |
| `make handoff` | reads `build/views` as integration would, against `build/signoff/full/report.json`: the netlist, SPEF and SDC timed flat in OpenSTA at SS, TT and FF in both modes and compared with sign-off's setup and hold (within 0.5 ps), each timing model in a one-instance wrapper with the model's clock insertion and the mode's budgets, and the GDS pins against the LEF; logs in `build/handoff` (`runs/handoff-25.rst`, `runs/handoff-33.rst`) |
| `make clock-swaps` | the clock buffers that the ECO swapped, checked against its log, with the sinks behind each and their arrival shift at SS, TT and FF, in `build/clock_swaps/summary.txt` |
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
| Floorplan note | `scripts/bank_note.tcl` | every bank has its distance from the read crossbar and its worst read-path setup slack; the note of signoff-33 is `doc/floorplan_note.rst` |

On the final database of release 1.2 (run signoff-33) all eight own checks pass. The block is flat, so no timing script across levels is needed.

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
| `scripts/`, `tests/` | the project's own checks and their inputs, and the hand-off reading of the views |

## Open items

`signoff/pending` is empty. What follows is what a receiving team should know about the layout of release 1.2, the margins, the flow, the views and the verification.

- Output port nets: the global route's repair puts every port buffer on its pin, and then sizes up, a step a round to x8, the inverter or buffer that drives each output port buffer's net whose worst pin reads over 150 ps on the repair's estimate, or puts a BUFx4 beside any other driver (`flow/port_net_drive.tcl`, design review R35). In release 1.2 it sized up 241 drivers and added 6 buffers. Five of those stand behind the last register of a scan chain, so they also drive that register's logic loads. The bar of 150 ps rests on one probe of one layout (slew32 in `runs/signoff-32.rst`: the extracted slew up to 1.82 times the estimate on those nets). The step looks at no other net, and the worst data slew at SS (303.7 ps) is on a 182 um net of the ordinary repair. The step names each added buffer and its input net alike (`port_drive_N`), and only the final stage renames such nets (R36), so the databases of the global and detailed routes still hold the shared names.
- Clock tree and scan: the clock tree stage feeds a leaf of port registers that is over 25 ps late against the mean arrival, on the stage's estimates, from an earlier tap with BUFx4 stages in front where that makes it early (in release 1.2, the leaf of `u_pipe.p_valid` from the root net through two stages). It also cuts a leaf at its widest gap, and adds a lockup latch at each scan chain step that the tree builder's copy of a clock gate splits (one, at `u_pipe.fill_keep_read_q`). The tap choice rests on an assumed 0.5 ps of wire delay a micron and on the stage's placement estimates. The scan chains end on flops that reset sets, found by structure: the D gate reads the registered reset and, behind a clock gate, so does the gate's enable. Structure does not prove that reset controls those gates. The reset check of the final netlist, which counts each `scan_out` bit, judges it, and it passes on release 1.2. The chains' last steps run up to 215 um, to flops near the north edge.
- Margins: setup at SS passes by 8.9 ps, hold at FF by 3.3 ps, and the worst data slew at SS is 303.7 ps against 320. The routed base meets setup and hold before the ECO, which swaps one driver for slew. The extraction loses 9.7 ps of setup against the global route's estimate. The margins that the repair before routing and the ECO would need are derived in `doc/specification.rst` (Timing closure). The global route repairs setup to 30 ps against the derived 45 ps, and the ECO's derived hold floor of 2 ps and slew ceiling of 310 ps are not used. One attempt at them was made for release 1.1 (`runs/signoff-26.rst`), and no whole run has been made with them.
- The ECO changes only masters: LVT to SLVT on failing setup paths, at their ends and at drivers of pins over the slew limit, SLVT to LVT on failing hold paths, and, where a hold miss has no SLVT cell left, a clock buffer above the capturing register to SLVT. It needs no routing, but it can reach only what a twin of a cell on the path gives. In release 1.2 it swaps one data driver, for slew, and in release 1.1 it swapped 70 cells, two of them clock buffers (`make clock-swaps`; the shift of each sink is in the specification's clock plan). ECOs that insert buffers would have to route again, which lost 45.5 ps (`runs/eco-16.rst`) or stopped in the router with DRT-1231 (`runs/eco-17.rst`). Why the router found no access point at pins that it had routed before is not known. The drift seen in the ECO's session between a swap and a fresh read of the parasitics is handled by reading them again after each step, and its cause is not traced. No ECO script or patch exists outside the flow: the timing ECO is a stage of `make signoff`.
- Scan mode: `scan_en` is timed in scan mode (+1,301.2 ps at SS). The flow false-paths its setup and repairs its buffer tree for slew only, so it reaches the scan enables nanoseconds after the pin at SS (3.6 ns in release 1.1). A scan clock faster than 10 ns is not supported.
- Views: the hand-off reading of release 1.2 (`runs/handoff-33.rst`) timed the netlist, SPEF and SDC flat at every corner and mode. Paths between registers agree exactly with sign-off. Setup in scan mode at SS, on a path from `scan_en`, reads 0.7 ps worse in the views, over the check's tolerance of 0.5 ps, so `make handoff` fails on one of six corner and mode pairs. The cause is the views' SDC, which counts the port budgets from one reference register for all corners, chosen over the slow and fast corners together, where sign-off chooses one at each corner: at SS the two registers' clock arrivals differ by 0.733 ps at the late edge. The timing models met every port budget in a one-instance wrapper with their own clock insertion, but they carry no derates and only the latest path of each arc. In release 1.1 they read inputs 26 to 36 ps better in setup and 64 to 75 ps better in hold than the block at SS. Release 1.2's models were not compared with the block group by group, because the sign-off command's timing tables hold no slack per port. Every GDS pin matches the LEF. The abstract obstructs M1 to M8, because the block's grid has straps on M8. The TT and FF SPEF files repeat the SS extraction, because the kit has one set of extraction rules.
- CI: beside a sign-off run, the sign-off command's `mutants` check once stopped with `Text file busy` before its first bench (`runs/index.rst`, ci-dry-19), a fault of the command's own start of the bench. The project does not retry the step.
- Fill cap: the bench's read-only cases of `+case=inv_at_beats` (an invalidation to read-only taken with beat 1) pass on release 1.1's RTL too, because a pending range already keeps stores from fast permission and the walk clears write permission after the install, so they show nothing about the mend. Only the cases to no permission fail on release 1.1.
- Mutants: the two survivors force one line-state clock gate open (its scan enable inverted, or its update enable stuck at 1), which changes power and no output that the testbench can see. Sign-off's proof of that did not finish.
- The testbench's reference model judges the victim rule after every store, and it accepts these outcomes loosely (each within what it can tell from the ports):
  - a fill into a set that may be full: the model tracks neither ways nor the replacement pointer. When the set's present or possibly present lines and the earlier fills in flight that may become valid reach four at beat 0, every line of the set becomes "present or not" and every earlier fill in flight "valid or not", until a miss, an invalidating store, an ``inv_ack``, the end of a flush or a reset settles them. Which line such a fill evicts is checked only by the directed cases of ``test=replacement``;
  - a refetch of a present line: loads and stores of that line taken from 2 cycles before beat 0 are accepted either way (hit or miss, ``l2_req_check`` either), loads through beat 1 + 5, and the older copy stays "present or not" if the refetch is not surely made valid. The part from beat 0 - 2 to beat 0 + 1 is looser than the interface;
  - invalidations and fills: one taken 1 to 5 cycles after beat 1 may or may not cap the fill (as the interface allows), and so may one taken between the missing load and the cycle its read is offered and acknowledged by beat 1 + 5, or one taken before the entry was allocated and acknowledged between beat 1 and beat 1 + 5;
  - flushes: loads and stores of the flushed memory type taken in the 3 cycles before the FLUSH write; a fill whose span from the L2 TLB taking its read to beat 1 only partly overlaps the span in which the flush surely ran; and, after FLUSH reads zero, a line whose load came less than 4 cycles before the later of the flush's start + 60 and the last read that saw it running;
  - a miss with no line read, whenever the bench counts 7 or more miss-queue entries that may be busy.
- The planned size of 50,000 cells was far below what the RTL needs at every `MISS_DEPTH` in the accepted range; it was corrected to 82,000, within the ceiling of 100,000. The area account in `doc/specification.rst` (Size) shows where the estimate was low.
