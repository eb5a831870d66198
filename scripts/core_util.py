# L1D core utilization check
#
#   openroad -python -exit -no_init scripts/core_util.py --db DATABASE.odb [--netlist SYNTH.v]
#   python3 scripts/core_util.py --netlist SYNTH.v [--config flow/layout.mk]

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import read_settings  # noqa: E402

STARTING_TARGET = 48.0
STARTING_TOLERANCE = 1.0
DATABASE_CEILING = 70.0

# Taps and fill are left out of the cell area, as the outline was sized without them
TAP_FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

results = []


def report(name, value, ok, detail):
    print(f"core_util: {name:<24} {value:6.2f}%  {'ok' if ok else 'FAIL'}  {detail}")
    results.append((name, value, ok))


def read_lef(kit):
    """Return the area in um2 of every macro in the kit's LEF files, the cell libraries
    first, and the names of the blocks among them."""
    files = sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    files += sorted(set(glob.glob(os.path.join(kit, "lef", "*.lef"))) - set(files))
    areas = {}
    blocks = set()
    for path in files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas.setdefault(name, float(words[1]) * float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(name)
            elif name and words[:2] == ["END", name]:
                name = None
    if not areas:
        raise SystemExit(f"core_util: no LEF macros under {kit}/lef\nUTIL FAIL: no cell areas")
    return areas, blocks


def read_instances(path):
    """Return the master of every instance in a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    masters = []
    modules = 0
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "endmodule":
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            modules += 1
        if words[0] in KEYWORDS:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", " ".join(words))
        if not match:
            raise SystemExit(f"core_util: cannot read the statement '{' '.join(words)[:80]}' in {path}\n"
                             "UTIL FAIL: netlist not read")
        masters.append(match.group(1))
    if modules != 1:
        raise SystemExit(f"core_util: {path} holds {modules} modules, and only a flat netlist is counted\n"
                         "UTIL FAIL: netlist not read")
    return masters


def starting_utilization(netlist, config, kit):
    settings = read_settings(config)
    if "CORE_AREA" not in settings:
        raise SystemExit(f"core_util: no CORE_AREA in {config}\nUTIL FAIL: no core")
    x0, y0, x1, y1 = (float(value) for value in settings["CORE_AREA"].split())
    core_area = (x1 - x0) * (y1 - y0)
    print(f"core_util: core of {config}: {x1 - x0:.3f} x {y1 - y0:.3f} um, {core_area:.0f} um2")

    # Count the netlist at the kit's areas, each plain flop at its scan twin's
    areas, blocks = read_lef(kit)
    cell_area = macro_area = twin_extra = 0.0
    cells = flops = macros = 0
    unknown = set()
    for master in read_instances(netlist):
        if TAP_FILL.match(master):
            continue
        plain = PLAIN_FLOP.match(master)
        if plain:
            twin = f"SDFHx{plain.group(1)}_ASAP7_75t_{plain.group(2)}"
            if twin not in areas or master not in areas:
                unknown.add(twin)
                continue
            twin_extra += areas[twin] - areas[master]
            master = twin
            flops += 1
        if master not in areas:
            unknown.add(master)
        elif master in blocks:
            macro_area += areas[master]
            macros += 1
        else:
            cell_area += areas[master]
            cells += 1
    if unknown:
        raise SystemExit(f"core_util: no LEF area for {sorted(unknown)[:5]}\nUTIL FAIL: netlist not counted")

    print(f"core_util: netlist {netlist}: {cells} cells, {cell_area:.0f} um2, of which "
          f"{flops} flops at their scan twin's area add {twin_extra:.0f} um2")
    print(f"core_util: netlist macros: {macros}, {macro_area:.0f} um2")
    utilization = 100 * (cell_area + macro_area) / core_area
    report("starting utilization", utilization,
           abs(utilization - STARTING_TARGET) <= STARTING_TOLERANCE,
           f"(target {STARTING_TARGET:.0f}% within {STARTING_TOLERANCE:.0f} point)")


def database_utilization(path):
    try:
        import odb
    except ImportError:
        raise SystemExit("core_util: a database needs OpenROAD's Python (openroad -python)\n"
                         "UTIL FAIL: database not read")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"core_util: no block in {path}\nUTIL FAIL: database not read")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    print(f"core_util: core of the database: {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, "
          f"{core_area:.0f} um2")

    # Sum the placed instances by kind
    area = {"cells": 0.0, "taps and fill": 0.0, "macros": 0.0}
    count = dict.fromkeys(area, 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macros"
        elif master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE") \
                or TAP_FILL.match(master.getName()):
            kind = "taps and fill"
        else:
            kind = "cells"
        area[kind] += master.getWidth() * master.getHeight() / dbu ** 2
        count[kind] += 1
    for kind in area:
        print(f"core_util: database {kind}: {count[kind]}, {area[kind]:.0f} um2")
    if count["cells"] == 0 or core_area <= 0:
        raise SystemExit("core_util: the database has no cells or no core\nUTIL FAIL: database not counted")
    utilization = 100 * (area["cells"] + area["macros"]) / core_area
    report("database utilization", utilization, utilization <= DATABASE_CEILING,
           f"(at most {DATABASE_CEILING:.0f}%, taps and fill aside: "
           f"{100 * area['taps and fill'] / core_area:.2f}% more)")


def main():
    parser = argparse.ArgumentParser(description="Utilization of the L1D core at the start and in a database.")
    parser.add_argument("--db", help="placed database (.odb), read in OpenROAD's Python")
    parser.add_argument("--netlist", help="synthesized netlist (.v)")
    parser.add_argument("--config", default="flow/layout.mk", help="flow settings holding CORE_AREA")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"), help="platform folder")
    args = parser.parse_args()
    if not args.db and not args.netlist:
        raise SystemExit("core_util: give --db, --netlist or both\nUTIL FAIL: nothing to check")
    for path in (args.db, args.netlist, args.config):
        if path and not os.path.isfile(path):
            raise SystemExit(f"core_util: no file {path}\nUTIL FAIL: input missing")

    if args.netlist:
        starting_utilization(args.netlist, args.config, args.kit)
    else:
        print("core_util: starting utilization not checked, no netlist given")
    if args.db:
        database_utilization(args.db)
    else:
        print("core_util: database utilization not checked, no database given")

    figures = ", ".join(f"{name} {value:.2f}%" for name, value, _ in results)
    if all(ok for _, _, ok in results):
        print(f"UTIL PASS: {figures}")
    else:
        print(f"UTIL FAIL: {figures}")
        sys.exit(1)


main()
