#!/usr/bin/env python3
# Abstract and GDS against the layout

import argparse
import re
import sys

import klayout.db as db

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ["TopVia2", "TopMetal2"]

# Widest opening that an obstruction may leave around a pin, in um
# An opening reaches one spacing beyond the pin, so that the chip's wire can land on it.
ACCESS = 1.0

# Orientations of DEF as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, -1, 1, 0), "W": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def read_settings(paths):
    """Frozen die size of the settings files, a later file overriding an earlier one."""
    values = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(die_width|die_height)\s+([0-9.]+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    if len(values) != 2:
        raise ValueError(f"no die_width and die_height in {' '.join(paths)}")
    return values["die_width"], values["die_height"]


def read_def_pins(path):
    """Die area and {pin: (direction, use, [(layer, box in nm)])} of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1000 // units
    die = [int(value) * scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, flags=re.M | re.S).group(1)
    pins = {}
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = (re.search(r"\+ USE (\w+)", entry) or [None, "SIGNAL"])[1]
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError(f"pin {name} has no placement")
            a, b, c, d = ORIENTATIONS[place.group(3)]
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *corners in layers:
                x0, y0, x1, y1 = (int(value) for value in corners)
                points = [(x + a * px + b * py, y + c * px + d * py) for px, py in ((x0, y0), (x1, y1))]
                box = (min(p[0] for p in points) * scale, min(p[1] for p in points) * scale,
                       max(p[0] for p in points) * scale, max(p[1] for p in points) * scale)
                shapes.append((layer, box))
        pins[name] = (direction, use, shapes)
    return die, pins


def read_lef(path):
    """Size in nm, {pin: (direction, use, [(layer, box)])}, obstructions [(layer, box)] and the layers named."""
    nanometres = lambda value: round(float(value) * 1000)
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, flags=re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)", text, flags=re.M)
    pins, obstructions, named = {}, [], set()
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, flags=re.M | re.S):
        direction = (re.search(r"DIRECTION (\w+)", body) or [None, "INPUT"])[1]
        use = (re.search(r"USE (\w+)", body) or [None, "SIGNAL"])[1]
        shapes, layer = [], None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                named.add(layer)
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(nanometres(value) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["PATH"], ["VIA"]):
                raise ValueError(f"pin {name} has a {words[0]}, which this check does not read")
        pins[name] = (direction, use, shapes)
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\n", text, flags=re.M | re.S)
    layer = None
    for line in (obstruction.group(1) if obstruction else "").splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            named.add(layer)
        elif words[:1] == ["RECT"]:
            obstructions.append((layer, tuple(nanometres(value) for value in words[1:5])))
        elif words[:1] in (["POLYGON"], ["PATH"], ["VIA"]):
            raise ValueError(f"the obstructions hold a {words[0]}, which this check does not read")
    return ((nanometres(size.group(1)), nanometres(size.group(2))) if size else None,
            (nanometres(origin.group(1)), nanometres(origin.group(2))) if origin else (0, 0), pins, obstructions, named)


def region(boxes):
    result = db.Region()
    for box in boxes:
        result.insert(db.Box(*box))
    return result.merged()


def read_layer_map(path):
    """{layer name: (gds layer, drawing datatype)} and {layer name: (gds layer, label datatype)} of a layer map."""
    drawing, labels = {}, {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        if words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1][:-4]] = (int(words[2]), int(words[3]))
        elif "NET" in words[1].split(","):
            drawing[words[0]] = (int(words[2]), int(words[3]))
        elif words[0] == "DIEAREA":
            drawing["DIEAREA"] = (int(words[2]), int(words[3]))
    return drawing, labels


def check_gds(path, layer_map, die, pins, failures):
    drawing, labels = read_layer_map(layer_map)
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.top_cells())
    scale = round(layout.dbu * 1000)
    if len(tops) != 1:
        failures.append(f"GDS has {len(tops)} top cells")
        return
    top = tops[0]
    print(f"abstract check: GDS {path}, top cell {top.name}", flush=True)

    # Outline
    box = top.bbox()
    extent = [value * scale for value in (box.left, box.bottom, box.right, box.top)]
    if extent != die:
        failures.append(f"GDS extent {extent} nm is not the die {die} nm")
    boundary = layout.find_layer(*drawing["DIEAREA"])
    outlines = [] if boundary is None else [shape.bbox() for shape in top.shapes(boundary).each()]
    if [[value * scale for value in (b.left, b.bottom, b.right, b.top)] for b in outlines] != [die]:
        failures.append(f"GDS boundary layer {drawing['DIEAREA']} does not hold exactly the die")

    # Pin labels on each pin's shape
    texts = {}
    for layer_name, (number, datatype) in labels.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                point = shape.text_pos
                texts.setdefault(shape.text_string, []).append((layer_name, point.x * scale, point.y * scale))
    missing = []
    for name, (direction, use, shapes) in pins.items():
        placed = texts.get(name, [])
        if not any(layer == shape_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                   for layer, x, y in placed for shape_layer, box in shapes):
            missing.append(name)
    if missing:
        failures.append(f"{len(missing)} pins have no label on their shape in the GDS, first {sorted(missing)[0]}")
    print(f"abstract check: GDS labels found for {len(pins) - len(missing)} of {len(pins)} pins")


def main():
    parser = argparse.ArgumentParser(description="Check the abstract LEF and the GDS against the routed DEF and the frozen outline")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True,
                        help="layout settings with the frozen die size, a configuration's own file last")
    parser.add_argument("--gds")
    parser.add_argument("--layer-map", help="LEF/DEF to GDS layer map of the kit")
    arguments = parser.parse_args()

    failures = []
    try:
        width, height = read_settings(arguments.settings)
        die, def_pins = read_def_pins(arguments.def_file)
        size, origin, lef_pins, obstructions, named = read_lef(arguments.lef)
    except (OSError, ValueError, AttributeError) as error:
        print(f"abstract check: FAIL cannot read the inputs: {error}")
        return 1
    print(f"abstract check: {arguments.lef} against {arguments.def_file}, {len(def_pins)} pins, {len(obstructions)} obstructions")

    # Outline
    frozen = [0, 0, round(width * 1000), round(height * 1000)]
    if die != frozen:
        failures.append(f"DEF die {die} nm is not the frozen outline {frozen} nm")
    if size is None or origin != (0, 0) or [0, 0, *size] != frozen:
        failures.append(f"LEF size {size} at origin {origin} is not the frozen outline {frozen[2:]} nm")

    # Pins
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins or name not in def_pins:
            failures.append(f"pin {name} is only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        def_direction, def_use, def_shapes = def_pins[name]
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if def_direction != lef_direction or def_use != lef_use:
            failures.append(f"pin {name} is {lef_direction} {lef_use} in the LEF and {def_direction} {def_use} in the DEF")
        if sorted(def_shapes) != sorted(lef_shapes):
            failures.append(f"pin {name} has other shapes in the LEF than in the DEF")
        if def_use in ("POWER", "GROUND") and {layer for layer, box in lef_shapes} != {SUPPLY_LAYER}:
            failures.append(f"supply pin {name} is not on {SUPPLY_LAYER} alone")
    supplies = [name for name, (direction, use, shapes) in def_pins.items() if use in ("POWER", "GROUND")]
    if not supplies:
        failures.append("the layout has no supply pin")

    # Obstructions: every signal layer blocked except at its pins
    shapes_by_layer = {}
    for direction, use, shapes in lef_pins.values():
        for layer, box in shapes:
            shapes_by_layer.setdefault(layer, []).append(box)
    for layer in SIGNAL_LAYERS:
        blocked = region(box for shape_layer, box in obstructions if shape_layer == layer)
        pins_here = region(shapes_by_layer.get(layer, []))
        opened = pins_here.sized(round(ACCESS * 1000))
        uncovered = (region([frozen]) - opened) - blocked
        if not uncovered.is_empty():
            worst = max(uncovered.each(), key=lambda polygon: polygon.area())
            failures.append(f"{layer} is open outside the pins over {uncovered.area() / 1e6:.3f} um2, largest at {worst.bbox()} nm")
        if not (blocked & pins_here).is_empty():
            failures.append(f"{layer} obstruction covers pins over {(blocked & pins_here).area() / 1e6:.3f} um2")
        print(f"abstract check: {layer} blocked except {pins_here.count()} pin openings")
    for layer in set(shapes_by_layer) - set(SIGNAL_LAYERS):
        blocked = region(box for shape_layer, box in obstructions if shape_layer == layer)
        if not (blocked & region(shapes_by_layer[layer])).is_empty():
            failures.append(f"{layer} obstruction covers pins")

    # Chip layers
    for layer in CHIP_LAYERS:
        if layer in named:
            failures.append(f"the LEF has shapes on {layer}, which stays with the chip")

    if arguments.gds:
        try:
            check_gds(arguments.gds, arguments.layer_map, frozen, def_pins, failures)
        except (OSError, RuntimeError, KeyError) as error:
            failures.append(f"cannot read the GDS: {error}")

    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"abstract check: FAIL {len(failures)} faults")
        return 1
    print(f"abstract check: PASS outline {width} x {height} um, {len(def_pins)} pins with equal shapes, "
          f"{len(supplies)} supply pins on {SUPPLY_LAYER}, nothing on {' or '.join(CHIP_LAYERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
