#!/usr/bin/env python3
# Held routes of a metal-only ECO

import argparse
import collections
import os
import re
import sys
import time

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_ATTRIBUTES = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY"}
WIRING = {"ROUTED", "FIXED", "COVER"}


class DefError(Exception):
    pass


def unescaped(name):
    return re.sub(r"\\(.)", r"\1", name)


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    return [os.path.join(platform, "lef", "sg13g2_tech.lef")]


# Technology LEF

class Technology:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.unreadable_vias = {}

    def layer_type(self, name):
        if name not in self.layers:
            raise DefError(f"layer {name} is in no LEF given")
        return self.layers[name]["type"]


def lef_statements(path):
    """Yield the statements of a LEF file as token lists, comments removed.

    A statement ends with a semicolon, except block heads (LAYER Metal1) and block ends (END Metal1),
    which end with their line.
    """
    heads = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "PIN"}
    alone = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "OBS", "PORT", "END"}
    tokens = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            for token in line.split("#", 1)[0].split():
                tokens.append(token)
                if token == ";":
                    yield number, tokens
                    tokens = []
            if not tokens:
                continue
            head = tokens[0].upper()
            if (head in heads and 2 <= len(tokens) <= 3) or (head in alone and len(tokens) <= 2 and head != "SPACING") \
                    or (head == "SPACING" and len(tokens) == 1):
                yield number, tokens
                tokens = []
    if tokens:
        raise DefError(f"{path}: statement without end at the end of the file: {' '.join(tokens[:6])}")


def read_lefs(paths, dbu):
    technology = Technology()
    for path in paths:
        if not os.path.isfile(path):
            raise DefError(f"no LEF {path}")
        block = None
        skip_until = None
        for number, statement in lef_statements(path):
            head = statement[0].upper()
            if skip_until is not None:
                if head == "END" and len(statement) == 2 and statement[1] == skip_until:
                    skip_until = None
                continue
            if block is None:
                if head == "LAYER" and len(statement) == 2:
                    block = ("layer", statement[1])
                    technology.layers[statement[1]] = {"type": None, "width": None, "extension": None, "pitch": None}
                    technology.order.append(statement[1])
                elif head == "VIA" and len(statement) in (2, 3):
                    block = ("via", statement[1])
                    technology.vias[statement[1]] = []
                    via_layer = None
                elif head in ("VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"):
                    skip_until = statement[1]
                elif head in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    skip_until = head
                continue
            kind, name = block
            if head == "END" and len(statement) == 2 and statement[1] == name:
                block = None
                continue
            if kind == "layer":
                layer = technology.layers[name]
                if head == "TYPE":
                    layer["type"] = statement[1].upper()
                elif head == "WIDTH" and len(statement) == 3:
                    layer["width"] = round(float(statement[1]) * dbu)
                elif head == "WIREEXTENSION":
                    layer["extension"] = round(float(statement[1]) * dbu)
                elif head == "PITCH" and len(statement) in (3, 4):
                    layer["pitch"] = round(float(statement[1]) * dbu)
            else:
                if head == "LAYER":
                    via_layer = statement[1]
                elif head == "RECT":
                    values = statement[1:-1]
                    if values and values[0].upper() == "MASK":
                        values = values[2:]
                    if via_layer is None or len(values) != 4:
                        raise DefError(f"{path} line {number}: cannot read via {name}: {' '.join(statement)}")
                    x1, y1, x2, y2 = (round(float(value) * dbu) for value in values)
                    technology.vias[name].append((via_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif head in ("RESISTANCE", "PROPERTY", "DEFAULT", "TOPOFSTACKONLY"):
                    pass
                else:
                    technology.unreadable_vias[name] = f"{path} line {number}: {' '.join(statement[:6])}"
        if block is not None or skip_until is not None:
            raise DefError(f"{path}: block {block[1] if block else skip_until} does not end")
    return technology


# DEF sections

class Section:
    def __init__(self, name, header, start, end):
        self.name = name
        self.header = header
        self.start = start
        self.end = end


def find_sections(lines, path):
    """Return the line ranges of the DEF's sections by name, header and END lines excluded."""
    sections = {}
    open_section = None
    for index, line in enumerate(lines):
        if open_section is None:
            match = re.match(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|REGIONS|GROUPS|"
                             r"FILLS|SLOTS|STYLES|PINPROPERTIES|SCANCHAINS|PROPERTYDEFINITIONS)\b", line)
            if match:
                name = match.group(1)
                if name in sections:
                    raise DefError(f"{path} line {index + 1}: second {name} section")
                open_section = Section(name, index, index + 1, None)
        elif re.match(rf"^END {open_section.name}\s*$", line):
            open_section.end = index
            sections[open_section.name] = open_section
            open_section = None
    if open_section is not None:
        raise DefError(f"{path}: section {open_section.name} does not end")
    return sections


def declared_count(line, name, path):
    match = re.match(rf"^{name}\s+(\d+)\s*;\s*$", line)
    if not match:
        raise DefError(f"{path}: cannot read the {name} header: {line.strip()}")
    return int(match.group(1))


def entries(lines, section, path):
    """Split a section into entries of (first line, last line, tokens); every line must belong to one."""
    result = []
    tokens = None
    first = None
    for index in range(section.start, section.end):
        words = lines[index].split()
        if tokens is None:
            if not words:
                continue
            if words[0] != "-":
                raise DefError(f"{path} line {index + 1}: text outside an entry of {section.name}: "
                               f"{lines[index].strip()[:80]}")
            tokens = []
            first = index
        tokens.extend(words)
        if words and words[-1] == ";":
            if ";" in words[:-1]:
                raise DefError(f"{path} line {index + 1}: two entries on one line")
            result.append((first, index, tokens))
            tokens = None
        elif ";" in words:
            raise DefError(f"{path} line {index + 1}: text after the end of an entry")
    if tokens is not None:
        raise DefError(f"{path} line {first + 1}: entry of {section.name} does not end")
    declared = declared_count(lines[section.header], section.name, path)
    if declared != len(result):
        raise DefError(f"{path}: {section.name} declares {declared} entries but lists {len(result)}")
    return result


def def_units(lines, path):
    for line in lines[:200]:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;", line)
        if match:
            return int(match.group(1))
    raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")


def read_def_vias(lines, sections, path):
    """Return the rectangles of each via of the DEF's VIAS section by layer."""
    vias = {}
    if "VIAS" not in sections:
        return vias
    for first, last, tokens in entries(lines, sections["VIAS"], path):
        name = tokens[1]
        fields = {}
        rects = []
        position = 2
        while tokens[position] != ";":
            if tokens[position] != "+":
                raise DefError(f"{path} line {first + 1}: cannot read via {name} at {tokens[position]}")
            keyword = tokens[position + 1]
            position += 2
            if keyword == "RECT":
                layer = tokens[position]
                position += 1
                if tokens[position] == "+" and tokens[position + 1] == "MASK":
                    position += 3
                if tokens[position] != "(" or tokens[position + 3] != ")" or tokens[position + 4] != "(" \
                        or tokens[position + 7] != ")":
                    raise DefError(f"{path} line {first + 1}: cannot read a RECT of via {name}")
                x1, y1 = int(tokens[position + 1]), int(tokens[position + 2])
                x2, y2 = int(tokens[position + 5]), int(tokens[position + 6])
                rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                position += 8
                continue
            values = []
            while tokens[position] not in ("+", ";"):
                values.append(tokens[position])
                position += 1
            fields[keyword] = values
        if rects and fields:
            raise DefError(f"{path} line {first + 1}: via {name} mixes RECT with {sorted(fields)}")
        if not rects:
            rects = generated_via(name, fields, path, first)
        vias[name] = rects
    return vias


def generated_via(name, fields, path, first):
    known = {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}
    unknown = set(fields) - known
    if unknown:
        raise DefError(f"{path} line {first + 1}: via {name} has {sorted(unknown)}, which this script cannot draw")
    for needed in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if needed not in fields:
            raise DefError(f"{path} line {first + 1}: via {name} has no {needed}")
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    bottom, cut, top = fields["LAYERS"]
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    if width % 2 or height % 2:
        raise DefError(f"{path} line {first + 1}: via {name} has an odd cut array size")
    left, low = origin_x - width // 2, origin_y - height // 2
    rects = [(bottom, left - bottom_x + offsets[0], low - bottom_y + offsets[1],
              left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1]),
             (top, left - top_x + offsets[2], low - top_y + offsets[3],
              left + width + top_x + offsets[2], low + height + top_y + offsets[3])]
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            rects.append((cut, x, y, x + cut_x, y + cut_y))
    return rects


def read_rules(lines, sections, path):
    """Return {rule: {layer: (width, extension or None)}} of the DEF's NONDEFAULTRULES."""
    rules = {}
    if "NONDEFAULTRULES" not in sections:
        return rules
    for first, last, tokens in entries(lines, sections["NONDEFAULTRULES"], path):
        name = tokens[1]
        layers = {}
        position = 2
        while tokens[position] != ";":
            if tokens[position] != "+":
                raise DefError(f"{path} line {first + 1}: cannot read rule {name} at {tokens[position]}")
            keyword = tokens[position + 1]
            position += 2
            values = []
            while tokens[position] not in ("+", ";"):
                values.append(tokens[position])
                position += 1
            if keyword == "LAYER":
                layer = values[0]
                pairs = dict(zip(values[1::2], values[2::2]))
                if len(values) % 2 != 1 or "WIDTH" not in pairs or set(pairs) - {"WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"}:
                    raise DefError(f"{path} line {first + 1}: cannot read layer {layer} of rule {name}")
                extension = int(pairs["WIREEXT"]) if "WIREEXT" in pairs else None
                layers[layer] = (int(pairs["WIDTH"]), extension)
            elif keyword not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                raise DefError(f"{path} line {first + 1}: rule {name} has {keyword}, which this script cannot read")
        rules[name] = layers
    return rules


# Net entries

class Net:
    def __init__(self, name, first, last):
        self.name = name
        self.first = first
        self.last = last
        self.connections = []
        self.connection_tokens = []
        self.attributes = []
        self.rule = None
        self.items = []


def read_net(tokens, first, last, path, wiring_reader):
    """Read a net entry into connections, attributes and wiring items."""
    net = Net(tokens[1], first, last)
    position = 2
    length = len(tokens)
    while tokens[position] == "(":
        end = tokens.index(")", position)
        group = tokens[position:end + 1]
        if len(group) not in (4, 6) or (len(group) == 6 and group[3:5] != ["+", "SYNTHESIZED"]):
            raise DefError(f"{path} line {first + 1}: cannot read connection {' '.join(group)} of {net.name}")
        net.connections.append(tuple(group[1:3]))
        net.connection_tokens.append(" ".join(group))
        position = end + 1
    while tokens[position] != ";":
        if tokens[position] != "+":
            raise DefError(f"{path} line {first + 1}: cannot read net {net.name} at {tokens[position]}")
        keyword = tokens[position + 1]
        if keyword in WIRING:
            position = wiring_reader(net, tokens, position + 2, path, first)
            continue
        if keyword not in NET_ATTRIBUTES:
            raise DefError(f"{path} line {first + 1}: net {net.name} has + {keyword}, which this script cannot read")
        end = position + 2
        while tokens[end] not in ("+", ";"):
            end += 1
        values = tokens[position + 2:end]
        if keyword == "NONDEFAULTRULE":
            net.rule = values[0]
        if keyword == "PROPERTY" and any(value.startswith('"') != value.endswith('"') for value in values):
            raise DefError(f"{path} line {first + 1}: net {net.name} has a PROPERTY string with spaces")
        net.attributes.append((keyword, values))
        position = end
    if position != length - 1:
        raise DefError(f"{path} line {first + 1}: text after the end of net {net.name}")
    return net


def point_at(tokens, position, previous, path, first):
    """Read ( x y [ext] ) with * for a repeated coordinate; return (x, y, ext or None) and the next position."""
    if tokens[position] != "(":
        raise DefError(f"{path} line {first + 1}: point expected at {tokens[position]}")
    values = []
    position += 1
    while tokens[position] != ")":
        values.append(tokens[position])
        position += 1
        if len(values) > 3:
            raise DefError(f"{path} line {first + 1}: point with more than three values")
    if len(values) < 2:
        raise DefError(f"{path} line {first + 1}: point with fewer than two values")
    coordinates = []
    for axis in (0, 1):
        if values[axis] == "*":
            if previous is None:
                raise DefError(f"{path} line {first + 1}: * in the first point of a path")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(values[axis]))
    extension = int(values[2]) if len(values) == 3 else None
    return (coordinates[0], coordinates[1], extension), position + 1


