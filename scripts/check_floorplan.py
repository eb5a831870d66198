# L1D floorplan and scan check
#
# Run inside OpenROAD's Python:
#   openroad -python -exit -no_init scripts/check_floorplan.py \
#       --db build/flow/results/asap7/l1d/base/3_place.odb --config flow/config.mk

import argparse
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flow_settings import read_settings  # noqa: E402

SPINE_COMMON = ["req_valid", "req_ready", "req_store", "req_vaddr", "req_vmid", "req_half",
                "rsp_valid", "rsp_miss", "rsp_in_reset", "rst_n"]
SPINE_GROUPS = [
    SPINE_COMMON,
    ["l2_req_valid", "l2_req_ready", "l2_req_store", "l2_req_addr", "l2_req_vmid", "l2_req_id",
     "l2_req_check", "l2_req_data", "l2_req_mask", "l2_in_reset"],
    ["l2_fill_valid", "l2_fill_id", "l2_fill_beat", "l2_fill_data", "l2_fill_perm", "l2_fill_mtype"],
    ["inv_valid", "inv_ready", "inv_ack", "inv_page", "inv_count", "inv_vmid", "inv_perm"],
    ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"],
    ["scan_en", "scan_in", "scan_out"],
]
TARGET_UTILIZATION = 48.0
PAIR_CHANNEL_UM = (11.0, 13.0)
TAG_CHANNEL_UM = 12.0
PIN_PITCH_UM = 0.192
HALO_UM = 1.08

failures = []


def check(name, ok, detail=""):
    print(f"check_floorplan: {name:<34} {'ok' if ok else 'FAIL'} {detail}".rstrip())
    if not ok:
        failures.append(name)


def spine_order(names):
    """The spine order of the signal ports, west to east, from the port names alone."""
    def bits(base, low=None, high=None):
        if base in names:
            return [base]
        found = []
        for name in names:
            match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
            if match and (low is None or low <= int(match.group(1)) <= high):
                found.append((int(match.group(1)), name))
        return [name for _, name in sorted(found)]

    order = []
    for lane in range(16):
        order += bits("req_offset", 4 * lane, 4 * lane + 3)
        order += bits("req_lane_mask", lane, lane)
        order += bits("req_wdata", 32 * lane, 32 * lane + 31)
        order += bits("req_byte_mask", 4 * lane, 4 * lane + 3)
        order += bits("rsp_data", 32 * lane, 32 * lane + 31)
    for group in SPINE_GROUPS:
        for base in group:
            order += bits(base)
    return order


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def check_settings(settings):
    print("check_floorplan: flow settings")
    check("settings: top routing layer", settings.get("MAX_ROUTING_LAYER") == "M7",
          f"(MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')})")
    check("settings: bottom routing layer", settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
          f"(MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')})")
    die = [float(v) for v in settings.get("DIE_AREA", "0 0 0 0").split()]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height if height else 0
    check("settings: outline 2:1, long edge north", 1.8 <= ratio <= 2.2,
          f"(DIE_AREA {width:.2f} x {height:.2f} um, {ratio:.2f}:1)")


def check_outline(block, settings):
    print("check_floorplan: outline and utilisation")
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    check("outline: 2:1, long edge north", 1.8 <= width / height <= 2.2,
          f"(die {width:.2f} x {height:.2f} um)")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = cell_area = halo_area = 0.0
    tree_built = False
    for inst in block.getInsts():
        master = inst.getMaster()
        w, h = um(block, master.getWidth()), um(block, master.getHeight())
        if master.isBlock():
            macro_area += w * h
            halo_area += (w + 2 * HALO_UM) * (h + 2 * HALO_UM) - w * h
        elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE") and not master.isFiller():
            cell_area += w * h
        if inst.getName().startswith("clkbuf_"):
            tree_built = True
    utilization = 100 * (macro_area + cell_area) / core_area
    detail = f"({utilization:.1f}% of {core_area:.0f} um2: macros {macro_area:.0f}, cells {cell_area:.0f})"
    if not tree_built:
        check("outline: utilisation near 48%", abs(utilization - TARGET_UTILIZATION) <= 4.0, detail)
        return

    # Once the tree is built, the cells may grow by the tree, hold and repair
    # buffers up to the placement's target density over the free core.
    density = float(settings.get("PLACE_DENSITY", "0"))
    free_area = core_area - macro_area - halo_area
    check(f"outline: cells within {100 * density:.0f}% of the free core",
          0 < density and cell_area <= density * free_area,
          f"({100 * cell_area / free_area:.1f}% of {free_area:.0f} um2 outside macros and halos; {detail[1:]}")


