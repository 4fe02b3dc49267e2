#!/usr/bin/env python3
# Supply current density check

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

# Limits of the SG13G2 Process Specification, section 2.15 (11 years at 105 C)
# A line narrower than the bound may carry the fixed current, a wider one the current per width.
SPEC_TEMPERATURE = 105
SPEC_LINES = {
    "Metal1": {"bound": 0.36, "current": 0.36, "per_width": 1.0},
    "Metal2": {"bound": 0.3, "current": 0.6, "per_width": 2.0},
    "Metal3": {"bound": 0.3, "current": 0.6, "per_width": 2.0},
    "Metal4": {"bound": 0.3, "current": 0.6, "per_width": 2.0},
    "Metal5": {"bound": 0.3, "current": 0.6, "per_width": 2.0},
    "TopMetal1": {"bound": 0.0, "current": 0.0, "per_width": 15.0},
    "TopMetal2": {"bound": 0.0, "current": 0.0, "per_width": 16.0},
}
SPEC_CUTS = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

# Node positions are printed to 0.1 nm, the layout is drawn on a 1 nm grid
TOLERANCE = 0.002
BUCKET = 5.0
REPORT_LINES = 20


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def fail(message):
    print(f"FAIL current density: {message}")
    sys.exit(1)


def short_side(box):
    return min(box[2] - box[0], box[3] - box[1])


def place_box(box, origin, orientation, size):
    width, height = size
    corners = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        if orientation == "N":
            point = (x, y)
        elif orientation == "S":
            point = (width - x, height - y)
        elif orientation == "FN":
            point = (width - x, y)
        elif orientation == "FS":
            point = (x, height - y)
        elif orientation == "W":
            point = (height - y, x)
        elif orientation == "E":
            point = (y, width - x)
        elif orientation == "FW":
            point = (y, x)
        elif orientation == "FE":
            point = (height - y, width - x)
        else:
            fail(f"orientation {orientation} not read")
        corners.append(point)
    (x0, y0), (x1, y1) = corners
    return (origin[0] + min(x0, x1), origin[1] + min(y0, y1), origin[0] + max(x0, x1), origin[1] + max(y0, y1))


class Technology:
    def __init__(self):
        self.routing = []
        self.cut_between = {}
        self.line_density = {}
        self.cut_density = {}
        self.vias = {}
        self.macros = {}

    def read_lef(self, path):
        lines = Path(path).read_text().splitlines()
        index = 0
        order = []
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            keyword = words[0].upper()

            # Skip the property definitions, whose LAYER lines define no layer
            if keyword == "PROPERTYDEFINITIONS":
                while index < len(lines) and lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
                index += 1

            # Read a layer, its type and its DC current density
            elif keyword == "LAYER" and len(words) == 2:
                name = words[1]
                kind = None
                while index < len(lines):
                    inner = lines[index].replace(";", " ; ").split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner and inner[0] == "TYPE":
                        kind = inner[1]
                    if inner and inner[0] == "DCCURRENTDENSITY":
                        if len(inner) < 3 or inner[1] != "AVERAGE" or not re.match(r"^[0-9.]+$", inner[2]):
                            fail(f"{path}: DCCURRENTDENSITY of {name} not read: {' '.join(inner)}")
                        density = float(inner[2])
                        if kind == "CUT":
                            self.cut_density[name] = density
                        else:
                            self.line_density[name] = density
                if kind in ("ROUTING", "CUT"):
                    order.append((name, kind))

            # Read a fixed via of the technology
            elif keyword == "VIA" and len(words) >= 2:
                name = words[1]
                shapes = []
                layer = None
                while index < len(lines):
                    inner = lines[index].replace(";", " ; ").split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner and inner[0] == "LAYER":
                        layer = inner[1]
                    elif inner and inner[0] == "RECT":
                        shapes.append((layer, tuple(float(value) for value in inner[1:5])))
                self.vias[name] = shapes

            # Read a macro's size and its pins
            elif keyword == "MACRO" and len(words) >= 2:
                index = self.read_macro(lines, index, words[1])

        if order:
            self.order_layers(order)

    def read_macro(self, lines, index, name):
        macro = {"size": None, "origin": (0.0, 0.0), "pins": defaultdict(list)}
        pin = None
        layer = None
        while index < len(lines):
            words = lines[index].replace(";", " ; ").split()
            index += 1
            if not words:
                continue
            if words[:2] == ["END", name]:
                break
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = None
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                values = [float(value) for value in words[1:] if re.match(r"^-?[0-9.]+$", value)]
                if words[1] == "MASK":
                    values = values[1:]
                box = (values[0] + macro["origin"][0], values[1] + macro["origin"][1],
                       values[2] + macro["origin"][0], values[3] + macro["origin"][1])
                macro["pins"][pin].append((layer, box))
            elif pin and words[0] in ("POLYGON", "VIA"):
                fail(f"{name} pin {pin}: {words[0]} not read")
        self.macros[name] = macro
        return index

    def order_layers(self, order):
        self.routing = [name for name, kind in order if kind == "ROUTING"]
        for position, (name, kind) in enumerate(order):
            if kind != "CUT" or position == 0 or position + 1 >= len(order):
                continue
            below, above = order[position - 1], order[position + 1]
            if below[1] == "ROUTING" and above[1] == "ROUTING":
                self.cut_between[(below[0], above[0])] = name

    def line_limit(self, layer, width):
        # Take the stricter of the specification and the technology LEF
        limits = []
        rule = SPEC_LINES.get(layer)
        if rule:
            current = rule["current"] if width <= rule["bound"] else rule["per_width"] * width
            limits.append((current, "specification"))
        if layer in self.line_density:
            limits.append((self.line_density[layer] * width, "LEF"))
        if not limits:
            fail(f"no current density limit for layer {layer}")
        return stricter(limits)

    def cut_limit(self, layer, cut_area):
        limits = []
        if layer in SPEC_CUTS:
            limits.append((SPEC_CUTS[layer], "specification"))
        if layer in self.cut_density:
            limits.append((self.cut_density[layer] * cut_area, "LEF"))
        if not limits:
            fail(f"no current density limit for cut layer {layer}")
        return stricter(limits)


