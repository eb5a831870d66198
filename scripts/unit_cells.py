#!/usr/bin/env python3
"""Cells and flops by unit"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Rows of the account, each with the RTL modules that it holds
UNITS = [
    ("Request pipe", ["l1d_request_pipe"]),
    ("Line state", ["l1d_line_state"]),
    ("Tags", ["l1d_tag_ram"]),
    ("Write crossbar", ["l1d_write_xbar"]),
    ("Read crossbar", ["l1d_read_path"]),
    ("Miss queue", ["l1d_miss_queue"]),
    ("Write-through buffer and L2 request", ["l1d_l2_request"]),
    ("Fill buffer", ["l1d_fill_buffer"]),
    ("Downgrade unit", ["l1d_downgrade"]),
    ("Register port", ["l1d_reg_port"]),
    ("Clock gates", ["l1d_clock_gate"]),
    ("Data banks", ["l1d_data_bank"]),
    ("Top level", ["l1d"]),
]

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_\w+$")


def run(command, log_path, environment):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        print(f"FAIL: {' '.join(command[:2])} ... returned {result.returncode}, see {log_path}")
        sys.exit(1)


def synthesize(folder, hierarchical, threads, environment):
    os.makedirs(folder, exist_ok=True)
    kind = "hierarchical" if hierarchical else "flat"
    print(f"synthesizing {kind} in {folder}", flush=True)
    started = time.time()

    # Run the flow's own synthesis through the project's make settings
    settings = [f"FLOW_DIR={folder}", f"FLOW_CORES={threads}"]
    if hierarchical:
        # An empty keep size keeps every module, where the platform would
        # flatten those below 1,000 gate equivalents.
        settings += ["SYNTH_HIERARCHICAL=1", "SYNTH_MINIMUM_KEEP_SIZE="]
    recipe = "unit-cells-synth: ; $(ORFS) $(FLOW_RESULTS)/clock_period.txt && $(ORFS) do-yosys-canonicalize do-yosys"
    command = ["make", "--no-print-directory", *settings, "--eval", recipe, "unit-cells-synth"]
    run(command, os.path.join(folder, "synth.log"), environment)

    netlist = os.path.join(folder, "results", "asap7", "l1d", "base", "1_2_yosys.v")
    if not os.path.isfile(netlist):
        print(f"FAIL: no netlist at {netlist}")
        sys.exit(1)
    print(f"  done in {time.time() - started:.0f} s", flush=True)
    return netlist


def module_counts(netlist, folder, environment):
    # Count every module's own cells by type
    statistics = os.path.join(folder, "stat.json")
    script = f"read_verilog -sv {netlist}; hierarchy -top l1d; tee -q -o {statistics} stat -json"
    run(["yosys", "-q", "-p", script], os.path.join(folder, "stat.log"), environment)
    with open(statistics) as handle:
        modules = json.load(handle)["modules"]
    return {name.lstrip("\\"): module["num_cells_by_type"] for name, module in modules.items()}


def unit_of(module):
    base = module.split("$", 1)[0]
    for unit, members in UNITS:
        if base in members:
            return unit
    return None


def account(counts):
    cells = {unit: 0 for unit, _ in UNITS}
    flops = {unit: 0 for unit, _ in UNITS}
    macros = {unit: 0 for unit, _ in UNITS}

    # Walk the hierarchy from the top, counting each instance of a module
    def visit(module, copies):
        unit = unit_of(module)
        if unit is None:
            print(f"FAIL: module {module} belongs to no unit")
            sys.exit(1)
        for cell_type, number in counts[module].items():
            if cell_type in counts:
                visit(cell_type, copies * number)
            elif STANDARD_CELL.search(cell_type):
                cells[unit] += copies * number
                if FLOP.match(cell_type):
                    flops[unit] += copies * number
            else:
                macros[unit] += copies * number

    visit("l1d", 1)
    return cells, flops, macros


def totals(counts):
    cells, flops, macros = account(counts)
    return sum(cells.values()), sum(flops.values()), sum(macros.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit_cells"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    out = os.path.abspath(args.out)

    # Name the RTL that is counted, and refuse local changes to it
    changes = subprocess.run(["git", "status", "--porcelain", "--", "rtl"], cwd=ROOT,
                             capture_output=True, text=True, check=True).stdout.strip()
    if changes:
        print("FAIL: rtl/ has uncommitted changes, so the figures would name no commit")
        print(changes)
        return 1
    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.strip()
    print(f"RTL of commit {commit} (last change to rtl/)")

    # Point TMPDIR at /tmp, since ABC can hang on a long temporary path
    environment = dict(os.environ, TMPDIR="/tmp")

    hierarchical = synthesize(os.path.join(out, "hierarchical"), True, args.threads, environment)
    flat = synthesize(os.path.join(out, "flat"), False, args.threads, environment)

    print("counting cells", flush=True)
    unit_counts = module_counts(hierarchical, os.path.join(out, "hierarchical"), environment)
    flat_counts = module_counts(flat, os.path.join(out, "flat"), environment)
    cells, flops, macros = account(unit_counts)

    # Print the account
    print()
    print(f"{'Unit':<38}{'Cells':>8}{'Flops':>8}{'Macros':>8}")
    for unit, _ in UNITS:
        print(f"{unit:<38}{cells[unit]:>8,}{flops[unit]:>8,}{macros[unit]:>8}")
    hierarchical_cells, hierarchical_flops, hierarchical_macros = totals(unit_counts)
    print(f"{'Total, hierarchical synthesis':<38}{hierarchical_cells:>8,}{hierarchical_flops:>8,}"
          f"{hierarchical_macros:>8}")
    flat_cells, flat_flops, flat_macros = totals(flat_counts)
    print(f"{'Total, flat synthesis':<38}{flat_cells:>8,}{flat_flops:>8,}{flat_macros:>8}")
    print(f"{'Flat less hierarchical':<38}{flat_cells - hierarchical_cells:>8,}"
          f"{flat_flops - hierarchical_flops:>8,}{flat_macros - hierarchical_macros:>8}")
    print(f"\nstandard cells, with the macros apart, of the RTL of commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