class RegularWiring:
    """Reads regular wiring into segments, vias and patches with the widths of the LEF and rules."""

    def __init__(self, technology, rules, vias):
        self.technology = technology
        self.rules = rules
        self.vias = vias

    def width(self, net, layer, taper_rule, path, first):
        if self.technology.layer_type(layer) != "ROUTING":
            raise DefError(f"{path} line {first + 1}: wire of {net.name} on {layer}, which is not a routing layer")
        rule = taper_rule if taper_rule is not None else net.rule
        if rule == "":
            rule = None
        if rule is not None:
            if rule not in self.rules:
                raise DefError(f"{path} line {first + 1}: net {net.name} names the unknown rule {rule}")
            if layer in self.rules[rule]:
                width, extension = self.rules[rule][layer]
                if extension is not None:
                    raise DefError(f"{path} line {first + 1}: rule {rule} sets WIREEXT, which this script does not model")
                return width
        width = self.technology.layers[layer]["width"]
        if width is None:
            raise DefError(f"{path} line {first + 1}: layer {layer} has no WIDTH in the LEF")
        # Wire ends are drawn half a width long, as the router's database draws them
        extension = self.technology.layers[layer]["extension"]
        if extension is not None and extension * 2 != width:
            raise DefError(f"layer {layer} has a WIREEXTENSION other than half its width, which this script does not model")
        return width

    def via_layers(self, name, path, first):
        rects = self.via_rects(name, path, first)
        layers = {rect[0] for rect in rects}
        routing = [layer for layer in self.technology.order if layer in layers
                   and self.technology.layer_type(layer) in ("ROUTING", "MASTERSLICE")]
        if len(routing) != 2:
            raise DefError(f"{path} line {first + 1}: via {name} joins {len(routing)} routing layers")
        return routing

    def via_rects(self, name, path, first):
        if name in self.vias:
            return self.vias[name]
        if name in self.technology.unreadable_vias:
            raise DefError(f"cannot draw via {name}: {self.technology.unreadable_vias[name]}")
        if name in self.technology.vias:
            return self.technology.vias[name]
        raise DefError(f"{path} line {first + 1}: via {name} is neither in the DEF nor in the LEF")

    def __call__(self, net, tokens, position, path, first):
        new_path = True
        while True:
            if new_path:
                layer = tokens[position]
                position += 1
                taper_rule = None
                if tokens[position] == "TAPER":
                    taper_rule = ""
                    position += 1
                elif tokens[position] == "TAPERRULE":
                    taper_rule = tokens[position + 1]
                    position += 2
                if tokens[position] == "STYLE":
                    raise DefError(f"{path} line {first + 1}: net {net.name} has a STYLE, which this script cannot draw")
                width = self.width(net, layer, taper_rule, path, first)
                current, position = point_at(tokens, position, None, path, first)
                new_path = False
                mask = None
            token = tokens[position]
            if token == "(":
                point, position = point_at(tokens, position, current, path, first)
                if point[0] != current[0] and point[1] != current[1]:
                    raise DefError(f"{path} line {first + 1}: diagonal wire of {net.name}")
                net.items.append(("wire", layer, width, current, point, mask))
                current = point
                mask = None
            elif token == "MASK":
                mask = tokens[position + 1]
                position += 2
            elif token == "RECT":
                if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                    raise DefError(f"{path} line {first + 1}: cannot read a RECT of {net.name}")
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:position + 6])
                x, y = current[0], current[1]
                net.items.append(("rect", layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2),
                                  y + max(dy1, dy2), mask))
                position += 7
                mask = None
            elif token == "VIRTUAL":
                current, position = point_at(tokens, position + 1, current, path, first)
                mask = None
            elif token == "NEW":
                position += 1
                new_path = True
            elif token in ("+", ";"):
                return position
            else:
                name = token
                position += 1
                if tokens[position] in ORIENTS:
                    raise DefError(f"{path} line {first + 1}: via {name} of {net.name} has an orientation, which "
                                   f"this script cannot draw")
                lower, upper = self.via_layers(name, path, first)
                if layer not in (lower, upper):
                    raise DefError(f"{path} line {first + 1}: via {name} of {net.name} does not touch {layer}")
                net.items.append(("via", name, current[0], current[1], mask))
                layer = upper if layer == lower else lower
                width = self.width(net, layer, taper_rule, path, first)
                mask = None


def item_rects(item, wiring, path):
    """Rectangles by layer of one wiring item, with regular wire ends."""
    kind = item[0]
    if kind == "via":
        name, x, y = item[1], item[2], item[3]
        return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in wiring.via_rects(name, path, 0)]
    if kind == "rect":
        return [item[1:6]]
    return [wire_box(item)]


def wire_box(item):
    _, layer, width, start, end, _ = item
    half = width // 2
    start_extension = half if start[2] is None else start[2]
    end_extension = half if end[2] is None else end[2]
    if start[1] == end[1] and start[0] != end[0]:
        (low_x, low_extension), (high_x, high_extension) = sorted(((start[0], start_extension), (end[0], end_extension)))
        return (layer, low_x - low_extension, start[1] - half, high_x + high_extension, start[1] + half)
    if start[0] == end[0] and start[1] != end[1]:
        (low_y, low_extension), (high_y, high_extension) = sorted(((start[1], start_extension), (end[1], end_extension)))
        return (layer, start[0] - half, low_y - low_extension, start[0] + half, high_y + high_extension)
    # A wire of one point is a square of its width
    if start[2] is not None or end[2] is not None:
        raise DefError(f"wire of one point at ({start[0]} {start[1]}) on {layer} with an extension, which this "
                       f"script cannot draw")
    return (layer, start[0] - half, start[1] - half, start[0] + half, start[1] + half)


# Special wiring