def stricter(limits):
    lowest = min(value for value, _ in limits)
    sources = [source for value, source in limits if value <= lowest * (1 + 1e-9)]
    return lowest, " and ".join(sources)


class Layout:
    def __init__(self, technology, nets):
        self.technology = technology
        self.nets = nets
        self.scale = 1000.0
        self.via_types = {}
        self.components = []
        self.connections = {net: {"global": set(), "pins": set()} for net in nets}
        self.shapes = {net: [] for net in nets}
        self.vias = {net: [] for net in nets}

    def read_def(self, path):
        section = None
        statement = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.scale = float(words[3])
                    elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                        section = words[0]
                    elif words[0] == "NETS":
                        break
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if words[0] == "-" and statement:
                    self.read_statement(section, statement)
                    statement = []
                statement.extend(words)
                if words[-1] == ";":
                    self.read_statement(section, statement)
                    statement = []
        if statement:
            fail(f"{path}: unfinished statement {' '.join(statement[:6])}")

    def read_statement(self, section, words):
        if section == "VIAS":
            self.read_via_type(words)
        elif section == "COMPONENTS":
            self.read_component(words)
        elif section == "PINS":
            self.read_pin(words)
        elif section == "SPECIALNETS":
            self.read_special_net(words)

    def read_via_type(self, words):
        name = words[1]
        values = {}
        rects = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key in ("VIARULE", "PATTERN"):
                    values[key] = words[index + 2]
                    index += 3
                elif key == "LAYERS":
                    values[key] = words[index + 2:index + 5]
                    index += 5
                elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                    values[key] = [float(value) for value in words[index + 2:index + 4]]
                    index += 4
                elif key in ("ENCLOSURE", "OFFSET"):
                    values[key] = [float(value) for value in words[index + 2:index + 6]]
                    index += 6
                elif key == "RECT":
                    layer = words[index + 2]
                    numbers = [float(value) / self.scale for value in words[index + 3:index + 11]
                               if value not in ("(", ")")]
                    rects.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                          max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
                    index += 11
                else:
                    fail(f"via {name}: {key} not read")
            else:
                index += 1
        if "PATTERN" in values:
            fail(f"via {name}: cut PATTERN not read")
        if "VIARULE" in values:
            rects = self.generated_via(name, values)
        self.via_types[name] = rects

    def generated_via(self, name, values):
        bottom, cut, top = values["LAYERS"]
        cut_x, cut_y = (value / self.scale for value in values["CUTSIZE"])
        space_x, space_y = (value / self.scale for value in values["CUTSPACING"])
        rows, columns = (int(value) for value in values.get("ROWCOL", (1, 1)))
        enclosure = [value / self.scale for value in values["ENCLOSURE"]]
        origin = [value / self.scale for value in values.get("ORIGIN", (0, 0))]
        offset = [value / self.scale for value in values.get("OFFSET", (0, 0, 0, 0))]
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        left, low = origin[0] - array_x / 2, origin[1] - array_y / 2
        rects = []
        for row in range(rows):
            for column in range(columns):
                x = left + column * (cut_x + space_x)
                y = low + row * (cut_y + space_y)
                rects.append((cut, (x, y, x + cut_x, y + cut_y)))
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            rects.append((layer, (left - enclose_x + shift_x, low - enclose_y + shift_y,
                                  left + array_x + enclose_x + shift_x, low + array_y + enclose_y + shift_y)))
        return rects

    def read_component(self, words):
        name, master = words[1], words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = float(words[index + 2]) / self.scale, float(words[index + 3]) / self.scale
                self.components.append((name, master, (x, y), words[index + 5]))
                return

    def read_pin(self, words):
        net = words[words.index("NET") + 1] if "NET" in words else None
        if net not in self.nets:
            return
        name = words[1]
        boxes = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                first = words.index("(", index)
                numbers = [float(value) / self.scale for value in words[first:first + 8] if value not in ("(", ")")]
                boxes.append((layer, tuple(numbers[:4])))
                index = first + 8
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = (float(words[index + 2]) / self.scale, float(words[index + 3]) / self.scale)
                orientation = words[index + 5]
                for layer, box in boxes:
                    # Pin boxes are drawn around the pin's own origin, so no size applies
                    rotated = place_box(box, (0.0, 0.0), orientation, (0.0, 0.0))
                    placed = (rotated[0] + origin[0], rotated[1] + origin[1], rotated[2] + origin[0], rotated[3] + origin[1])
                    self.shapes[net].append((layer, placed, f"pin {name}"))
                boxes = []
                index += 6
            else:
                index += 1

    def read_special_net(self, words):
        net = words[1]
        if net not in self.nets:
            return
        index = 2
        while index < len(words) and words[index] == "(":
            instance, pin = words[index + 1], words[index + 2]
            if instance == "*":
                self.connections[net]["global"].add(pin)
            elif instance != "PIN":
                self.connections[net]["pins"].add((instance, pin))
            index += 4

        # Walk the routed paths, each starting at ROUTED, NEW, FIXED, COVER or SHIELD
        layer = None
        width = 0.0
        shape = "wire"
        points = []
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                self.add_path(net, layer, width, shape, points)
                start = index + (2 if word == "SHIELD" else 1)
                layer = words[start]
                width = float(words[start + 1]) / self.scale
                shape = "wire"
                points = []
                index = start + 2
            elif word == "SHAPE":
                shape = words[index + 1].lower()
                index += 2
            elif word == "(":
                close = words.index(")", index)
                coordinates = words[index + 1:close]
                if len(coordinates) < 2 or "*" in coordinates:
                    fail(f"net {net}: path point ( {' '.join(coordinates)} ) not read")
                points.append((float(coordinates[0]) / self.scale, float(coordinates[1]) / self.scale))
                index = close + 1
            elif word == "RECT":
                numbers = [float(value) / self.scale for value in words[index + 2:index + 10] if value not in ("(", ")")]
                box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                self.shapes[net].append((words[index + 1], box, "rectangle"))
                index += 10
            elif word in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "VOLTAGE", "MASK", "FIXEDBUMP"):
                index += 2
            elif word == "PROPERTY":
                index += 3
            elif word in ("+", ";", "ORIGINAL"):
                index += 1
            elif word in self.via_types or word in self.technology.vias:
                if not points:
                    fail(f"net {net}: via {word} without a point")
                self.add_via(net, word, points[-1])
                index += 1
            else:
                fail(f"net {net}: '{word}' in special wiring not read")
        self.add_path(net, layer, width, shape, points)

    def add_path(self, net, layer, width, shape, points):
        half = width / 2
        for start, end in zip(points, points[1:]):
            if start[1] == end[1]:
                box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
            elif start[0] == end[0]:
                box = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
            else:
                fail(f"net {net}: diagonal {layer} wire from {start} to {end}")
            self.shapes[net].append((layer, box, f"{shape} {width:.2f} um"))

    def add_via(self, net, name, point):
        rects = self.via_types.get(name) or self.technology.vias[name]
        layers = {}
        cuts = []
        for layer, box in rects:
            placed = (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1])
            if layer in self.technology.routing:
                old = layers.get(layer)
                layers[layer] = placed if old is None else (min(old[0], placed[0]), min(old[1], placed[1]),
                                                            max(old[2], placed[2]), max(old[3], placed[3]))
            else:
                cuts.append((layer, placed))
        if len(layers) != 2 or not cuts or len({layer for layer, _ in cuts}) != 1:
            fail(f"via {name}: needs two metal layers and one cut layer")
        bottom, top = sorted(layers, key=self.technology.routing.index)
        cut_layer = cuts[0][0]
        cut_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in cuts) / len(cuts)
        via = {"name": name, "point": point, "cut": cut_layer, "cuts": len(cuts), "cut_area": cut_area,
               "bottom": (bottom, layers[bottom]), "top": (top, layers[top]), "current": 0.0, "segments": 0}
        self.vias[net].append(via)
        for layer, box in layers.items():
            self.shapes[net].append((layer, box, f"{name} at ({point[0]:.3f}, {point[1]:.3f})"))

    def add_component_pins(self):
        # Place the supply pins of every cell and memory that the special nets join
        missing = set()
        for name, master, origin, orientation in self.components:
            macro = self.technology.macros.get(master)
            if macro is None:
                missing.add(master)
                continue
            bare = name.replace("\\", "")
            for net in self.nets:
                connection = self.connections[net]
                for pin, boxes in macro["pins"].items():
                    if pin not in connection["global"] and (name, pin) not in connection["pins"] \
                            and (bare, pin) not in connection["pins"]:
                        continue
                    if macro["size"] is None:
                        fail(f"macro {master} has no SIZE")
                    for layer, box in boxes:
                        placed = place_box(box, origin, orientation, macro["size"])
                        self.shapes[net].append((layer, placed, f"pin {pin} of {bare}"))
        if missing:
            fail(f"no LEF view of {len(missing)} masters, such as {sorted(missing)[0]}")


