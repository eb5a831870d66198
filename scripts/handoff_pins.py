# L1D GDS pins against the LEF abstract

import argparse
import re
import sys
from pathlib import Path

SHOWN = 20


def fail(text):
    print(f"handoff-pins: FAIL: {text}")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError as error:
    fail(f"{sys.executable} has no klayout module ({error}); set PYTHON_EXE to a Python that has it")


def read_lef_pins(path, macro):
    """{pin: {"use": USE, "rects": [(layer, x1, y1, x2, y2)]}} of one macro, in microns."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = "\n".join(line.split("#", 1)[0] for line in lines)
    tokens = text.replace(";", " ; ").split()
    pins = {}
    found_macro = False
    current_macro = pin = layer = None
    in_port = in_obstruction = False
    index = 0

    # Read one statement up to its semicolon.
    def statement():
        nonlocal index
        if ";" not in tokens[index:]:
            fail(f"{path}: the statement {' '.join(tokens[index:index + 4])} has no semicolon")
        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        return words

    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            if in_port or in_obstruction:
                in_port = in_obstruction = False
                index += 1
            else:
                name = tokens[index + 1] if index + 1 < len(tokens) else ""
                if name == pin:
                    pin = None
                elif name == current_macro:
                    current_macro = None
                index += 2
        elif word == "MACRO":
            current_macro = tokens[index + 1]
            found_macro |= current_macro == macro
            index += 2
        elif current_macro != macro:
            index += 1
        elif word == "PIN" and pin is None and not in_obstruction:
            pin = tokens[index + 1]
            pins[pin] = {"use": "SIGNAL", "rects": []}
            index += 2
        elif word == "PORT" and pin is not None:
            in_port = True
            index += 1
        elif word == "OBS":
            in_obstruction = True
            index += 1
        elif in_port and word == "LAYER":
            layer = statement()[1]
        elif in_port and word == "RECT":
            words = statement()[1:]
            if words[0] == "MASK":
                words = words[2:]
            if len(words) != 4:
                fail(f"{path}: pin {pin} has a RECT of {len(words)} numbers")
            x1, y1, x2, y2 = map(float, words)
            pins[pin]["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif in_port and word in ("POLYGON", "VIA", "PATH"):
            fail(f"{path}: pin {pin} has a {word}, which this check does not read")
        elif pin is not None and not in_port and word == "USE":
            pins[pin]["use"] = statement()[1]
        else:
            statement()
    if not found_macro:
        fail(f"{path} holds no macro {macro}")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Check the GDS pins and labels against the LEF abstract.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--top", default="l1d")
    args = parser.parse_args()

    # read the pin and label layers of each metal from the kit's map
    try:
        technology = Path(args.layer_map).read_text()
    except OSError as error:
        fail(f"cannot read {args.layer_map}: {error}")
    section = re.search(r"<lefdef>(.*?)</lefdef>", technology, re.S)
    purposes = {}
    for metal, purpose, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL)\s*:\s*(\d+)/(\d+)'",
                                                      section[1] if section else ""):
        purposes.setdefault(metal, {})[purpose] = (int(layer), int(datatype))
    layers = {metal: (found["PIN"], found["LABEL"]) for metal, found in purposes.items() if len(found) == 2}
    if not layers:
        fail(f"{args.layer_map} maps no layer to a pin and a label purpose")
    print(f"handoff-pins: {args.layer_map}: pin and label layers of {', '.join(sorted(layers))}")

    # read the abstract
    pins = read_lef_pins(args.lef, args.top)
    signal = sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND"))
    supply = sorted(name for name in pins if name not in signal)
    lef_layers = sorted({rect[0] for pin in pins.values() for rect in pin["rects"]})
    print(f"handoff-pins: {args.lef}: {len(pins)} pins of {args.top} ({len(signal)} signal, {len(supply)} supply),"
          f" {sum(len(pin['rects']) for pin in pins.values())} rectangles on {', '.join(lef_layers)}")
    if not signal:
        fail(f"{args.lef} has no signal pin")
    missing_layers = [layer for layer in lef_layers if layer not in layers]
    if missing_layers:
        fail(f"the layer map has no pin layer for {', '.join(missing_layers)}")

    # Read only the pin and label layers of the GDS.
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    index = 0
    for pin_layer, label_layer in layers.values():
        for layer, datatype in (pin_layer, label_layer):
            layer_map.map(db.LayerInfo(layer, datatype), index)
            index += 1
    options.set_layer_map(layer_map, False)
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(args.gds, options)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}; its top cells: {', '.join(cell.name for cell in layout.top_cells())}")
    dbu = layout.dbu

    # collect the top cell's pin shapes and labels by metal
    shapes = {}
    labels = {}
    label_count = shape_count = 0
    for metal, (pin_layer, label_layer) in layers.items():
        pin_index = layout.find_layer(db.LayerInfo(*pin_layer))
        shapes[metal] = top.shapes(pin_index) if pin_index is not None else None
        for purpose in (pin_layer, label_layer):
            purpose_index = layout.find_layer(db.LayerInfo(*purpose))
            if purpose_index is None:
                continue
            for shape in top.shapes(purpose_index).each(db.Shapes.STexts):
                labels.setdefault(shape.text_string, []).append((metal, shape.text_pos))
                label_count += 1
        if shapes[metal] is not None:
            shape_count += sum(1 for _ in shapes[metal].each(db.Shapes.SAll & ~db.Shapes.STexts))
    print(f"handoff-pins: {args.gds}: cell {args.top}, {shape_count} pin shapes and {label_count} labels")

    # check each LEF pin against the GDS
    mismatches = []
    lef_boxes = {}
    matched = 0
    for name in sorted(pins):
        problems = []
        labelled = False
        for metal, x1, y1, x2, y2 in pins[name]["rects"]:
            box = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
            lef_boxes.setdefault(metal, []).append(box)
            covering = db.Region()
            if shapes[metal] is not None:
                for shape in shapes[metal].each_touching(db.Shapes.SAll & ~db.Shapes.STexts, box):
                    covering.insert(shape.polygon)
            if not (db.Region(box) - covering).is_empty():
                problems.append(f"no GDS pin shape on {metal} covers {box.to_dtype(dbu)}")
            labelled |= any(label_metal == metal and box.contains(position)
                            for label_metal, position in labels.get(name, []))
        if not pins[name]["rects"]:
            problems.append("the LEF gives it no rectangle")
        elif not labelled:
            where = ", ".join(f"{metal} at {position.to_dtype(dbu)}" for metal, position in labels.get(name, []))
            problems.append(f"no GDS label within its LEF rectangles ({'labels: ' + where if where else 'no label'})")
        if problems:
            mismatches.append(f"{'supply pin ' if name in supply else ''}{name}: {'; '.join(problems)}")
        elif name in supply:
            print(f"handoff-pins: supply pin {name} matches the GDS")
        else:
            matched += 1

    # Refuse GDS labels and pin shapes that no LEF pin accounts for.
    extra_labels = sorted(name for name in labels if name not in pins)
    mismatches += [f"GDS label {name} on {labels[name][0][0]} at {labels[name][0][1].to_dtype(dbu)}, which the LEF lacks"
                   for name in extra_labels]
    stray = 0
    for metal, metal_shapes in shapes.items():
        if metal_shapes is None:
            continue
        drawn = db.Region()
        for shape in metal_shapes.each(db.Shapes.SAll & ~db.Shapes.STexts):
            drawn.insert(shape.polygon)
        lef_region = db.Region()
        for box in lef_boxes.get(metal, []):
            lef_region.insert(box)
        for polygon in (drawn - lef_region).merged().each():
            stray += 1
            mismatches.append(f"GDS pin shape on {metal} at {polygon.bbox().to_dtype(dbu)} lies outside every LEF pin")

    for line in mismatches[:SHOWN]:
        print(f"handoff-pins: MISMATCH {line}")
    if len(mismatches) > SHOWN:
        print(f"handoff-pins: and {len(mismatches) - SHOWN} more mismatches")
    supply_matched = len(supply) - sum(line.startswith("supply pin ") for line in mismatches)
    print(f"handoff-pins: {matched} of {len(signal)} signal and {supply_matched} of {len(supply)} supply pins match"
          f" the GDS, {len(extra_labels)} GDS labels and {stray} pieces of GDS pin shape outside the LEF pins")
    return 0 if not mismatches else 1


if __name__ == "__main__":
    sys.exit(main())