def special_text(net, wiring, path):
    """Return the SPECIALNETS entry of a held net: its shapes as special wiring."""
    lines = [f"    - {net.name}"]
    line = "     "
    for connection in net.connection_tokens:
        if len(line) > 120:
            lines.append(line)
            line = "     "
        line += " " + connection
    lines.append(line)
    routes = []
    rects = []
    for item in net.items:
        mask = item[-1]
        if item[0] == "wire":
            box = wire_box(item)
            layer, start, end, width = item[1], item[3], item[4], item[2]
            if width % 2:
                raise DefError(f"{path}: wire of {net.name} has the odd width {width}")
            if (start[0], start[1]) == (end[0], end[1]):
                rects.append((box, mask))
                continue
            extensions = [width // 2 if point[2] is None else point[2] for point in (start, end)]
            mask_text = f"MASK {mask} " if mask else ""
            routes.append(f"{layer} {width} ( {start[0]} {start[1]} {extensions[0]} ) "
                          f"{mask_text}( {end[0]} {end[1]} {extensions[1]} )")
        elif item[0] == "via":
            name, x, y = item[1], item[2], item[3]
            lower = wiring.via_layers(name, path, 0)[0]
            mask_text = f"MASK {mask} " if mask else ""
            routes.append(f"{lower} 0 ( {x} {y} ) {mask_text}{name}")
        else:
            rects.append((item[1:6], mask))
    for index, route in enumerate(routes):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + route)
    for (layer, x1, y1, x2, y2), mask in [(part, mask) for box, mask in rects for part in special_rects(box, net.name)]:
        mask_text = f" + MASK {mask}" if mask else ""
        lines.append(f"      + RECT {layer}{mask_text} ( {x1} {y1} ) ( {x2} {y2} )")
    attributes = [f"+ {keyword} {' '.join(values)}" for keyword, values in net.attributes if keyword != "NONDEFAULTRULE"]
    lines.append("      " + " ".join(attributes) + " ;")
    return [line + "\n" for line in lines]


def special_wiring(tokens, position, path, first):
    """Read special wiring from after + ROUTED, + FIXED or + COVER; return its shapes and the next position."""
    found = []
    new_path = True
    while True:
        if new_path:
            layer, width = tokens[position], int(tokens[position + 1])
            position += 2
            while tokens[position] == "+":
                if tokens[position + 1] not in ("SHAPE", "MASK"):
                    raise DefError(f"{path} line {first + 1}: special wiring with + {tokens[position + 1]}, which this "
                                   f"script cannot read")
                position += 3
            start, position = point_at(tokens, position, None, path, first)
            new_path = False
            mask = None
        token = tokens[position]
        if token == "(":
            end, position = point_at(tokens, position, start, path, first)
            half = width // 2
            low, high = (start, end) if (start[0], start[1]) <= (end[0], end[1]) else (end, start)
            low_extension, high_extension = low[2] or 0, high[2] or 0
            if start[1] == end[1] and start[0] != end[0]:
                box = (layer, low[0] - low_extension, low[1] - half, high[0] + high_extension, low[1] + half)
            elif start[0] == end[0] and start[1] != end[1]:
                box = (layer, low[0] - half, low[1] - low_extension, low[0] + half, high[1] + high_extension)
            else:
                raise DefError(f"{path} line {first + 1}: special wire of one point or on a diagonal")
            found.append(("wire", box, mask))
            start = end
            mask = None
        elif token == "MASK":
            mask = tokens[position + 1]
            position += 2
        elif token == "NEW":
            position += 1
            new_path = True
        elif token in ("+", ";"):
            return found, position
        else:
            if tokens[position + 1] in ORIENTS or tokens[position + 1] == "DO":
                raise DefError(f"{path} line {first + 1}: special via {token} with {tokens[position + 1]}, which this "
                               f"script cannot read")
            found.append(("via", (token, start[0], start[1]), mask))
            position += 1
            mask = None


def special_shapes(tokens, path, first):
    """Return the shapes of a special net entry."""
    found = []
    position = 2
    while tokens[position] == "(":
        position = tokens.index(")", position) + 1
    while tokens[position] != ";":
        if tokens[position] != "+":
            raise DefError(f"{path} line {first + 1}: cannot read special net {tokens[1]} at {tokens[position]}")
        keyword = tokens[position + 1]
        position += 2
        if keyword in WIRING:
            shapes, position = special_wiring(tokens, position, path, first)
            found.extend(shapes)
        elif keyword == "RECT":
            layer = tokens[position]
            position += 1
            mask = None
            if tokens[position] == "+" and tokens[position + 1] == "MASK":
                mask = tokens[position + 2]
                position += 3
            low, position = point_at(tokens, position, None, path, first)
            high, position = point_at(tokens, position, None, path, first)
            found.append(("rect", (layer, min(low[0], high[0]), min(low[1], high[1]), max(low[0], high[0]),
                                   max(low[1], high[1])), mask))
        elif keyword in NET_ATTRIBUTES:
            while tokens[position] not in ("+", ";"):
                position += 1
        else:
            raise DefError(f"{path} line {first + 1}: special net {tokens[1]} has + {keyword}, which this script "
                           f"cannot read")
    return found


def read_special_shapes(lines, section, names, path):
    """Return the shapes of the named special nets as read back from special wiring."""
    return {tokens[1]: special_shapes(tokens, path, first)
            for first, last, tokens in entries(lines, section, path) if tokens[1] in names}


def special_rects(box, name):
    """A rectangle as special wiring takes it: one whose sides are both odd becomes two overlapping halves.

    The router's DEF reader refuses a special RECT whose width and height are both odd, which the
    router's own small patches can be, so such a patch is held as two rectangles one unit narrower.
    """
    layer, x1, y1, x2, y2 = box
    width, height = x2 - x1, y2 - y1
    if width <= 0 or height <= 0 or (width == 1 and height == 1):
        raise DefError(f"net {name} has the rectangle {box}, which special wiring cannot hold")
    if width % 2 == 0 or height % 2 == 0:
        return [box]
    if width > 1:
        return [(layer, x1, y1, x2 - 1, y2), (layer, x1 + 1, y1, x2, y2)]
    return [(layer, x1, y1, x2, y2 - 1), (layer, x1, y1 + 1, x2, y2)]


def regular_shapes(net):
    """The shapes of a held net as the regular wiring gives them, each rectangle as special wiring holds it."""
    found = []
    for item in net.items:
        if item[0] == "wire":
            if (item[3][0], item[3][1]) != (item[4][0], item[4][1]):
                found.append(("wire", wire_box(item), item[-1]))
            else:
                found.extend(("rect", part, item[-1]) for part in special_rects(wire_box(item), net.name))
        elif item[0] == "via":
            found.append(("via", (item[1], item[2], item[3]), item[-1]))
        else:
            found.extend(("rect", part, item[-1]) for part in special_rects(item[1:6], net.name))
    return found


def split_rects(nets):
    """Extra rectangles and their overlap area by layer, of the rectangles held as two halves."""
    extra = collections.defaultdict(lambda: [0, 0])
    for net in nets:
        for item in net.items:
            if item[0] == "rect":
                box = item[1:6]
            elif item[0] == "wire" and (item[3][0], item[3][1]) == (item[4][0], item[4][1]):
                box = wire_box(item)
            else:
                continue
            parts = special_rects(box, net.name)
            if len(parts) == 2:
                first, second = parts
                entry = extra[box[0]]
                entry[0] += 1
                entry[1] += (min(first[3], second[3]) - max(first[1], second[1])) * \
                    (min(first[4], second[4]) - max(first[2], second[2]))
    return extra


def original_shapes(net):
    """The shapes of a held net as the regular wiring gives them."""
    found = []
    for item in net.items:
        if item[0] == "wire":
            found.append(("wire", wire_box(item), item[-1]))
        elif item[0] == "via":
            found.append(("via", (item[1], item[2], item[3]), item[-1]))
        else:
            found.append(("rect", item[1:6], item[-1]))
    return found


def layer_totals(shape_lists, wiring, path):
    """Count and area of shapes by layer, vias drawn on each of their layers."""
    totals = collections.defaultdict(lambda: [0, 0])
    for shapes in shape_lists:
        for kind, shape, _ in shapes:
            if kind == "via":
                name, x, y = shape
                rects = [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in wiring.via_rects(name, path, 0)]
            else:
                rects = [shape]
            for layer, x1, y1, x2, y2 in rects:
                entry = totals[layer]
                entry[0] += 1
                entry[1] += (x2 - x1) * (y2 - y1)
    return totals


def read_changed(path):
    if not os.path.isfile(path):
        raise DefError(f"no list of changed nets {path}")
    names = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if len(text.split()) != 1:
                raise DefError(f"{path} line {number}: more than one name: {text}")
            names.append(text)
    if not names:
        raise DefError(f"{path} names no net")
    return names


def match_changed(changed, nets, path):
    """Map each listed name, escaped or not, to the DEF's net name."""
    by_plain = {}
    for name in nets:
        by_plain.setdefault(unescaped(name), []).append(name)
    found = {}
    for name in changed:
        if name in nets:
            found[name] = name
            continue
        candidates = by_plain.get(unescaped(name), [])
        if len(candidates) != 1:
            raise DefError(f"changed net {name} is {'not' if not candidates else 'ambiguously'} in the NETS of {path}")
        found[name] = candidates[0]
    if len(set(found.values())) != len(found):
        raise DefError("the list of changed nets names a net twice")
    return found


def read_lines(path):
    if not os.path.isfile(path):
        raise DefError(f"no DEF {path}")
    with open(path, encoding="utf-8", errors="surrogateescape", newline="") as handle:
        return handle.readlines()


# Kept wiring of changed nets

