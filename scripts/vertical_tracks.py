#!/usr/bin/env python3
# Vertical tracks across the bank rows

import argparse
import sys
from collections import defaultdict

from check_floorplan import read_settings


def fail(message):
    print(f"FAIL vertical tracks: {message}")
    sys.exit(1)


def microns(value, scale):
    return value / scale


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


def numbers_of(words, path):
    values = []
    for word in words:
        try:
            values.append(float(word))
        except ValueError:
            fail(f"{path}: '{word}' in '{' '.join(words)}' is not a number")
    return values


def bounding_box(values):
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


# LEF views in nanometres

class Lef:
    def __init__(self):
        self.scale = 1000
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}

    def nm(self, value):
        return round(value * self.scale)

    def read(self, path):
        try:
            lines = open(path).read().replace(";", " ; ").splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        index = 0
        found = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                while index < len(lines) and lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
                index += 1
            elif words[0] == "LAYER" and len(words) == 2:
                index = self.read_layer(lines, index, words[1], path)
                found += 1
            elif words[0] == "VIA" and len(words) >= 2:
                index = self.read_via(lines, index, words[1], path)
                found += 1
            elif words[0] == "MACRO" and len(words) >= 2:
                index = self.read_macro(lines, index, words[1], path)
                found += 1
        if not found:
            fail(f"{path} holds no layer, via or macro")

    def read_layer(self, lines, index, name, path):
        layer = {"type": None, "direction": None, "pitch": None, "width": None, "spacing": None, "table": None}
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if not words:
                continue
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif words[0] in ("PITCH", "WIDTH") and len(words) >= 2 and layer[words[0].lower()] is None:
                layer[words[0].lower()] = self.nm(numbers_of(words[1:2], path)[0])
            elif words[0] == "SPACING" and len(words) == 3:
                layer["spacing"] = self.nm(numbers_of(words[1:2], path)[0])
            elif words[0] == "SPACINGTABLE":
                index, layer["table"] = self.read_spacing_table(lines, index, name, path)
        self.layers[name] = layer
        if layer["type"] in ("ROUTING", "CUT"):
            self.order.append(name)
        return index

    def read_spacing_table(self, lines, index, name, path):
        words = []
        while index < len(lines):
            words += lines[index].split()
            index += 1
            if ";" in words:
                break
        words = words[:words.index(";")]
        if not words or words[0] != "PARALLELRUNLENGTH" or "WIDTH" not in words:
            fail(f"{path}: spacing table of {name} not read")
        first = words.index("WIDTH")
        lengths = [self.nm(v) for v in numbers_of(words[1:first], path)]
        rows = []
        row = None
        for word in words[first:]:
            if word == "WIDTH":
                row = []
                rows.append(row)
            else:
                row.append(self.nm(numbers_of([word], path)[0]))
        if any(len(row) != len(lengths) + 1 for row in rows):
            fail(f"{path}: spacing table of {name} has rows of the wrong length")
        return index, (lengths, [(row[0], row[1:]) for row in rows])

    def read_via(self, lines, index, name, path):
        shapes = []
        layer = None
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if words[:2] == ["END", name]:
                break
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT":
                box = [self.nm(v) for v in numbers_of(words[1:5], path)]
                shapes.append((layer, bounding_box(box)))
        self.vias[name] = shapes
        return index

    def read_macro(self, lines, index, name, path):
        macro = {"class": None, "size": None, "origin": (0, 0), "pins": defaultdict(list), "blocks": []}
        pin = None
        obstruction = False
        layer = spacing = None
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[:2] == ["END", name]:
                break
            keyword = words[0]
            if keyword == "CLASS" and not pin and not obstruction:
                macro["class"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = tuple(self.nm(v) for v in numbers_of([words[1], words[3]], path))
            elif keyword == "ORIGIN":
                macro["origin"] = tuple(self.nm(v) for v in numbers_of(words[1:3], path))
            elif keyword == "PIN":
                pin = words[1]
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif keyword == "OBS":
                obstruction = True
                pin = None
            elif obstruction and keyword == "END":
                obstruction = False
            elif keyword == "LAYER" and (pin or obstruction):
                layer = words[1]
                spacing = None
                if "SPACING" in words:
                    spacing = self.nm(numbers_of([words[words.index("SPACING") + 1]], path)[0])
                if "DESIGNRULEWIDTH" in words:
                    fail(f"{path}: {name} obstruction with DESIGNRULEWIDTH not read")
            elif keyword in ("RECT", "POLYGON") and (pin or obstruction):
                values = words[1:words.index(";")] if ";" in words else words[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                values = [self.nm(v) for v in numbers_of(values, path)]
                if len(values) < 4 or len(values) % 2:
                    fail(f"{path}: {name} shape '{' '.join(words)}' not read")
                box = bounding_box(values)
                box = (box[0] + macro["origin"][0], box[1] + macro["origin"][1],
                       box[2] + macro["origin"][0], box[3] + macro["origin"][1])
                if pin:
                    macro["pins"][pin].append((layer, box))
                else:
                    macro["blocks"].append((layer, box, spacing))
        if macro["size"] is None:
            fail(f"{path}: macro {name} has no SIZE")
        self.macros[name] = macro
        return index

    def pin_center(self, master, pin):
        boxes = self.macros[master]["pins"].get(pin)
        if not boxes:
            return None
        box = (min(b[1][0] for b in boxes), min(b[1][1] for b in boxes),
               max(b[1][2] for b in boxes), max(b[1][3] for b in boxes))
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def spacing(self, layer, width, run):
        """Spacing to a shape of the given width over the given parallel run, in nanometres."""
        rule = self.layers[layer]
        if rule["table"]:
            lengths, rows = rule["table"]
            row = [values for least, values in rows if width >= least][-1]
            column = max(i for i, length in enumerate(lengths) if run >= length)
            return row[column]
        if rule["spacing"] is not None:
            return rule["spacing"]
        fail(f"layer {layer} has no spacing")


# DEF layout, read in statements

SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
            "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")


class Layout:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.scale = None
        self.rows = []
        self.tracks = {}
        self.via_types = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.supply_nets = set()
        self.shapes = defaultdict(list)
        self.read()

    def read(self):
        try:
            stream = open(self.path)
        except OSError as error:
            fail(f"cannot read {self.path}: {error.strerror}")
        section = None
        statement = []
        with stream:
            for line in stream:
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None and words[0] in SECTIONS:
                    section = words[0]
                    continue
                if section is None and words == ["END", "DESIGN"]:
                    break
                if section is not None and words[:2] == ["END", section]:
                    section = None
                    statement = []
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                try:
                    if section is None:
                        self.read_header(statement)
                    else:
                        self.read_statement(section, statement)
                except (ValueError, IndexError):
                    fail(f"{self.path}: statement '{' '.join(statement[:12])}' not read")
                statement = []
        if section is not None or statement:
            fail(f"{self.path}: unfinished {section or 'statement'} at the end of the file")
        if self.scale is None:
            fail(f"{self.path}: no UNITS DISTANCE MICRONS")

    def read_header(self, words):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.scale = int(words[3])
            if self.scale != self.lef.scale:
                fail(f"{self.path}: {self.scale} units a micron, the LEF is read at {self.lef.scale}")
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            if words[9] != "1":
                fail(f"{self.path}: row {words[1]} is not one site high")
            self.rows.append((x, y, x + count * step))
        elif words[0] == "TRACKS":
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            layers = words[words.index("LAYER") + 1:-1]
            for layer in layers:
                self.tracks[(layer, words[1])] = (start, count, step)

    def read_statement(self, section, words):
        if words == [";"] or words[0] != "-":
            return
        if section == "VIAS":
            self.read_via_type(words)
        elif section == "COMPONENTS":
            self.read_component(words)
        elif section == "PINS":
            self.read_pin(words)
        elif section == "SPECIALNETS":
            self.read_special_net(words)
        elif section == "NETS":
            self.read_net(words)
        elif section == "BLOCKAGES":
            self.read_blockage(words)

    def point(self, words, index):
        close = words.index(")", index)
        return [int(v) for v in words[index + 1:close]], close + 1

    def read_via_type(self, words):
        name = words[1]
        values = {}
        rects = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key in ("VIARULE", "PATTERN"):
                values[key] = words[index + 2]
                index += 3
            elif key == "LAYERS":
                values[key] = words[index + 2:index + 5]
                index += 5
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                values[key] = [int(v) for v in words[index + 2:index + 4]]
                index += 4
            elif key in ("ENCLOSURE", "OFFSET"):
                values[key] = [int(v) for v in words[index + 2:index + 6]]
                index += 6
            elif key in ("RECT", "POLYGON"):
                layer = words[index + 2]
                index += 3
                coordinates = []
                while index < len(words) and words[index] == "(":
                    point, index = self.point(words, index)
                    coordinates += point
                rects.append((layer, bounding_box(coordinates)))
            else:
                fail(f"{self.path}: via {name}: {key} not read")
        if "PATTERN" in values:
            fail(f"{self.path}: via {name}: cut PATTERN not read")
        if "VIARULE" in values:
            rects = self.generated_via(values)
        self.via_types[name] = rects

    @staticmethod
    def generated_via(values):
        bottom, _, top = values["LAYERS"]
        cut_x, cut_y = values["CUTSIZE"]
        space_x, space_y = values["CUTSPACING"]
        rows, columns = values.get("ROWCOL", (1, 1))
        enclosure = values["ENCLOSURE"]
        origin = values.get("ORIGIN", (0, 0))
        offset = values.get("OFFSET", (0, 0, 0, 0))
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        left, low = origin[0] - array_x // 2, origin[1] - array_y // 2
        rects = []
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            rects.append((layer, (left - enclose_x + shift_x, low - enclose_y + shift_y,
                                  left + array_x + enclose_x + shift_x, low + array_y + enclose_y + shift_y)))
        return rects

    def read_component(self, words):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = ((int(words[index + 2]), int(words[index + 3])), words[index + 5])
        self.components[name] = (master, place)

    def read_pin(self, words):
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else None
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and place is None:
                place = (int(words[index + 2]), int(words[index + 3]))
        self.pins[name] = (net, place, "SPECIAL" in words)

    def read_net(self, words):
        name = words[1]
        terminals = []
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            if close - index >= 3:
                terminals.append((words[index + 1], words[index + 2]))
            index = close + 1
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            self.supply_nets.add(name)
        else:
            self.nets[name] = terminals

    def read_blockage(self, words):
        if words[1] != "LAYER":
            return
        layer = words[2]
        index = 3
        while index < len(words):
            if words[index] in ("RECT", "POLYGON"):
                index += 1
                coordinates = []
                while index < len(words) and words[index] == "(":
                    point, index = self.point(words, index)
                    coordinates += point
                self.shapes[layer].append((bounding_box(coordinates), None, "blockage"))
            else:
                index += 1

    def read_special_net(self, words):
        net = words[1]
        self.supply_nets.add(net)
        index = 2
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1

        # Walk the wiring, each path starting at ROUTED, FIXED, COVER, SHIELD or NEW
        layer = None
        width = 0
        points = []
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                self.add_path(net, layer, width, points)
                start = index + (2 if word == "SHIELD" else 1)
                if start < len(words) and words[start] == "+":
                    layer, points = None, []
                    index = start
                    continue
                layer = words[start]
                width = int(words[start + 1])
                points = []
                index = start + 2
            elif word == "(":
                close = words.index(")", index)
                coordinates = words[index + 1:close]
                index = close + 1
                if len(coordinates) not in (2, 3) or (not points and "*" in coordinates):
                    fail(f"{self.path}: net {net}: point ( {' '.join(coordinates)} ) not read")
                previous = points[-1] if points else None
                x = previous[0] if coordinates[0] == "*" else int(coordinates[0])
                y = previous[1] if coordinates[1] == "*" else int(coordinates[1])
                extension = int(coordinates[2]) if len(coordinates) == 3 else 0
                points.append((x, y, extension))
            elif word in ("RECT", "POLYGON"):
                shape_layer = words[index + 1]
                index += 2
                coordinates = []
                while index < len(words) and words[index] == "(":
                    point, index = self.point(words, index)
                    coordinates += point
                self.shapes[shape_layer].append((bounding_box(coordinates), None, net))
            elif word in ("SHAPE", "USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "VOLTAGE", "MASK", "STYLE",
                          "ORIGINAL"):
                index += 2
            elif word == "PROPERTY":
                index += 3
            elif word in ("+", ";", "FIXEDBUMP"):
                index += 1
            elif word in self.via_types or word in self.lef.vias:
                if not points:
                    fail(f"{self.path}: net {net}: via {word} without a point")
                index = self.add_via(net, word, points[-1], words, index + 1)
            else:
                fail(f"{self.path}: net {net}: '{word}' in special wiring not read")
        self.add_path(net, layer, width, points)

    def add_path(self, net, layer, width, points):
        half = width // 2
        for start, end in zip(points, points[1:]):
            if start[1] == end[1]:
                low, high = sorted((start, end))
                box = (low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)
            elif start[0] == end[0]:
                low, high = sorted((start, end), key=lambda p: p[1])
                box = (start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
            else:
                fail(f"{self.path}: net {net}: diagonal {layer} wire")
            self.shapes[layer].append((box, None, net))

    def add_via(self, net, name, point, words, index):
        columns = rows = 1
        step_x = step_y = 0
        if index < len(words) and words[index] == "DO":
            columns, rows, step_x, step_y = int(words[index + 1]), int(words[index + 3]), \
                int(words[index + 5]), int(words[index + 6])
            index += 7
        rects = self.via_types.get(name) or self.lef.vias[name]
        for column in range(columns):
            for row in range(rows):
                x, y = point[0] + column * step_x, point[1] + row * step_y
                for layer, box in rects:
                    self.shapes[layer].append(((box[0] + x, box[1] + y, box[2] + x, box[3] + y), None, net))
        return index

    def add_macro_shapes(self):
        """Add the obstructions and pins of every placed block to the shapes that block tracks."""
        for name, (master, place) in self.components.items():
            macro = self.lef.macros.get(master)
            if macro is None or macro["class"] != "BLOCK" or place is None:
                continue
            origin, orientation = place
            for layer, box, spacing in macro["blocks"]:
                self.shapes[layer].append((place_box(box, origin, orientation, macro["size"]), spacing, name))
            for pin, boxes in macro["pins"].items():
                for layer, box in boxes:
                    self.shapes[layer].append((place_box(box, origin, orientation, macro["size"]), None, name))

    def terminal(self, instance, pin):
        """The position of a net's terminal in nanometres, taken at the pin's centre."""
        if instance == "PIN":
            entry = self.pins.get(pin)
            if entry is None or entry[1] is None:
                fail(f"{self.path}: port {pin} is not placed")
            return entry[1], None
        entry = self.components.get(instance)
        if entry is None:
            fail(f"{self.path}: net terminal on unknown instance {instance}")
        master, place = entry
        if place is None:
            fail(f"{self.path}: instance {instance} is not placed")
        macro = self.lef.macros.get(master)
        if macro is None:
            fail(f"no LEF view of {master}")
        center = self.lef.pin_center(master, pin)
        if center is None:
            fail(f"{master} has no pin {pin}")
        box = place_box((center[0], center[1], center[0], center[1]), place[0], place[1], macro["size"])
        return (box[0], box[1]), instance


# Count free tracks

def blocked_tracks(lef, layer, shapes, band, tracks):
    """Mark the tracks that a minimum-width wire across the band cannot use."""
    start, count, step = tracks
    half = lef.layers[layer]["width"] // 2
    blocked = bytearray(count)
    for box, spacing, _ in shapes:
        if box[3] <= band[0] or box[1] >= band[1]:
            continue
        if spacing is None:
            width = min(box[2] - box[0], box[3] - box[1])
            run = min(box[3], band[1]) - max(box[1], band[0])
            spacing = lef.spacing(layer, width, run)
        reach = half + spacing
        first = max(0, -(-(box[0] - reach - start + 1) // step))
        last = min(count - 1, (box[2] + reach - start - 1) // step)
        if last >= first:
            blocked[first:last + 1] = b"\x01" * (last - first + 1)
    return blocked


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def subtract(spans, cuts):
    """The parts of the spans outside every cut."""
    pieces = []
    for low, high in spans:
        for cut_low, cut_high in merge(cuts):
            if cut_high <= low or cut_low >= high:
                continue
            if cut_low > low:
                pieces.append((low, cut_low))
            low = max(low, cut_high)
        if high > low:
            pieces.append((low, high))
    return pieces


def free_in(blocked, tracks, spans):
    start, count, step = tracks
    total = free = 0
    for low, high in spans:
        first = max(0, -(-(low - start) // step))
        last = min(count - 1, (high - start - 1) // step)
        for index in range(first, last + 1):
            total += 1
            free += not blocked[index]
    return free, total


def report_row(label, band, names, banks, core, halo, vertical, layout, nets, adjustments):
    """Print the supply and demand of vertical tracks across one bank row; True when the demand fits."""
    scale = layout.scale
    left, right = banks[names[0]], banks[names[1]]
    print(f"\nBank row {label}: {', '.join(names)}, y {microns(band[0], scale):.2f} to {microns(band[1], scale):.2f} um")
    key = f"vertical_tracks_{label}"

    # Split the core width at the banks
    regions = [("left sliver", (core[0], left[0])), ("left bank", (left[0], left[2])), ("spine", (left[2], right[0])),
               ("right bank", (right[0], right[2])), ("right sliver", (right[2], core[1]))]
    over_banks = [(left[0], left[2]), (right[0], right[2])]
    halos = subtract(merge([(max(core[0], a - halo), min(core[1], b + halo)) for a, b in over_banks]), over_banks)

    # Count free tracks by region and layer
    free = defaultdict(int)
    table = []
    for layer in vertical:
        tracks = layout.tracks[(layer, "X")]
        blocked = blocked_tracks(layout.lef, layer, layout.shapes[layer], band, tracks)
        for region, span in regions:
            table.append((region, layer, *free_in(blocked, tracks, [span])))
            free[region] += table[-1][2]
        halo_free = free_in(blocked, tracks, halos)[0]
        bank_free = sum(f for r, l, f, _ in table if l == layer and r.endswith("bank"))
        beside_free = sum(f for r, l, f, _ in table if l == layer and not r.endswith("bank"))
        print(f"{layer}: {bank_free} tracks free over the banks, {beside_free} in the spine and slivers "
              f"({halo_free} of them over the halos)")
        print(f"FIGURE {key}_{layer}_banks {bank_free}")
        print(f"FIGURE {key}_{layer}_spine_slivers {beside_free}")
        print(f"FIGURE {key}_{layer}_halos {halo_free}")
    supply = sum(free.values())

    # Count the nets with terminals on both sides of the row
    # A bank's own pins lie on its edge inside the band, so they count on the side of that edge. Each
    # crossing net is also given to the region with free tracks nearest its terminals, as a rough split.
    demand = entering = 0
    share = defaultdict(int)
    entering_share = defaultdict(int)
    middle = (band[0] + band[1]) / 2
    open_regions = [(region, span) for region, span in regions if free[region]]
    for terminals in nets.values():
        below = above = False
        within = []
        for (x, y), instance in terminals:
            if instance in names:
                below |= y < middle
                above |= y >= middle
            elif y <= band[0]:
                below = True
            elif y >= band[1]:
                above = True
            else:
                within.append(x)
        if below and above:
            demand += 1
            centre = sum(x for (x, _), _ in terminals) / len(terminals)
            nearest = min(open_regions, key=lambda r: max(r[1][0] - centre, centre - r[1][1], 0), default=None)
            share[nearest[0] if nearest else "none"] += 1
        elif within and (below or above):
            entering += 1
            centre = sum(within) / len(within)
            entering_share[next((r for r, span in regions if span[0] <= centre < span[1]), "none")] += 1

    # Print the regions
    print(f"{'Region':<14}{'Width um':>10}" + "".join(f"{layer + ' free':>16}" for layer in vertical) +
          f"{'Crossing nets':>15}{'Entering nets':>15}")
    for region, span in regions:
        cells = [f"{f} of {t}" for r, l, f, t in table if r == region]
        print(f"{region:<14}{microns(span[1] - span[0], scale):>10.2f}" + "".join(f"{c:>16}" for c in cells) +
              f"{share[region]:>15}{entering_share[region]:>15}")
    print(f"Entering nets run into the band from one side to cells beside the banks: {entering}, not counted "
          f"in the demand")
    print(f"FIGURE {key}_spine_supply {free['spine']}")
    print(f"FIGURE {key}_spine_demand {share['spine']}")
    print(f"FIGURE {key}_spine_entering {entering_share['spine']}")
    print(f"FIGURE {key}_entering {entering}")

    # Load the spine against its tracks at the router's layer adjustments
    # Entering nets often reach the channel through the spine, and the router reserves part of each
    # layer, so this ratio is the nearer guide to spine overflow. It is reported, not judged.
    derated = sum(f * (1 - adjustments.get(l, 0.0)) for r, l, f, _ in table if r == "spine")
    load = share["spine"] + entering_share["spine"]
    spine_ratio = load / derated if derated else float("inf")
    print(f"Spine: {share['spine']} crossing and {entering_share['spine']} entering nets on {derated:.0f} tracks "
          f"left by the router's layer adjustments, ratio {spine_ratio:.3f} (not judged)")
    print(f"FIGURE {key}_spine_load_ratio {spine_ratio:.3f}")

    # Judge the row
    if supply == 0:
        fail(f"{label} bank row has no free vertical track")
    ratio = demand / supply
    print(f"FIGURE {key}_supply {supply}")
    print(f"FIGURE {key}_demand {demand}")
    print(f"FIGURE {key}_ratio {ratio:.3f}")
    verdict = "PASS" if demand <= supply else "FAIL"
    print(f"{verdict} {label} bank row: {demand} crossing nets on {supply} free vertical tracks, ratio {ratio:.3f}")
    return demand <= supply


def main():
    parser = argparse.ArgumentParser(description="Vertical track supply and demand across the bank rows")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings, a configuration's own file last")
    args = parser.parse_args()

    for path in args.settings:
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    settings = read_settings(args.settings)
    for name in ("coef_master", "macro_halo", "signal_layers"):
        if name not in settings:
            fail(f"the settings have no {name}")
    bank_master = settings["coef_master"]
    pairs = settings.get("layer_adjustments", [])
    adjustments = {layer: float(value) for layer, value in zip(pairs[0::2], pairs[1::2])}

    # Read the views
    lef = Lef()
    for path in args.lef:
        print(f"Reading {path}")
        try:
            lef.read(path)
        except (ValueError, IndexError):
            fail(f"{path} not read")
    if bank_master not in lef.macros:
        fail(f"no LEF view of the bank {bank_master}")
    print(f"Reading {args.layout}")
    layout = Layout(args.layout, lef)
    layout.add_macro_shapes()
    scale = layout.scale
    halo = round(float(settings["macro_halo"]) * scale)

    # Find the vertical signal layers
    routing = [name for name in lef.order if lef.layers[name]["type"] == "ROUTING"]
    low, high = settings["signal_layers"].split("-")
    if low not in routing or high not in routing:
        fail(f"signal layers {settings['signal_layers']} are not in the technology LEF")
    signal = routing[routing.index(low):routing.index(high) + 1]
    vertical = []
    for name in routing:
        rule = lef.layers[name]
        if rule["direction"] is None or rule["pitch"] is None or rule["width"] is None:
            fail(f"layer {name} has no direction, pitch or width in the technology LEF")
        tracks = layout.tracks.get((name, "X"))
        laid = f"tracks in x every {microns(tracks[2], scale):.2f} um" if tracks else "no tracks in x"
        role = "signal" if name in signal else "not a signal layer"
        print(f"Layer {name}: {rule['direction'].lower()}, pitch {microns(rule['pitch'], scale):.2f} um, "
              f"width {microns(rule['width'], scale):.2f} um, {laid}, {role}")
        if name in signal and rule["direction"] == "VERTICAL":
            if tracks is None:
                fail(f"{args.layout} lays no vertical tracks on {name}")
            vertical.append(name)
    if not vertical:
        fail("no vertical signal layer")

    # Find the two bank rows and the core
    banks = {}
    for name, (master, place) in layout.components.items():
        if master == bank_master:
            if place is None:
                fail(f"bank {name} is not placed")
            banks[name] = place_box((0, 0) + lef.macros[master]["size"], place[0], place[1], lef.macros[master]["size"])
    if len(banks) != 4:
        fail(f"{args.layout} holds {len(banks)} banks of {bank_master}, not four")
    rows = defaultdict(list)
    for name, box in banks.items():
        rows[(box[1], box[3])].append(name)
    if len(rows) != 2 or any(len(names) != 2 for names in rows.values()):
        fail("the four banks do not stand in two rows of two")
    if not layout.rows:
        fail(f"{args.layout} has no rows")
    core = (min(r[0] for r in layout.rows), max(r[2] for r in layout.rows))
    print(f"Core from {microns(core[0], scale):.2f} to {microns(core[1], scale):.2f} um in x, "
          f"macro halo {microns(halo, scale):.2f} um")

    # Check for the supply grid, whose straps and via stacks take tracks beside the banks
    grid = {layer: sum(1 for _, _, owner in shapes if owner in layout.supply_nets)
            for layer, shapes in layout.shapes.items()}
    print("Supply shapes: " + ", ".join(f"{grid.get(layer, 0)} on {layer}" for layer in vertical) +
          f", {sum(grid.values())} on every layer")
    if not sum(grid.values()):
        fail(f"{args.layout} has no supply grid")

    # Place every terminal of every signal net once
    nets = {}
    for net, terminals in layout.nets.items():
        nets[net] = [layout.terminal(instance, pin) for instance, pin in terminals]
    print(f"{len(nets)} signal nets, {sum(len(t) for t in nets.values())} terminals")
    if not nets:
        fail(f"{args.layout} has no signal nets")

    failures = 0
    for band, names in sorted(rows.items()):
        label = "lower" if band == min(rows) else "upper"
        failures += not report_row(label, band, sorted(names, key=lambda n: banks[n][0]), banks, core, halo, vertical,
                                   layout, nets, adjustments)

    if failures:
        print(f"Vertical tracks: {failures} bank rows short of tracks")
        return 1
    print("Vertical tracks: both bank rows have the tracks for their crossing nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