def check_pins(block):
    print("check_floorplan: pins")
    die = box_um(block, block.getDieArea())
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [pin_box for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
        if not boxes:
            pins[bterm.getName()] = None
            continue
        box = boxes[0]
        x0, y0, x1, y1 = box_um(block, box)
        pins[bterm.getName()] = ((x0 + x1) / 2, y1, box.getTechLayer().getName())
    unplaced = [name for name, pin in pins.items() if pin is None]
    check("pins: all placed", not unplaced, f"({len(unplaced)} unplaced)")
    placed = {name: pin for name, pin in pins.items() if pin is not None}
    off_edge = [name for name, pin in placed.items() if abs(pin[1] - die[3]) > 0.001]
    check("pins: all on the north edge", not off_edge, f"{off_edge[:5]}")
    bad_layer = [name for name, pin in placed.items() if pin[2] not in ("M5", "M7")]
    check("pins: all on M5 or M7", not bad_layer, f"{bad_layer[:5]}")
    for layer in ("M5", "M7"):
        xs = sorted(pin[0] for pin in placed.values() if pin[2] == layer)
        closest = min((b - a for a, b in zip(xs, xs[1:])), default=PIN_PITCH_UM)
        check(f"pins: {layer} pitch at least 0.192 um", closest >= PIN_PITCH_UM - 0.001,
              f"({len(xs)} pins, closest {closest:.3f} um)")

    order = spine_order(set(pins) - {"clk"})
    missing = set(pins) - set(order) - {"clk"}
    check("pins: every port in the spine order", not missing, f"{sorted(missing)[:5]}")
    xs = [placed[name][0] for name in order if name in placed]
    reversals = [order[i + 1] for i in range(len(xs) - 1) if xs[i + 1] <= xs[i]]
    check("pins: spine order west to east", not reversals, f"({len(reversals)} out of order) {reversals[:3]}")
    middle = (die[0] + die[2]) / 2
    clock_x = placed["clk"][0] if "clk" in placed else math.inf
    check("pins: clk at the middle of the edge", abs(clock_x - middle) <= 1.0,
          f"(clk at {clock_x:.2f} um, middle {middle:.2f} um)")
    span = xs[-1] - xs[0] if xs else 0
    check("pins: about 10.4 pins per um", span > 0 and len(xs) / span >= 10.0,
          f"({len(xs)} pins over {span:.1f} um)")
    return placed


def check_macros(block, pins):
    print("check_floorplan: macros")
    banks, tags = {}, {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        match = re.fullmatch(r"u_bank_(\d+)[./]u_sram", name)
        if match:
            banks[int(match.group(1))] = inst
        elif re.fullmatch(r"u_tag_(lookup|walker)[./]u_sram", name):
            tags[name[6:12]] = inst
    check("macros: 16 banks and two tag macros", len(banks) == 16 and set(tags) == {"lookup", "walker"},
          f"({len(banks)} banks, tags {sorted(tags)})")
    if len(banks) != 16 or set(tags) != {"lookup", "walker"}:
        return

    box = {key: box_um(block, inst.getBBox()) for key, inst in banks.items()}
    tag_box = {key: box_um(block, inst.getBBox()) for key, inst in tags.items()}
    core = box_um(block, block.getCoreArea())
    for column in range(8):
        upper, lower = box[column], box[column + 8]
        check(f"macros: column {column} holds banks {column} over {column + 8}",
              abs(upper[0] - lower[0]) < 0.001 and upper[1] >= lower[3],
              f"(x {upper[0]:.3f}/{lower[0]:.3f}, y {upper[1]:.3f} over {lower[1]:.3f})")
        wanted = "MY" if column % 2 == 0 else "R0"
        orients = {banks[column].getOrient(), banks[column + 8].getOrient()}
        check(f"macros: column {column} faces its pair ({wanted})", orients == {wanted}, f"({sorted(orients)})")
    columns_x = [box[column][0] for column in range(8)]
    check("macros: columns 0 to 7 west to east", columns_x == sorted(columns_x))
    check("macros: bank row on the south edge", all(abs(box[k][1] - core[1]) < 0.01 for k in range(8, 16)))
    for pair in range(4):
        west, east = box[2 * pair], box[2 * pair + 1]
        channel = east[0] - west[2]
        check(f"macros: pair {pair} pin channel about 12 um",
              PAIR_CHANNEL_UM[0] <= channel <= PAIR_CHANNEL_UM[1], f"({channel:.2f} um)")

    lookup, walker = tag_box["lookup"], tag_box["walker"]
    check("macros: lookup tags between columns 3 and 4", box[3][2] <= lookup[0] and lookup[2] <= box[4][0])
    common = [pins[name][0] for name in pins if name.startswith("req_vaddr")]
    lookup_middle = (lookup[0] + lookup[2]) / 2
    common_middle = sum(common) / len(common) if common else math.inf
    check("macros: lookup tags under the common pins", abs(lookup_middle - common_middle) <= 10.0,
          f"(tags at {lookup_middle:.1f} um, pins at {common_middle:.1f} um)")
    check("macros: walker tags at the east end", walker[0] >= max(b[2] for b in box.values())
          and core[2] - walker[2] <= 2.0, f"(x {walker[0]:.2f} to {walker[2]:.2f} um)")
    for key, inst in tags.items():
        tag = tag_box[key]
        check(f"macros: {key} tags R0, pins west", inst.getOrient() == "R0", f"({inst.getOrient()})")
        blocked = [b for b in box.values() if b[2] > tag[0] - TAG_CHANNEL_UM and b[0] < tag[0]
                   and b[1] < tag[3] and b[3] > tag[1]]
        check(f"macros: {key} tag pin channel of 12 um", not blocked)

    db_units = block.getDbUnitsPerMicron()
    core_x0 = block.getCoreArea().xMin()
    off_grid = [inst.getName() for inst in list(banks.values()) + list(tags.values())
                if (inst.getBBox().xMin() - core_x0) % round(0.054 * db_units)
                or inst.getBBox().yMin() % round(0.048 * db_units)]
    check("macros: on the site grid and M4 tracks", not off_grid, f"{off_grid[:3]}")
    unfixed = [inst.getName() for inst in list(banks.values()) + list(tags.values()) if not inst.isFixed()]
    check("macros: fixed", not unfixed, f"{unfixed[:3]}")

    # keep-outs: no row and no standard cell within the halo of a macro
    keepouts = [(b[0] - HALO_UM + 0.001, b[1] - HALO_UM + 0.001, b[2] + HALO_UM - 0.001, b[3] + HALO_UM - 0.001)
                for b in list(box.values()) + list(tag_box.values())]

    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    check("keep-outs: rows 1.08 um clear of macros", not any(overlaps(r, k) for r in rows for k in keepouts),
          f"({len(rows)} rows)")
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and any(overlaps(box_um(block, inst.getBBox()), k) for k in keepouts)]
    check("keep-outs: no cell inside a macro halo", not intruders, f"{intruders[:3]}")


def check_layers(block):
    print("check_floorplan: layers")
    signal_top = 0
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire:
            # walk the wire's paths and vias; each step names its layer
            decoder.begin(wire)
            step = decoder.next()
            while step != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getName().startswith("M"):
                    signal_top = max(signal_top, int(layer.getName()[1:]))
                step = decoder.next()
    check("layers: signal wires on M1 to M7", signal_top <= 7,
          f"(highest M{signal_top})" if signal_top else "(not routed yet)")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = set()
        if net:
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        layers.add(shape.getTechLayer().getName())
        check(f"layers: {name} grid reaches M8 and M9", {"M8", "M9"} <= layers, f"({sorted(layers)})")
        bterm = block.findBTerm(name)
        pin_layers = {b.getTechLayer().getName() for p in bterm.getBPins() for b in p.getBoxes()} if bterm else set()
        check(f"layers: {name} pins on M9", pin_layers == {"M9"}, f"({sorted(pin_layers)})")


def follow(block, net, pin_name):
    """Input pins named pin_name, lockup latches and ports reached from net through buffers and inverters."""
    found, latches, ports, stack, seen = [], [], [], [net], set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            inst, name = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if name == pin_name and master.startswith("SDFH"):
                found.append(inst)
            elif name == "D" and master.startswith("DLL"):
                latches.append(inst)
                stack += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
            elif iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", master):
                stack += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return found, latches, ports


def clock_branch(inst):
    """The clock gate (or clock port) that drives an instance's CLK pin, through tree buffers."""
    iterm = inst.findITerm("CLK")
    net = iterm.getNet() if iterm else None
    while net is not None:
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return net.getBTerms()[0].getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            return driver.getName()
        if not re.match(r"(BUF|INV|CKINV|HB)", master):
            return None
        net = driver.findITerm("A").getNet() if driver.findITerm("A") else None
    return None


def check_scan(block, chain_count=16):
    print("check_floorplan: scan chains")
    flops = [inst for inst in block.getInsts() if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    check("scan: every flop a scan flop", not plain, f"({len(plain)} plain) {plain[:3]}")
    on_chain = set()
    lengths = []
    unlatched, wrong_latch, latch_count = [], [], 0
    for chain in range(chain_count):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        net = scan_in.getNet() if scan_in else None
        length, end, previous = 0, None, None
        while True:
            loads, latches, ports = follow(block, net, "SI")
            if len(loads) > 1:
                end = f"branches at {net.getName()}"
                break
            if not loads:
                wanted = f"scan_out[{chain}]"
                end = wanted if wanted in ports else (ports[0] if ports else
                                                      f"stops at {net.getName() if net else 'scan_in'}")
                break
            flop = loads[0]
            if flop.getName() in on_chain:
                end = f"loops at {flop.getName()}"
                break
            # A step between clock branches needs a lockup latch on the
            # launching branch; a step within one branch needs none.
            latch_count += len(latches)
            if previous is not None:
                launch, capture = clock_branch(previous), clock_branch(flop)
                if launch != capture and len(latches) != 1:
                    unlatched.append(f"{previous.getName()} -> {flop.getName()}")
                elif latches and clock_branch(latches[0]) != launch:
                    wrong_latch.append(latches[0].getName())
            on_chain.add(flop.getName())
            length += 1
            previous = flop
            qn = flop.findITerm("QN")
            net = qn.getNet() if qn else None
        lengths.append(length)
        check(f"scan: chain {chain} scan_in to scan_out", end == f"scan_out[{chain}]" and length > 0,
              f"({length} flops, ends {end})")
    missing = len(flops) - len(on_chain)
    check("scan: every flop on a chain", missing == 0, f"({len(on_chain)} of {len(flops)} on chains)")
    if lengths and min(lengths):
        check("scan: chains balanced", max(lengths) - min(lengths) <= max(2, max(lengths) // 20),
              f"({min(lengths)} to {max(lengths)} flops)")
    check("scan: lockup latch at each change of clock branch", not unlatched,
          f"({latch_count} latches, {len(unlatched)} changes without one) {unlatched[:2]}")
    check("scan: lockup latches on the launching branch", not wrong_latch, f"{wrong_latch[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed L1D database to its floorplan and scan plan.")
    parser.add_argument("--db", required=True, help="placed database (.odb)")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    args = parser.parse_args()

    print(f"check_floorplan: {args.db} with {args.config}")
    settings = read_settings(args.config)
    check_settings(settings)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    check_outline(block, settings)
    pins = check_pins(block)
    check_macros(block, pins)
    check_layers(block)
    check_scan(block)

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} checks missed")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