def read_cell_pins(paths, dbu):
    """Return {macro: (width, height, {pin: [(layer, x1, y1, x2, y2)]})} of the LEFs' MACRO blocks."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise DefError(f"no LEF {path}")
        macro = pin = layer = None
        in_port = in_obs = False
        for number, statement in lef_statements(path):
            head = statement[0].upper()
            if macro is None:
                if head == "MACRO" and len(statement) == 2:
                    macro = statement[1]
                    cells[macro] = [None, None, {}]
                continue
            if head == "END" and len(statement) == 2 and statement[1] == macro:
                macro = None
            elif head == "SIZE" and pin is None and not in_obs:
                cells[macro][0] = round(float(statement[1]) * dbu)
                cells[macro][1] = round(float(statement[3]) * dbu)
            elif head == "ORIGIN" and (float(statement[1]), float(statement[2])) != (0, 0):
                raise DefError(f"{path} line {number}: macro {macro} has an origin other than 0 0")
            elif head == "PIN" and len(statement) == 2:
                pin = statement[1]
                cells[macro][2][pin] = []
            elif head == "OBS":
                in_obs = True
            elif head == "PORT":
                in_port = True
                layer = None
            elif head == "END" and len(statement) == 1:
                in_port = in_obs = False
            elif head == "END" and pin is not None and statement[1] == pin:
                pin = None
            elif in_port and head == "LAYER":
                layer = statement[1]
            elif in_port and head == "RECT":
                values = statement[1:-1]
                if values and values[0].upper() == "MASK":
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise DefError(f"{path} line {number}: cannot read a port of {macro} {pin}")
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in values)
                cells[macro][2][pin].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif in_port and head in ("POLYGON", "VIA"):
                raise DefError(f"{path} line {number}: port of {macro} {pin} has a {head}, which this script cannot read")
    return cells


def read_placements(lines, section, names, path):
    """Return {instance: (master, x, y, orientation)} of the named components."""
    found = {}
    for first, last, tokens in entries(lines, section, path):
        if tokens[1] not in names:
            continue
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED") and tokens[index - 1] == "+":
                found[tokens[1]] = (tokens[2], int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                break
        else:
            raise DefError(f"{path} line {first + 1}: component {tokens[1]} is not placed")
    return found


def pin_rects(instance, pin, placements, cells):
    if instance not in placements:
        raise DefError(f"no placed component {instance}")
    master, x, y, orientation = placements[instance]
    if master not in cells or pin not in cells[master][2]:
        raise DefError(f"no pin {pin} of {master} in the cell LEFs")
    width, height, pins = cells[master]
    transforms = {"N": lambda px, py: (x + px, y + py), "S": lambda px, py: (x + width - px, y + height - py),
                  "FN": lambda px, py: (x + width - px, y + py), "FS": lambda px, py: (x + px, y + height - py)}
    if orientation not in transforms:
        raise DefError(f"component {instance} has the orientation {orientation}, which this script cannot draw")
    rects = []
    for layer, x1, y1, x2, y2 in pins[pin]:
        (ax, ay), (bx, by) = transforms[orientation](x1, y1), transforms[orientation](x2, y2)
        rects.append((layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
    return rects


def touching(first, second):
    return first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3] \
        and first[2] <= second[4] and second[2] <= first[4]


class KeptNet:
    """A changed net's entry split into header lines and wiring lines of one path each."""

    def __init__(self, net, lines, wiring, path, header_only=False):
        self.net = net
        text = lines[net.first:net.last + 1]
        starts = [index for index, line in enumerate(text)
                  if re.match(r"^\s*(\+ (ROUTED|FIXED|COVER)|NEW)\s", line)]
        if not starts and header_only:
            self.header = [line if index < len(text) - 1 else line.rstrip("\n").rstrip().rstrip(";").rstrip() + "\n"
                           for index, line in enumerate(text)]
            return
        if not starts:
            raise DefError(f"{path} line {net.first + 1}: net {net.name} has no wiring line")
        self.header = text[:starts[0]]
        if header_only:
            return
        if starts != list(range(starts[0], len(text))):
            raise DefError(f"{path} line {net.first + 1}: net {net.name} has text between its wiring lines")
        self.paths = []
        for index in starts:
            body = re.sub(r"^\s*(\+ (ROUTED|FIXED|COVER)|NEW)\s+", "", text[index]).rstrip()
            if body.endswith(";"):
                body = body[:-1].rstrip()
            probe = Net(net.name, net.first + index, net.first + index)
            probe.rule = net.rule
            tokens = body.split() + [";"]
            if wiring(probe, tokens, 0, path, net.first + index) != len(tokens) - 1:
                raise DefError(f"{path} line {net.first + index + 1}: cannot read the path of {net.name}")
            self.paths.append((body, probe.items))
        if collections.Counter(item for _, items in self.paths for item in items) != collections.Counter(net.items):
            raise DefError(f"{path} line {net.first + 1}: net {net.name} reads otherwise line by line")

    def text(self, kept):
        return entry_text(self.header, [body for index, (body, _) in enumerate(self.paths) if index in kept])


def entry_text(header, bodies):
    """A net entry of header lines and one wiring path a line."""
    lines = list(header)
    if not bodies:
        lines[-1] = lines[-1].rstrip("\n").rstrip() + " ;\n"
        return lines
    for index, body in enumerate(bodies):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + body
                     + (" ;\n" if index == len(bodies) - 1 else "\n"))
    return lines


def trim_paths(kept_net, kept_pins, lost_pins, wiring, path, held_layers):
    """Return the paths that serve only the lost pins: from each lost pin back to where the net still needs it.

    Patches (RECT) go with the last wire or via that they touch, and never carry a connection. A path
    with a shape on a held layer stays, so that the held masks keep it as a stub of the net.
    """
    shapes = [[rect for item in items for rect in item_rects(item, wiring, path)] for _, items in kept_net.paths]
    patch = [all(item[0] == "rect" for item in items) for _, items in kept_net.paths]
    count = len(shapes)
    neighbours = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if any(touching(a, b) for a in shapes[first] for b in shapes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    on_kept = {index for index in range(count) if any(touching(a, b) for a in shapes[index] for b in kept_pins)}
    stubs = {index for index in range(count) if any(rect[0] in held_layers for rect in shapes[index])}
    on_lost = {index for index in range(count) if any(touching(a, b) for a in shapes[index] for b in lost_pins)}
    removed = set()
    queue = sorted(on_lost - on_kept)
    while queue:
        index = queue.pop()
        if index in removed or index in on_kept or index in stubs:
            continue
        alive = [other for other in neighbours[index] if other not in removed and not patch[other]]
        if patch[index]:
            if alive:
                continue
        elif len(alive) > 1:
            # Drop a path whose neighbours stay joined without it, such as a via on a junction
            reached = {alive[0]}
            frontier = [alive[0]]
            while frontier:
                for other in neighbours[frontier.pop()]:
                    if other not in reached and other not in removed and other != index:
                        reached.add(other)
                        frontier.append(other)
            if not set(alive) <= reached:
                continue
        removed.add(index)
        queue.extend(neighbours[index] - removed)
    return removed, on_lost, stubs & {other for index in removed for other in neighbours[index]}


def net_signature(lines, net):
    return "\n".join(line.strip() for line in lines[net.first:net.last + 1] if re.match(r"^\s*(\+ (ROUTED|FIXED|COVER)|NEW)\s", line))


def kept_wiring(arguments, lines, sections, names, changed_names, wiring, dbu):
    """Return {net: (KeptNet, indices of the kept paths)} of the changed nets that keep base wiring.

    A changed net's base entry is the base net of the same name, or, for a renamed net, the base net
    whose wiring lines are the same text. A net that lost pins drops the paths that served only them.
    """
    base_lines = read_lines(arguments.base)
    base_sections = find_sections(base_lines, arguments.base)
    wired = {name: net_signature(lines, names[name]) for name in changed_names if names[name].items}
    by_signature = {}
    for signature_name, signature in wired.items():
        if signature in by_signature:
            raise DefError(f"changed nets {by_signature[signature]} and {signature_name} have the same wiring")
        by_signature[signature] = signature_name
    base_entries = {}
    for first, last, tokens in entries(base_lines, base_sections["NETS"], arguments.base):
        probe = Net(tokens[1], first, last)
        signature = net_signature(base_lines, probe)
        name = by_signature.get(signature)
        if name is None and tokens[1] in wired:
            name = tokens[1]
        if name is None:
            continue
        if name in base_entries:
            raise DefError(f"changed net {name} matches base nets {base_entries[name][0]} and {tokens[1]}")
        connections = read_net(tokens, first, last, arguments.base, lambda net, words, position, *rest:
                               skip_wiring(words, position)).connections
        base_entries[name] = (tokens[1], signature == wired[name], collections.Counter(connections))
    cells = read_cell_pins(arguments.cell_lef, dbu)

    kept = {}
    counts = collections.Counter()
    lost_pins = {}
    for name in sorted(changed_names):
        net = names[name]
        if not net.items:
            counts["rerouted"] += 1
            print(f"held routes: {name} is new or had no wiring, routed anew")
            continue
        if name not in base_entries:
            raise DefError(f"changed net {name} has wiring that no base net has")
        base_name, same, base_connections = base_entries[name]
        if not same:
            raise DefError(f"changed net {name} has other wiring than base net {base_name}")
        connections = collections.Counter(net.connections)
        lost = sorted((base_connections - connections).elements())
        gained = sorted((connections - base_connections).elements())
        kept[name] = KeptNet(net, lines, wiring, arguments.def_file)
        lost_pins[name] = (lost, gained, base_name)
    placements = read_placements(lines, sections["COMPONENTS"],
                                 {instance for name in lost_pins for instance, _ in names[name].connections}
                                 | {instance for lost, _, _ in lost_pins.values() for instance, _ in lost}, arguments.def_file)
    held_layers = set(arguments.held or [])
    for name in sorted(kept):
        lost, gained, base_name = lost_pins[name]
        kept_net = kept[name]
        removed = set()
        if lost:
            kept_rects = [rect for instance, pin in names[name].connections if instance != "PIN"
                          for rect in pin_rects(instance, pin, placements, cells)]
            lost_rects = [rect for instance, pin in lost if instance != "PIN"
                          for rect in pin_rects(instance, pin, placements, cells)]
            removed, on_lost, stubs = trim_paths(kept_net, kept_rects, lost_rects, wiring, arguments.def_file,
                                                 held_layers)
            if stubs:
                print(f"held routes: {name} keeps {len(stubs)} paths on held layers beyond its trim, as a stub: "
                      + "; ".join(kept_net.paths[index][0] for index in sorted(stubs)))
            if not on_lost:
                raise DefError(f"changed net {name} lost {' '.join('/'.join(pin) for pin in lost)}, but no wiring of "
                               f"it reaches there")
            counts["trimmed"] += 1
        if gained:
            counts["extended"] += 1
        if not lost and not gained:
            counts["unchanged pins"] += 1
        layers = collections.Counter(rect[0] for index in removed for item in kept_net.paths[index][1]
                                     for rect in item_rects(item, wiring, arguments.def_file))
        rename = f" (base {base_name})" if base_name != name else ""
        print(f"held routes: {name}{rename} keeps {len(kept_net.paths) - len(removed)} of {len(kept_net.paths)} paths, "
              f"lost pins {' '.join('/'.join(pin) for pin in lost) or 'none'}, gained "
              f"{' '.join('/'.join(pin) for pin in gained) or 'none'}"
              + (f"; trimmed shapes " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
                 if layers else ""))
        for layer in sorted(set(layers) & held_layers):
            raise DefError(f"the trim of {name} removes {layers[layer]} shapes on the held layer {layer}")
        kept[name] = (kept_net, set(range(len(kept_net.paths))) - removed, gained)
    print("held routes: changed nets " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())), flush=True)
    return kept