class Index:
    def __init__(self, items, box_of):
        self.buckets = defaultdict(list)
        for number, item in enumerate(items):
            layer, box = box_of(item)
            for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                    self.buckets[(layer, column, row)].append(number)

    def near(self, layer, box):
        found = set()
        for column in range(int((box[0] - TOLERANCE) // BUCKET), int((box[2] + TOLERANCE) // BUCKET) + 1):
            for row in range(int((box[1] - TOLERANCE) // BUCKET), int((box[3] + TOLERANCE) // BUCKET) + 1):
                found.update(self.buckets.get((layer, column, row), ()))
        return found


def inside(point, box):
    return box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE


def overlap(first, second):
    return first[0] <= second[2] + TOLERANCE and second[0] <= first[2] + TOLERANCE \
        and first[1] <= second[3] + TOLERANCE and second[1] <= first[3] + TOLERANCE


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return (dx * dx + dy * dy) ** 0.5


def read_segments(path):
    expected = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                "Node1 Y location", "Current"]
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != expected:
            fail(f"{path}: header is not {','.join(expected)}")
        segments = []
        for number, row in enumerate(reader, 2):
            try:
                segments.append((row[0], (float(row[1]), float(row[2])), row[3], (float(row[4]), float(row[5])),
                                 abs(float(row[6]))))
            except (IndexError, ValueError):
                fail(f"{path} line {number} not read: {','.join(row)}")
    if not segments:
        fail(f"{path}: no segments")
    return segments


def check_net(net, path, layout, technology, results, unmatched):
    segments = read_segments(path)
    print(f"{net}: {len(segments)} segments from {path}")
    shapes = layout.shapes[net]
    vias = layout.vias[net]
    if not shapes:
        fail(f"{net}: no shapes in the layout")
    shape_index = Index(shapes, lambda shape: (shape[0], shape[1]))
    via_index = Index(vias, lambda via: (via["cut"], via["bottom"][1]))
    print(f"{net}: {len(shapes)} shapes and {len(vias)} vias indexed")
    holding = {}
    before = len(unmatched)

    def shapes_at(layer, point):
        key = (layer, point)
        if key not in holding:
            holding[key] = [number for number in shape_index.near(layer, (*point, *point))
                            if shapes[number][0] == layer and inside(point, shapes[number][1])]
        return holding[key]

    for count, (layer0, point0, layer1, point1, current) in enumerate(segments, 1):
        if count % 100000 == 0:
            print(f"{net}: {count} of {len(segments)} segments matched")
        place = f"({point0[0]:.3f}, {point0[1]:.3f}) {layer0} to ({point1[0]:.3f}, {point1[1]:.3f}) {layer1}"
        first = shapes_at(layer0, point0)
        second = shapes_at(layer1, point1)
        if not first or not second:
            unmatched.append(f"{net} {place}: no {layer0 if not first else layer1} shape holds the node")
            continue

        # Judge a wire by the widest shape that holds it, else by the narrower of its two ends
        if layer0 == layer1:
            common = set(first) & set(second)
            if common:
                number = max(common, key=lambda item: short_side(shapes[item][1]))
                width = short_side(shapes[number][1])
            else:
                ends = [max(group, key=lambda item: short_side(shapes[item][1])) for group in (first, second)]
                number = min(ends, key=lambda item: short_side(shapes[item][1]))
                width = short_side(shapes[number][1])
            limit, source = technology.line_limit(layer0, width)
            record = {"net": net, "layer": layer0, "current": current * 1000, "size": f"{width:.3f} um",
                      "density": current * 1000 / width, "unit": "mA/um", "limit": limit / width,
                      "source": source, "place": f"{place} in {shapes[number][2]}"}
            add_result(results, record)
            continue

        # Give a via segment to the via that joins the shapes of its two nodes
        lower, upper = sorted((layer0, layer1), key=lambda name: technology.routing.index(name)
                              if name in technology.routing else -1)
        cut = technology.cut_between.get((lower, upper))
        if cut is None:
            unmatched.append(f"{net} {place}: {layer0} and {layer1} are not adjacent")
            continue
        below, above = (first, second) if lower == layer0 else (second, first)
        low_point, high_point = (point0, point1) if lower == layer0 else (point1, point0)
        candidates = set()
        for low_number in below:
            for high_number in above:
                low_box, high_box = shapes[low_number][1], shapes[high_number][1]
                region = (max(low_box[0], high_box[0]), max(low_box[1], high_box[1]),
                          min(low_box[2], high_box[2]), min(low_box[3], high_box[3]))
                if region[0] > region[2] + TOLERANCE or region[1] > region[3] + TOLERANCE:
                    continue
                region = (region[0] - BUCKET, region[1] - BUCKET, region[2] + BUCKET, region[3] + BUCKET)
                for via_number in via_index.near(cut, region):
                    via = vias[via_number]
                    if via["cut"] == cut and overlap(via["bottom"][1], low_box) and overlap(via["top"][1], high_box):
                        candidates.add(via_number)
        if not candidates:
            unmatched.append(f"{net} {place}: no {cut} via joins the two nodes")
            continue
        chosen = min(candidates, key=lambda number: distance(low_point, vias[number]["bottom"][1])
                     + distance(high_point, vias[number]["top"][1]))
        vias[chosen]["current"] += current
        vias[chosen]["segments"] += 1
    missed = len(unmatched) - before

    # Judge each via by its average current per cut
    idle = 0
    for via in vias:
        if not via["segments"]:
            idle += 1
            continue
        limit, source = technology.cut_limit(via["cut"], via["cut_area"])
        record = {"net": net, "layer": via["cut"], "current": via["current"] * 1000, "size": f"{via['cuts']} cuts",
                  "density": via["current"] * 1000 / via["cuts"], "unit": "mA/cut", "limit": limit,
                  "source": source, "place": f"{via['name']} at ({via['point'][0]:.3f}, {via['point'][1]:.3f})"}
        add_result(results, record)
    print(f"{net}: {len(segments) - missed} of {len(segments)} segments matched to shapes, "
          f"{plural(idle, 'via')} without a segment")


def add_result(results, record):
    record["ratio"] = record["density"] / record["limit"]
    layer = record["layer"]
    results["count"][layer] += 1
    if record["ratio"] > 1.0:
        results["over"].append(record)
        results["over_vias" if record["unit"] == "mA/cut" else "over_wires"] += 1
    if layer not in results["worst"] or record["ratio"] > results["worst"][layer]["ratio"]:
        results["worst"][layer] = record


def main():
    parser = argparse.ArgumentParser(description="Judge the supply grid's current density against the kit's limits")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the IR-drop analysis")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF with the special nets")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and memory LEFs")
    arguments = parser.parse_args()

    # Read the technology, the cells and the memories
    technology = Technology()
    for path in arguments.lef:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        technology.read_lef(path)
    if not technology.routing:
        fail("no routing layers in the LEF files")
    print(f"Read {len(arguments.lef)} LEF files: {len(technology.routing)} routing layers, "
          f"{len(technology.macros)} macros")
    print(f"Limits: the stricter of the process specification (11 years at {SPEC_TEMPERATURE} C) and the LEF")
    for layer in technology.routing:
        rule = SPEC_LINES.get(layer)
        spec = "none"
        if rule and rule["bound"]:
            spec = f"{rule['current']:.2f} mA up to {rule['bound']:.2f} um, {rule['per_width']:.2f} mA/um above"
        elif rule:
            spec = f"{rule['per_width']:.2f} mA/um"
        lef = f"{technology.line_density[layer]:.2f} mA/um" if layer in technology.line_density else "none"
        print(f"  {layer:<10} specification {spec}; LEF {lef}")
    for cut in technology.cut_between.values():
        spec = f"{SPEC_CUTS[cut]:.2f} mA/cut" if cut in SPEC_CUTS else "none"
        lef = f"{technology.cut_density[cut]:.2f} mA/um2 of cut area" if cut in technology.cut_density else "none"
        print(f"  {cut:<10} specification {spec}; LEF {lef}")

    # Read the layout of every net that a current file names
    nets = {}
    for path in arguments.currents:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        name = Path(path).name
        if not name.endswith(".current.csv"):
            fail(f"{path}: name is not NET.current.csv")
        nets[name[:-len(".current.csv")]] = path
    if not Path(arguments.layout).is_file():
        fail(f"{arguments.layout} is missing")
    layout = Layout(technology, set(nets))
    layout.read_def(arguments.layout)
    for net in nets:
        if not layout.connections[net]["global"] and not layout.shapes[net]:
            fail(f"net {net} has no special wiring in {arguments.layout}")
    layout.add_component_pins()
    print(f"Read {arguments.layout}: {len(layout.components)} components, "
          + ", ".join(f"{net} {len(layout.shapes[net])} shapes {len(layout.vias[net])} vias" for net in sorted(nets)))

    # Judge every segment of every net
    results = {"worst": {}, "over": [], "over_wires": 0, "over_vias": 0, "count": defaultdict(int)}
    unmatched = []
    for net, path in nets.items():
        check_net(net, path, layout, technology, results, unmatched)

    # Report the worst segment of each layer and of the whole grid
    print()
    print(f"{'layer':<10} {'net':<5} {'count':>7} {'current mA':>11} {'size':>9} {'density':>10} "
          f"{'limit':>8} {'unit':<7} {'ratio':>6}  place")
    layers = [layer for layer in technology.routing] + list(technology.cut_between.values())
    ordered = sorted(results["worst"], key=lambda name: layers.index(name) if name in layers else len(layers))
    for layer in ordered:
        record = results["worst"][layer]
        print(f"{layer:<10} {record['net']:<5} {results['count'][layer]:>7} {record['current']:>11.5f} "
              f"{record['size']:>9} {record['density']:>10.5f} {record['limit']:>8.4f} {record['unit']:<7} "
              f"{record['ratio']:>6.3f}  {record['place']} ({record['source']} limit)")
    if not results["worst"]:
        fail("no segment was judged")
    empty = [layer for layer in layers if layer not in results["worst"]]
    if empty:
        print(f"Nothing judged on {', '.join(empty)}")
    worst = max(results["worst"].values(), key=lambda record: record["ratio"])
    print(f"\nWorst overall: {worst['layer']} of {worst['net']}, {worst['density']:.5f} {worst['unit']} against "
          f"{worst['limit']:.4f} ({worst['source']}), ratio {worst['ratio']:.3f}, {worst['place']}")
    print(f"Note: the limits hold at {SPEC_TEMPERATURE} C; the kit gives no figure for a hotter junction")

    # Fail on any segment over its limit and on any segment that no shape holds
    status = 0
    if results["over"]:
        for record in sorted(results["over"], key=lambda item: -item["ratio"])[:REPORT_LINES]:
            print(f"FAIL {record['layer']} of {record['net']} over the limit: {record['density']:.5f} "
                  f"{record['unit']} against {record['limit']:.4f}, ratio {record['ratio']:.3f}, {record['place']}")
        print(f"FAIL current density: {plural(results['over_wires'], 'wire segment')} and "
              f"{plural(results['over_vias'], 'via')} over the limit")
        status = 1
    if unmatched:
        for line in unmatched[:REPORT_LINES]:
            print(f"FAIL unmatched segment {line}")
        print(f"FAIL current density: {plural(len(unmatched), 'segment')} without a shape")
        status = 1
    if status == 0:
        print(f"PASS current density: worst ratio {worst['ratio']:.3f} on {worst['layer']}")
    return status


if __name__ == "__main__":
    sys.exit(main())