def skip_wiring(tokens, position):
    while tokens[position] != ";" and not (tokens[position] == "+" and tokens[position + 1] in NET_ATTRIBUTES):
        position += 1
    return position


def special(arguments):
    start_time = time.monotonic()
    lines = read_lines(arguments.def_file)
    sections = find_sections(lines, arguments.def_file)
    for name in ("SPECIALNETS", "NETS"):
        if name not in sections:
            raise DefError(f"{arguments.def_file} has no {name} section")
    dbu = def_units(lines, arguments.def_file)
    technology = read_lefs(arguments.lef, dbu)
    wiring = RegularWiring(technology, read_rules(lines, sections, arguments.def_file),
                           read_def_vias(lines, sections, arguments.def_file))
    print(f"held routes: read {arguments.def_file}, {len(lines):,} lines", flush=True)

    # Read every net and its wiring
    nets = []
    for first, last, tokens in entries(lines, sections["NETS"], arguments.def_file):
        nets.append(read_net(tokens, first, last, arguments.def_file, wiring))
    names = {net.name: net for net in nets}
    special_names = {tokens[1] for _, _, tokens in entries(lines, sections["SPECIALNETS"], arguments.def_file)}
    changed = match_changed(read_changed(arguments.nets), names, arguments.def_file)
    changed_names = set(changed.values())
    for name in changed_names:
        if name in special_names:
            raise DefError(f"changed net {name} is also a special net")
        if len(names[name].connections) < 2:
            print(f"held routes: changed net {name} has {len(names[name].connections)} connection, nothing to route")
    held = [net for net in nets if net.name not in changed_names]
    clash = special_names & {net.name for net in held}
    if clash:
        raise DefError(f"{len(clash)} nets are both special and regular, first {sorted(clash)[0]}")
    print(f"held routes: {len(nets):,} nets, {len(changed_names)} changed, {len(held):,} held, "
          f"{sum(1 for net in held if not net.items):,} of them without wiring", flush=True)

    # Keep the base wiring of changed nets that were in the base, less the branches to lost pins
    kept = {}
    if arguments.base:
        kept = kept_wiring(arguments, lines, sections, names, changed_names, wiring, dbu)

    # Hold the changed nets that keep wiring above the top layer, and tap their new pins
    taps = {}
    if arguments.top_layer:
        if not arguments.route_nets:
            raise DefError("--top-layer needs --route-nets")
        taps = tap_nets(arguments, lines, sections, names, kept, technology, wiring, dbu)
    route_names = []
    for name in changed.values():
        if name not in taps:
            route_names.append(name)
        elif taps[name].anchor:
            route_names.append(taps[name].tap_name)
    if arguments.route_nets:
        with open(arguments.route_nets, "w", encoding="utf-8") as handle:
            handle.writelines(f"{name}\n" for name in route_names)

    # Write the scratch DEF
    special_section = sections["SPECIALNETS"]
    nets_section = sections["NETS"]
    output = []
    anchors = [tap for tap in taps.values() if tap.anchor]
    if anchors:
        if "PINS" not in sections or sections["PINS"].end > special_section.header:
            raise DefError(f"{arguments.def_file} has no PINS section ahead of its SPECIALNETS")
        pins_section = sections["PINS"]
        output.extend(lines[:pins_section.header])
        declared = declared_count(lines[pins_section.header], "PINS", arguments.def_file)
        output.append(f"PINS {declared + len(anchors)} ;\n")
        output.extend(lines[pins_section.start:pins_section.end])
        for tap in anchors:
            output.extend(tap.pin_text())
        output.extend(lines[pins_section.end:special_section.header])
    else:
        output.extend(lines[:special_section.header])
    held.extend(tap.net for tap in taps.values())
    declared = declared_count(lines[special_section.header], "SPECIALNETS", arguments.def_file)
    output.append(f"SPECIALNETS {declared + len(held)} ;\n")
    output.extend(lines[special_section.start:special_section.end])
    special_first = len(output)
    for net in held:
        output.extend(special_text(net, wiring, arguments.def_file))
    output.append(lines[special_section.end])
    output.extend(lines[special_section.end + 1:nets_section.header])
    output.append(f"NETS {len(route_names)} ;\n")
    removed = collections.Counter()
    for net in nets:
        if net.name not in changed_names:
            continue
        keep = kept.get(net.name)
        for index, (_, items) in enumerate(keep[0].paths if keep else [(None, net.items)]):
            if keep and index in keep[1]:
                continue
            for item in items:
                for layer, *_ in item_rects(item, wiring, arguments.def_file):
                    removed[layer] += 1
        if net.name in taps:
            if taps[net.name].anchor:
                output.extend(taps[net.name].net_text())
            continue
        if keep:
            output.extend(keep[0].text(keep[1]))
            continue
        attributes = [f"+ {keyword} {' '.join(values)}" for keyword, values in net.attributes]
        output.append(f"    - {net.name} {' '.join(net.connection_tokens)}\n")
        output.append(f"      {' '.join(attributes)} ;\n")
    output.extend(lines[nets_section.end:])
    with open(arguments.out, "w", encoding="utf-8", errors="surrogateescape", newline="") as handle:
        handle.writelines(output)

    # Read the held shapes back from the special wiring and compare them with the regular wiring
    out_sections = find_sections(output, arguments.out)
    held_names = {net.name for net in held}
    read_back = read_special_shapes(output, out_sections["SPECIALNETS"], held_names, arguments.out)
    expected = [regular_shapes(net) for net in held]
    after = [read_back.get(net.name, []) for net in held]
    differing = [net.name for net, shapes, back in zip(held, expected, after)
                 if collections.Counter(shapes) != collections.Counter(back)]
    totals_before = layer_totals([original_shapes(net) for net in held], wiring, arguments.def_file)
    totals_after = layer_totals(after, wiring, arguments.out)
    split = split_rects(held)
    print(f"held routes: held wiring by layer, before and as read back; a rectangle with two odd sides is held as two "
          f"overlapping halves (split), and the changed nets' shapes are removed")
    print(f"  {'layer':<10} {'shapes':>10} {'':>10} {'area um2':>14} {'':>14} {'split':>6} {'removed':>8}")
    lost = []
    for layer in [name for name in technology.order if name in totals_before or name in totals_after or name in removed]:
        count_before, area_before = totals_before.get(layer, (0, 0))
        count_after, area_after = totals_after.get(layer, (0, 0))
        split_count, overlap = split.get(layer, (0, 0))
        print(f"  {layer:<10} {count_before:>10,} {count_after:>10,} {area_before / dbu / dbu:>14.3f} "
              f"{area_after / dbu / dbu:>14.3f} {split_count:>6,} {removed.get(layer, 0):>8,}")
        if (count_before, area_before) != (count_after - split_count, area_after - overlap):
            lost.append(layer)
    if arguments.summary:
        with open(arguments.summary, "w", encoding="utf-8") as handle:
            handle.write("layer\tshapes\tarea\n")
            for layer in sorted(totals_after):
                handle.write(f"{layer}\t{totals_after[layer][0]}\t{totals_after[layer][1]}\n")
    if differing or lost:
        print(f"held routes: FAIL {len(differing)} held nets read back other shapes, first {differing[:3]}; "
              f"layers that differ: {', '.join(lost) or 'none'}")
        return 1
    print(f"held routes: wrote {arguments.out}, {len(held) - len(taps):,} held nets as special nets with every shape, "
          f"{len(kept)} changed nets with their kept base wiring ({len(taps)} of them held, {len(anchors)} tapped), "
          f"{len(changed_names) - len(kept)} without wiring, in {time.monotonic() - start_time:.1f} s")
    return 0


# Tapped nets

def wire_length(item):
    return abs(item[3][0] - item[4][0]) + abs(item[3][1] - item[4][1])


class Tap:
    """A changed net held whole as a special net, and the regular net that joins its new pins to one of its wires."""

    def __init__(self, net, gained, anchor, tap_name, anchor_name):
        self.net = net
        self.gained = gained
        self.anchor = anchor
        self.tap_name = tap_name
        self.anchor_name = anchor_name

    def pin_text(self):
        layer, x1, y1, x2, y2 = self.anchor
        return [f"    - {self.anchor_name} + NET {self.tap_name} + DIRECTION INOUT + USE SIGNAL\n",
                f"      + LAYER {layer} ( 0 0 ) ( {x2 - x1} {y2 - y1} ) + FIXED ( {x1} {y1} ) N ;\n"]

    def net_text(self):
        attributes = [f"+ {keyword} {' '.join(values)}" for keyword, values in self.net.attributes]
        return [f"    - {self.tap_name} ( PIN {self.anchor_name} ) {' '.join(token for _, token in self.gained)}\n",
                f"      {' '.join(attributes)} ;\n"]


def tap_nets(arguments, lines, sections, names, kept, technology, wiring, dbu):
    """Return {net: Tap} of the changed nets whose kept wiring rises above the top layer.

    Such a net is held whole, as the unchanged nets are, so that the router leaves its upper wiring
    alone. Its new pins go to a regular net of their own whose one block pin lies on the net's Metal2 or
    Metal3 wire nearest to them, and the router joins them there. The pin and the held wire are the
    same rectangle, which the router reports as a short between the two nets; the route waives exactly
    that short, since both are one net again after the splice.
    """
    routing = [layer for layer in technology.order if technology.layer_type(layer) == "ROUTING"]
    if arguments.top_layer not in routing:
        raise DefError(f"top layer {arguments.top_layer} is no routing layer of the LEF")
    top = technology.order.index(arguments.top_layer)
    above = set(technology.order[top + 1:])
    anchor_layers = routing[1:routing.index(arguments.top_layer) + 1]
    pitches = [technology.layers[layer]["pitch"] for layer in anchor_layers]
    if None in pitches:
        raise DefError(f"no PITCH in the LEF for {', '.join(anchor_layers)}")
    shortest, longest = min(pitches), max(pitches)
    held = {}
    for name in sorted(kept):
        kept_net, indices, gained = kept[name]
        items = [item for index in sorted(indices) for item in kept_net.paths[index][1]]
        layers = {rect[0] for item in items for rect in item_rects(item, wiring, arguments.def_file)}
        if layers & above:
            held[name] = (items, gained, sorted(layers & above))
    if not held:
        return {}
    cells = read_cell_pins(arguments.cell_lef, dbu)
    placements = read_placements(lines, sections["COMPONENTS"],
                                 {instance for _, gained, _ in held.values() for instance, _ in gained}, arguments.def_file)
    taps = {}
    for count, (name, (items, gained, layers)) in enumerate(sorted(held.items())):
        net = names[name]
        tap_name = f"{name}__tap"
        if tap_name in names:
            raise DefError(f"the tap net {tap_name} of {name} is already a net")
        remaining = collections.Counter(gained)
        gained_tokens = []
        kept_connections = []
        for connection, token in zip(net.connections, net.connection_tokens):
            if remaining[connection]:
                remaining[connection] -= 1
                gained_tokens.append((connection, token))
            else:
                kept_connections.append((connection, token))
        anchor = None
        if gained:
            points = []
            for instance, pin in gained:
                if instance == "PIN":
                    raise DefError(f"changed net {name} gains the block pin {pin}, which a tap cannot take")
                rects = pin_rects(instance, pin, placements, cells)
                points.append((sum(rect[1] + rect[3] for rect in rects) / (2 * len(rects)),
                               sum(rect[2] + rect[4] for rect in rects) / (2 * len(rects))))

            # Take the wire nearest to the new pins, on a layer that the router reaches
            def distance(box):
                return sum(max(box[1] - x, 0, x - box[3]) + max(box[2] - y, 0, y - box[4]) for x, y in points)
            # A wire of three pitches leaves a track clear of the vias at its ends, so it is taken before a
            # shorter one, which must still cross one track
            wires = [item for item in items if item[0] == "wire" and item[1] in anchor_layers]
            candidates = [item for item in wires if wire_length(item) >= 3 * longest] \
                or [item for item in wires if wire_length(item) >= shortest]
            if not candidates:
                raise DefError(f"changed net {name} has no wire on {' or '.join(anchor_layers)} of at least "
                               f"{shortest} long to take its tap")
            anchor_item = min(candidates, key=lambda item: (distance(wire_box(item)), -wire_length(item)))
            anchor = wire_box(anchor_item)
        special_net = Net(name, net.first, net.last)
        special_net.connections = [connection for connection, _ in kept_connections]
        special_net.connection_tokens = [token for _, token in kept_connections]
        special_net.attributes = net.attributes
        special_net.items = items
        taps[name] = Tap(special_net, gained_tokens, anchor, tap_name, f"eco_tap_anchor_{count}")
        where = (f"tapped on {anchor[0]} ( {anchor[1]} {anchor[2]} ) ( {anchor[3]} {anchor[4]} ) for "
                 + " ".join("/".join(connection) for connection, _ in gained_tokens)) if anchor else "no new pins"
        print(f"held routes: {name} has kept wiring on {', '.join(layers)} and is held whole, {where}")
    return taps


def item_text(item, wiring, net, path):
    """One wiring item as a regular path of its own, as the DEF writer gives it."""
    if item[-1]:
        raise DefError(f"{path}: net {net.name} has a masked shape, which this script does not write")
    if item[0] == "via":
        return f"{wiring.via_layers(item[1], path, 0)[0]} ( {item[2]} {item[3]} ) {item[1]}"
    if item[0] == "rect":
        _, layer, x1, y1, x2, y2, _ = item
        return f"{layer} ( {x1} {y1} ) RECT ( 0 0 {x2 - x1} {y2 - y1} )"
    _, layer, width, start, end, _ = item
    if width != wiring.width(net, layer, None, path, net.first):
        raise DefError(f"{path}: net {net.name} has a tapered wire on {layer}, which this script does not write")
    return f"{layer} " + " ".join(f"( {point[0]} {point[1]}{'' if point[2] is None else f' {point[2]}'} )"
                                  for point in (start, end))


def extend_kept(arguments, base, base_sections, base_nets, base_changed, routed, routed_sections, routed_nets,
                routed_changed, changed, problems, scratch, scratch_sections, technology):
    """Return the entries of the changed nets that kept base wiring: that wiring as the scratch layout held it,
    byte for byte, and the router's new paths after it."""
    scratch_wiring = RegularWiring(technology, read_rules(scratch, scratch_sections, arguments.scratch),
                                   read_def_vias(scratch, scratch_sections, arguments.scratch))
    routed_wiring = RegularWiring(technology, read_rules(routed, routed_sections, arguments.routed),
                                  read_def_vias(routed, routed_sections, arguments.routed))
    scratch_nets = {}
    for first, last, tokens in entries(scratch, scratch_sections["NETS"], arguments.scratch):
        scratch_nets[tokens[1]] = read_net(tokens, first, last, arguments.scratch, scratch_wiring)
    scratch_changed = match_changed(changed, scratch_nets, arguments.scratch)
    result = {}
    rerouted = []
    new_layers = collections.Counter()
    above = {}
    split_pieces = {}
    for name in changed:
        held = scratch_nets[scratch_changed[name]]
        if not held.items:
            continue
        first, last, tokens = routed_nets[routed_changed[name]]
        net = read_net(tokens, first, last, arguments.routed, routed_wiring)
        kept = KeptNet(held, scratch, scratch_wiring, arguments.scratch)
        # Take a net whose kept wiring the router moved as it was routed, and name it
        missing = collections.Counter(held.items) - collections.Counter(net.items)
        routed_rects = [rect for item in net.items for rect in item_rects(item, routed_wiring, arguments.routed)]
        moved = [item for item in missing.elements()
                 if not all(covered(rect, routed_rects) for rect in item_rects(item, scratch_wiring, arguments.scratch))]
        if moved:
            layers = collections.Counter(rect[0] for item in moved
                                         for rect in item_rects(item, scratch_wiring, arguments.scratch))
            print(f"splice: {name} was routed anew, {len(moved)} kept paths are gone ("
                  + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) + ")")
            rerouted.append(name)
            continue
        added = list((collections.Counter(net.items) - collections.Counter(held.items)).elements())
        # Drop the pieces of a kept wire that the router split where a new branch joins it, because the
        # kept wire and its pieces would overlap in the net, which the extraction takes for an open
        held_rects = [rect for item in held.items for rect in item_rects(item, scratch_wiring, arguments.scratch)]
        split = [item for item in added if item[0] != "via"
                 and covered(item_rects(item, routed_wiring, arguments.routed)[0], held_rects)]
        if split:
            added = list((collections.Counter(added) - collections.Counter(split)).elements())
            split_pieces[name] = len(split)
        for item in added:
            for rect in item_rects(item, routed_wiring, arguments.routed):
                new_layers[rect[0]] += 1
                if rect[0] in (arguments.held or []):
                    above.setdefault(name, set()).add(rect[0])
        base_first, base_last, _ = base_nets[base_changed[name]]
        base_entry = KeptNet(read_net(base_nets[base_changed[name]][2], base_first, base_last, arguments.base,
                                      lambda net, words, position, *rest: skip_wiring(words, position)),
                             base, None, arguments.base, header_only=True)
        bodies = [body for body, _ in kept.paths] + [item_text(item, routed_wiring, net, arguments.routed)
                                                     for item in added]
        text = entry_text(base_entry.header, bodies)

        # Read the entry back: the kept wiring and the new paths, nothing else
        tokens_back = " ".join(text).split()
        back = read_net(tokens_back, 0, 0, "the spliced entry of " + name, routed_wiring)
        if collections.Counter(back.items) != collections.Counter(held.items) + collections.Counter(added):
            problems.append(f"net {name} reads back otherwise than its kept wiring and new paths")
            continue
        result[name] = text
        print(f"splice: {name} keeps {len(held.items)} shapes of the base and gains {len(added)}"
              + (f", less {split_pieces[name]} pieces of kept wires" if name in split_pieces else ""))
    print(f"splice: {len(result)} nets keep base wiring and gain shapes on "
          + (", ".join(f"{layer} {count}" for layer, count in sorted(new_layers.items())) or "no layer")
          + f"; {len(rerouted)} were routed anew: {', '.join(rerouted) or 'none'}")
    for name, layers in sorted(above.items()):
        problems.append(f"net {name} gains shapes on the held layers {', '.join(sorted(layers))}")
    return result


def entry_connections(words):
    found = []
    position = 2
    while words[position] == "(":
        end = words.index(")", position)
        found.append(tuple(words[position + 1:position + 3]))
        position = end + 1
    return collections.Counter(found)


def scratch_tap(arguments, scratch, scratch_sections, routed_nets, name, special_tokens):
    """Find the tap net and block pin of a changed net that the scratch layout held whole."""
    tap_name = f"{name}__tap"
    anchor = None
    if "PINS" in scratch_sections:
        for first, last, tokens in entries(scratch, scratch_sections["PINS"], arguments.scratch):
            if "NET" in tokens and tokens[tokens.index("NET") + 1] == tap_name:
                if anchor is not None:
                    raise DefError(f"{arguments.scratch}: tap net {tap_name} has two block pins")
                anchor = (tokens[1], pin_box(tokens, arguments.scratch, first))
    scratch_nets = {tokens[1]: tokens for _, _, tokens in entries(scratch, scratch_sections["NETS"], arguments.scratch)}
    if (anchor is None) != (tap_name not in scratch_nets):
        raise DefError(f"{arguments.scratch}: net {name} is held with {'a block pin' if anchor else 'a tap net'} "
                       f"but no {'tap net' if anchor else 'block pin'}")
    gained = None
    if anchor is not None:
        gained = entry_connections(scratch_nets[tap_name]) - collections.Counter([("PIN", anchor[0])])
    return {"name": tap_name, "anchor": anchor, "gained": gained, "routed": routed_nets.get(tap_name),
            "kept_connections": entry_connections(special_tokens)}


def pin_box(tokens, path, first):
    """The one rectangle of a block pin with one LAYER and a FIXED or PLACED point in orientation N."""
    if tokens.count("LAYER") != 1 or "PORT" in tokens:
        raise DefError(f"{path} line {first + 1}: block pin {tokens[1]} has other than one shape")
    position = tokens.index("LAYER")
    layer = tokens[position + 1]
    values = tokens[position + 2:position + 10]
    if values[0] != "(" or values[3:5] != [")", "("] or values[7] != ")":
        raise DefError(f"{path} line {first + 1}: cannot read the shape of block pin {tokens[1]}")
    x1, y1, x2, y2 = (int(value) for value in values[1:3] + values[5:7])
    for index, token in enumerate(tokens):
        if token in ("FIXED", "PLACED") and tokens[index - 1] == "+":
            x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            break
    else:
        raise DefError(f"{path} line {first + 1}: block pin {tokens[1]} is not placed")
    if orientation != "N":
        raise DefError(f"{path} line {first + 1}: block pin {tokens[1]} has the orientation {orientation}")
    return (layer, x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))


def splice_tap(arguments, name, tap, base, base_sections, base_entry, special_entry, scratch, scratch_sections, routed,
               routed_sections, technology, problems):
    """Return the entry of a changed net that was held whole: its kept base wiring byte for byte, and its tap
    net's routed paths after it.

    The kept paths are the base entry's paths whose shapes the scratch layout held, so every held shape
    must be found in them. The tap's paths may lie on no layer above the top layer, and must reach the
    block pin, which lies on a kept wire.
    """
    base_wiring = RegularWiring(technology, read_rules(base, base_sections, arguments.base),
                                read_def_vias(base, base_sections, arguments.base))
    routed_wiring = RegularWiring(technology, read_rules(routed, routed_sections, arguments.routed),
                                  read_def_vias(routed, routed_sections, arguments.routed))
    first, last, tokens = base_entry
    base_net = read_net(tokens, first, last, arguments.base, base_wiring)
    entry = KeptNet(base_net, base, base_wiring, arguments.base)
    held = collections.Counter(special_shapes(special_entry[2], arguments.scratch, special_entry[0]))
    bodies = []
    kept_items = []
    for body, items in entry.paths:
        probe = Net(name, first, last)
        probe.items = items
        shapes = collections.Counter(regular_shapes(probe))
        if not shapes - held:
            held -= shapes
            bodies.append(body)
            kept_items.extend(items)
    if held:
        problems.append(f"net {name} lost {sum(held.values())} held shapes, which no path of its base entry gives, "
                        f"first {next(iter(held))}")
        return None
    connections = entry_connections(tokens)
    gained = connections - tap["kept_connections"]
    added = []
    if tap["anchor"] is None:
        if gained:
            problems.append(f"net {name} gains pins but has no tap net in {arguments.scratch}")
            return None
    else:
        if tap["routed"] is None:
            problems.append(f"tap net {tap['name']} of {name} is not in {arguments.routed}")
            return None
        anchor_name, anchor = tap["anchor"]
        if tap["gained"] != gained:
            problems.append(f"tap net {tap['name']} joins other pins than the ones that {name} gained")
            return None
        routed_first, routed_last, routed_tokens = tap["routed"]
        if entry_connections(routed_tokens) != gained + collections.Counter([("PIN", anchor_name)]):
            problems.append(f"tap net {tap['name']} connects other pins in {arguments.routed} than in {arguments.scratch}")
            return None
        tap_net = read_net(routed_tokens, routed_first, routed_last, arguments.routed, routed_wiring)
        added = tap_net.items
        top = technology.order.index(arguments.top_layer) if arguments.top_layer else None
        above = sorted({rect[0] for item in added for rect in item_rects(item, routed_wiring, arguments.routed)
                        if rect[0] in (arguments.held or []) or (top is not None and technology.order.index(rect[0]) > top)})
        if above:
            problems.append(f"net {name} gains shapes on {', '.join(above)} through its tap")
        if not any(touching(rect, anchor) for item in added for rect in item_rects(item, routed_wiring, arguments.routed)):
            problems.append(f"tap net {tap['name']} of {name} does not reach its block pin {anchor_name} "
                            f"{anchor[0]} ( {anchor[1]} {anchor[2]} ) ( {anchor[3]} {anchor[4]} )")
            return None
        apart = unjoined(added, anchor, routed_wiring, arguments.routed)
        if apart:
            problems.append(f"net {name} gains {apart} tap paths that do not join its block pin")
        if not any(item[0] == "wire" and wire_box(item) == anchor for item in kept_items):
            problems.append(f"the block pin {anchor_name} of {name} is no kept wire of it")
        bodies.extend(item_text(item, routed_wiring, tap_net, arguments.routed) for item in added)
    text = entry_text(KeptNet(base_net, base, None, arguments.base, header_only=True).header, bodies)

    # Read the entry back: the kept wiring and the tap's paths, nothing else
    back = read_net(" ".join(text).split(), 0, 0, "the spliced entry of " + name, routed_wiring)
    if collections.Counter(back.items) != collections.Counter(kept_items) + collections.Counter(added) \
            or collections.Counter(back.connections) != connections:
        problems.append(f"net {name} reads back otherwise than its kept wiring and tap paths")
        return None
    layers = collections.Counter(rect[0] for item in added for rect in item_rects(item, routed_wiring, arguments.routed))
    print(f"splice: {name} was held whole, keeps {len(bodies) - len(added)} of {len(entry.paths)} paths of the base and "
          f"gains {len(added)} through {tap['name']}"
          + (" (" + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) + ")" if layers else ""))
    return text


def unjoined(items, anchor, wiring, path):
    """Count the items whose shapes do not reach the anchor through the shapes of the others."""
    shapes = [item_rects(item, wiring, path) for item in items]
    reached = [anchor]
    left = set(range(len(items)))
    grown = True
    while grown:
        grown = False
        for index in sorted(left):
            if any(touching(rect, other) for rect in shapes[index] for other in reached):
                reached.extend(shapes[index])
                left.discard(index)
                grown = True
    return len(left)


def tap_names_in(lines, taps):
    """The tap nets and block pins that a DEF still names."""
    names = {tap["name"] for tap in taps.values()} | {tap["anchor"][0] for tap in taps.values() if tap["anchor"]}
    found = set()
    for line in lines:
        if "__tap" in line or "eco_tap_anchor" in line:
            found.update(word for word in line.split() if word in names)
    return found


def covered(rect, rects):
    """Whether the union of rects covers rect, on its layer."""
    pieces = [rect[1:]]
    for other in rects:
        if other[0] != rect[0]:
            continue
        ox1, oy1, ox2, oy2 = other[1:]
        remaining = []
        for x1, y1, x2, y2 in pieces:
            if ox1 >= x2 or ox2 <= x1 or oy1 >= y2 or oy2 <= y1:
                remaining.append((x1, y1, x2, y2))
                continue
            if y1 < oy1:
                remaining.append((x1, y1, x2, oy1))
            if oy2 < y2:
                remaining.append((x1, oy2, x2, y2))
            low, high = max(y1, oy1), min(y2, oy2)
            if x1 < ox1:
                remaining.append((x1, low, ox1, high))
            if ox2 < x2:
                remaining.append((ox2, low, x2, high))
        pieces = remaining
        if not pieces:
            return True
    return not pieces


def splice(arguments):
    start_time = time.monotonic()
    base = read_lines(arguments.base)
    routed = read_lines(arguments.routed)
    base_sections = find_sections(base, arguments.base)
    routed_sections = find_sections(routed, arguments.routed)
    for path, sections in ((arguments.base, base_sections), (arguments.routed, routed_sections)):
        if "NETS" not in sections:
            raise DefError(f"{path} has no NETS section")

    # Find the changed nets' entries in both
    def net_entries(lines, section, path):
        found = {}
        for first, last, tokens in entries(lines, section, path):
            found[tokens[1]] = (first, last, tokens)
        return found
    base_nets = net_entries(base, base_sections["NETS"], arguments.base)
    routed_nets = net_entries(routed, routed_sections["NETS"], arguments.routed)
    changed = read_changed(arguments.nets)
    base_changed = match_changed(changed, base_nets, arguments.base)

    # Set apart the changed nets that the scratch layout held whole, with their taps
    held_changed = {}
    technology = None
    if arguments.scratch:
        scratch = read_lines(arguments.scratch)
        scratch_sections = find_sections(scratch, arguments.scratch)
        technology = read_lefs(arguments.lef, def_units(base, arguments.base))
        scratch_special = {tokens[1]: (first, last, tokens)
                           for first, last, tokens in entries(scratch, scratch_sections["SPECIALNETS"], arguments.scratch)}
        held_changed = {name: scratch_special[base_changed[name]] for name in changed
                        if base_changed[name] in scratch_special}
    routed_changed = match_changed([name for name in changed if name not in held_changed], routed_nets, arguments.routed)

    # Check connections, rules and vias of each routed entry
    base_vias = {tokens[1]: tokens for _, _, tokens in entries(base, base_sections["VIAS"], arguments.base)} \
        if "VIAS" in base_sections else {}
    routed_vias = {tokens[1]: tokens for _, _, tokens in entries(routed, routed_sections["VIAS"], arguments.routed)} \
        if "VIAS" in routed_sections else {}
    base_rules = {tokens[1] for _, _, tokens in entries(base, base_sections["NONDEFAULTRULES"], arguments.base)} \
        if "NONDEFAULTRULES" in base_sections else set()
    replacements = {}
    layers = collections.Counter()
    problems = []

    def check_entry(name, tokens):
        for index, token in enumerate(tokens):
            if token == "NONDEFAULTRULE" and tokens[index - 1] == "+" and tokens[index + 1] not in base_rules:
                problems.append(f"net {name} takes rule {tokens[index + 1]}, which {arguments.base} lacks")
            if (token in WIRING and tokens[index - 1] == "+") or token == "NEW":
                layers[tokens[index + 1]] += 1
            # A via name follows the point where it stands
            if tokens[index - 1] == ")" and token not in ("(", "NEW", "RECT", "MASK", "VIRTUAL", "+", ";") \
                    and token in routed_vias and base_vias.get(token) != routed_vias[token]:
                problems.append(f"net {name} uses via {token}, which {arguments.base} does not define alike")
        if "ROUTED" not in tokens and len(entry_connections(tokens)) > 1:
            problems.append(f"net {name} has no wiring in {arguments.routed}")

    for name in routed_changed:
        first, last, tokens = routed_nets[routed_changed[name]]
        base_first, base_last, base_tokens = base_nets[base_changed[name]]
        if entry_connections(tokens) != entry_connections(base_tokens):
            problems.append(f"net {name} connects other pins in {arguments.routed} than in {arguments.base}")
        check_entry(name, tokens)
        replacements[base_first] = (base_last, routed[first:last + 1])
    taps = {}
    if held_changed:
        held_names = {base_changed[name] for name in held_changed}
        # The router writes a held rectangle back as a wire of the same box
        def boxes(shapes):
            return collections.Counter((kind if kind == "via" else "box", shape, mask) for kind, shape, mask in shapes)
        routed_special = {tokens[1]: boxes(special_shapes(tokens, arguments.routed, first))
                          for first, last, tokens in entries(routed, routed_sections["SPECIALNETS"], arguments.routed)
                          if tokens[1] in held_names}
        for name, (first, last, tokens) in held_changed.items():
            if routed_special.get(base_changed[name]) != boxes(special_shapes(tokens, arguments.scratch, first)):
                problems.append(f"held net {name} has other shapes in {arguments.routed} than in {arguments.scratch}")
    for name, (first, last, tokens) in held_changed.items():
        tap = scratch_tap(arguments, scratch, scratch_sections, routed_nets, base_changed[name], tokens)
        taps[name] = tap
        if tap["routed"] is not None:
            check_entry(f"{name} (tap {tap['name']})", tap["routed"][2])
    if arguments.scratch and not problems:
        extended = extend_kept(arguments, base, base_sections, base_nets, base_changed, routed, routed_sections,
                               routed_nets, routed_changed, list(routed_changed), problems, scratch, scratch_sections,
                               technology)
        for name, text in extended.items():
            base_first, base_last, _ = base_nets[base_changed[name]]
            replacements[base_first] = (base_last, text)
        for name, tap in taps.items():
            text = splice_tap(arguments, name, tap, base, base_sections, base_nets[base_changed[name]], held_changed[name],
                              scratch, scratch_sections, routed, routed_sections, technology, problems)
            if text is not None:
                base_first, base_last, _ = base_nets[base_changed[name]]
                replacements[base_first] = (base_last, text)
    if problems:
        for problem in problems:
            print(f"splice: FAIL {problem}")
        return 1

    # Put the routed entries in place of the base's
    output = []
    index = 0
    while index < len(base):
        if index in replacements:
            last, text = replacements[index]
            output.extend(text)
            index = last + 1
        else:
            output.append(base[index])
            index += 1
    with open(arguments.out, "w", encoding="utf-8", errors="surrogateescape", newline="") as handle:
        handle.writelines(output)

    # Check that every other line is the base's, byte for byte
    replaced = {index for first, (last, _) in replacements.items() for index in range(first, last + 1)}
    kept = [line for index, line in enumerate(base) if index not in replaced]
    out_sections = find_sections(output, arguments.out)
    out_nets = net_entries(output, out_sections["NETS"], arguments.out)
    out_changed = match_changed(changed, out_nets, arguments.out)
    spliced = {index for name in changed
               for index in range(out_nets[out_changed[name]][0], out_nets[out_changed[name]][1] + 1)}
    others = [line for index, line in enumerate(output) if index not in spliced]
    if others != kept:
        print(f"splice: FAIL lines outside the changed nets differ from {arguments.base}")
        return 1
    left = tap_names_in(output, taps)
    if left:
        print(f"splice: FAIL {arguments.out} still names {', '.join(sorted(left))}")
        return 1
    print(f"splice: {len(changed)} changed nets taken from {arguments.routed}, wiring paths by layer: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    print(f"splice: wrote {arguments.out}, {len(output):,} lines, {len(kept):,} lines as in {arguments.base}, "
          f"in {time.monotonic() - start_time:.1f} s")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold every route but the changed nets' for an ECO route, and splice "
                                                 "the routed nets back")
    commands = parser.add_subparsers(dest="command", required=True)
    special_parser = commands.add_parser("special", help="write a DEF whose unchanged nets are special nets with "
                                                         "their shapes, and whose changed nets have no wiring")
    special_parser.add_argument("--def", dest="def_file", required=True)
    special_parser.add_argument("--nets", required=True, help="changed nets, one name a line")
    special_parser.add_argument("--lef", nargs="+", default=default_lefs(), help="technology LEF with layers and vias")
    special_parser.add_argument("--summary", help="table of the held shapes by layer, for the routing session")
    special_parser.add_argument("--base", help="base layout; changed nets that it has keep their wiring there, less "
                                               "the branches to pins that they lost")
    special_parser.add_argument("--cell-lef", nargs="+", default=[], help="cell LEFs with the pins, for --base")
    special_parser.add_argument("--held", nargs="+", help="layers whose trimmed shapes are named")
    special_parser.add_argument("--top-layer", help="top routing layer; a changed net with kept wiring above it is "
                                                    "held whole and gains its new pins through a tap net")
    special_parser.add_argument("--route-nets", help="nets for the router: the changed nets less the held ones, "
                                                     "and the tap nets")
    special_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice", help="take the changed nets' entries from the routed DEF into the base")
    splice_parser.add_argument("--base", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--scratch", help="the routed layout's start; its changed nets with wiring keep it "
                                                 "byte for byte, and gain the router's new paths")
    splice_parser.add_argument("--lef", nargs="+", default=default_lefs(), help="technology LEF, for --scratch")
    splice_parser.add_argument("--held", nargs="+", help="layers on which no changed net may gain a shape")
    splice_parser.add_argument("--top-layer", help="top routing layer, above which no tap net may add a shape")
    splice_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "special":
            return special(arguments)
        return splice(arguments)
    except (DefError, OSError) as error:
        print(f"{'held routes' if arguments.command == 'special' else 'splice'}: FAIL {error}")
        return 1
    except (IndexError, ValueError) as error:
        print(f"{'held routes' if arguments.command == 'special' else 'splice'}: FAIL cannot read the DEF: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
