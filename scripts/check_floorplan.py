#!/usr/bin/env python3
"""Floorplan and scan check of the placed xdn layout."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict


# Read settings

def read_settings(paths):
    """Return the 'set NAME VALUE' lines of Tcl settings files, a later file overriding an earlier one."""
    settings = {}
    for path in paths:
        settings.update(read_settings_file(path))
    return settings


def read_settings_file(path):
    """Return the 'set NAME VALUE' lines of one Tcl settings file, with braced lists split."""
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set (\w+) ", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            return settings
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end].split()
            position = end + 1
        else:
            end = text.index("\n", start)
            settings[match.group(1)] = text[start:end].strip()
            position = end


def number(settings, name):
    return float(settings[name])


# Densities of the channel and the rest of the core may differ by this much
channel_density_spread = 0.10

# Fill cells hold no logic and count toward no utilization or density
FILLER = re.compile(r"^sg13g2_(fill|decap)_")


def glob_to_regex(pattern):
    """Match names as the timer does: brackets are literal, * and ? are wildcards."""
    parts = [".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern]
    return re.compile("^" + "".join(parts) + "$")


# Read views

class Lef:
    def __init__(self, paths):
        self.size = {}
        self.pins = defaultdict(dict)
        self.signal_pin_y = defaultdict(list)
        self.grid = None
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        use = "SIGNAL"
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MANUFACTURINGGRID":
                self.grid = float(words[1])
            elif words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                self.pins[macro][pin] = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "RECT" and use == "SIGNAL":
                y1, y2 = float(words[2]), float(words[4])
                self.signal_pin_y[macro].append((y1 + y2) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None

    def area(self, master):
        width, height = self.size[master]
        return width * height

    def pins_low(self, master):
        """True if the macro's signal pins lie on its lower half in orientation N."""
        ys = self.signal_pin_y[master]
        return sum(ys) / len(ys) < self.size[master][1] / 2


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.label = path
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = [v / self.units for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.tracks = set(re.findall(r"^TRACKS \S+ \S+ DO \S+ STEP \S+ LAYER (\S+)", text, re.M))
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)((?: \+ [^;]*)?) ;", self.section(text, "COMPONENTS"), re.M):
            name, master, rest = match.groups()
            placement = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", rest)
            status, x, y, orient = placement.groups() if placement else (None,) * 4
            place = (int(x) / self.units, int(y) / self.units) if status else None
            self.components[name] = (master, status, place, orient)
        self.pins = {}
        for block in self.statements(self.section(text, "PINS")):
            name = block.split()[1]
            layers = re.findall(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
            special = "+ SPECIAL" in block
            direction = re.search(r"\+ DIRECTION (\S+)", block)
            self.pins[name] = {
                "layers": layers,
                "place": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                "special": special,
                "direction": direction.group(1) if direction else None,
            }
        self.blockages = []
        for match in re.finditer(r"PLACEMENT \+ PARTIAL (\S+) RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                 self.section(text, "BLOCKAGES")):
            density, *box = match.groups()
            self.blockages.append((float(density), [int(v) / self.units for v in box]))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", self.section(text, "SPECIALNETS")))
        self.net_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", self.section(text, "\nNETS")))
        self.nets = {}
        for block in self.statements(self.section(text, "\nNETS")):
            name = block.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])

    @staticmethod
    def section(text, name):
        start = text.find(name + " ")
        if start < 0:
            return ""
        return text[start:text.index("END " + name.strip(), start)]

    @staticmethod
    def statements(section):
        body = section.split(";", 1)[1] if ";" in section else ""
        return [s.strip() for s in body.split(";") if s.strip().startswith("-")]

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows))


# Report results

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def box_of(place, size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pins_face_up(lef, master, orient):
    low = lef.pins_low(master)
    flipped = orient in ("S", "FS")
    return low == flipped


# Check the floorplan

def check_floorplan(report, settings, lef, floorplan, placed, row_height):
    core = floorplan.core()
    core_width, core_height = core[2] - core[0], core[3] + row_height - core[1]
    core_box = (core[0], core[1], core[2], core[1] + core_height)
    print(f"Core {core_width:.2f} x {core_height:.2f} um from the rows of the floorplan")

    # Frozen outline
    for def_file in (floorplan, placed):
        width, height = def_file.die[2] - def_file.die[0], def_file.die[3] - def_file.die[1]
        frozen = (number(settings, "die_width"), number(settings, "die_height"))
        report.check(f"outline of {def_file.label}", abs(width - frozen[0]) < 0.005 and abs(height - frozen[1]) < 0.005,
                     f"die {width:.2f} x {height:.2f} um against the frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")

    # Utilization with scan flops, before any buffer of placement
    macros = {n: c for n, c in floorplan.components.items() if c[0].startswith("RM_IHPSG13")}
    cells = {n: c for n, c in floorplan.components.items() if n not in macros}
    cell_area = sum(lef.area(c[0]) for c in cells.values())
    macro_area = sum(lef.area(c[0]) for c in macros.values())
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = number(settings, "core_utilization")
    report.check("starting utilization", abs(utilization - target) <= 0.005,
                 f"{100 * utilization:.2f}% against {100 * target:.1f}% +- 0.5 (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")

    placed_cells = sum(lef.area(c[0]) for n, c in placed.components.items()
                       if not c[0].startswith("RM_IHPSG13") and not FILLER.match(c[0]))
    fillers = sum(1 for c in placed.components.values() if FILLER.match(c[0]))
    print(f"Placed utilization {100 * (placed_cells + macro_area) / (core_width * core_height):.2f}% "
          f"(cells {placed_cells:.0f} um2 without {fillers} fill cells; reported, not judged)")
    print(f"FIGURE utilization_start_pct {100 * utilization:.2f}")
    print(f"FIGURE utilization_placed_pct {100 * (placed_cells + macro_area) / (core_width * core_height):.2f}")

    aspect = core_width / core_height
    report.check("aspect ratio", abs(aspect - number(settings, "core_aspect")) <= 0.01,
                 f"{aspect:.3f} against {number(settings, 'core_aspect')}")
    print(f"FIGURE aspect_ratio {aspect:.3f}")

    # Macros by role
    boxes = {}
    for name, (master, status, place, orient) in placed.components.items():
        if master.startswith("RM_IHPSG13"):
            report.check(f"macro {name} fixed", status == "FIXED" and place is not None, f"{status} {orient}")
            boxes[name] = box_of(place, lef.size[master], orient)
            inside = (boxes[name][0] >= core_box[0] - 1e-6 and boxes[name][1] >= core_box[1] - 1e-6 and
                      boxes[name][2] <= core_box[2] + 1e-6 and boxes[name][3] <= core_box[3] + 1e-6)
            report.check(f"macro {name} inside the core", inside, "")
            steps = [v / lef.grid for v in place]
            report.check(f"macro {name} on the grid", all(abs(v - round(v)) < 1e-6 for v in steps) and orient in ("N", "S", "FN", "FS"),
                         f"({place[0]:.3f}, {place[1]:.3f}), orientation {orient}, grid {lef.grid} um")
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlaps(boxes[a], boxes[b]):
                report.check("macros apart", False, f"{a} overlaps {b}")

    banks = [n for n in names if placed.components[n][0] == settings["coef_master"]]
    buffers = [n for n in names if placed.components[n][0] == settings["line_buffer_master"]]
    report.check("macro count", len(banks) == 4 and len(buffers) == 2,
                 f"{len(banks)} coefficient banks, {len(buffers)} line buffers")
    if len(banks) != 4 or len(buffers) != 2:
        return

    lower = sorted((n for n in banks if boxes[n][1] < core_box[1] + core_height / 2), key=lambda n: boxes[n][0])
    upper = sorted((n for n in banks if n not in lower), key=lambda n: boxes[n][0])
    report.check("banks in two rows", len(lower) == 2 and len(upper) == 2,
                 f"lower {', '.join(lower)}; upper {', '.join(upper)}")
    if len(lower) != 2 or len(upper) != 2:
        return
    for name in lower + upper:
        master, _, _, orient = placed.components[name]
        up = pins_face_up(lef, master, orient)
        report.check(f"bank {name} faces the channel", up == (name in lower),
                     f"orientation {orient}, pins {'up' if up else 'down'}")

    spine_least = 80.0
    for pair in (lower, upper):
        spine = boxes[pair[1]][0] - boxes[pair[0]][2]
        report.check("spine", spine >= max(spine_least, number(settings, "spine_width") - 1.0),
                     f"{spine:.2f} um between {pair[0]} and {pair[1]}")

    # Channel height from the cells of its units at the free core's density
    halo = number(settings, "macro_halo")
    channel = min(boxes[n][1] for n in upper) - max(boxes[n][3] for n in lower)
    units = [glob_to_regex(p) for p in settings["channel_units"]]
    content = sum(lef.area(c[0]) for n, c in cells.items() if any(r.match(n) for r in units))
    free = core_width * core_height - sum((b[2] - b[0] + 2 * halo) * (b[3] - b[1] + 2 * halo) for b in boxes.values())
    needed = content / (core_width * cell_area / free) + 2 * halo
    report.check("channel height", channel >= needed - row_height,
                 f"{channel:.2f} um for {content:.0f} um2 of contents ({needed:.2f} um needed)")

    for name in buffers:
        master, _, _, orient = placed.components[name]
        if "dwt_fwd" in name:
            report.check(f"forward line buffer {name}", abs(boxes[name][1] - core_box[1]) < 0.01 and pins_face_up(lef, master, orient),
                         f"bottom {boxes[name][1]:.2f} um, orientation {orient}")
        elif "dwt_inv" in name:
            report.check(f"inverse line buffer {name}", abs(boxes[name][3] - core_box[3]) < 0.01 and not pins_face_up(lef, master, orient),
                         f"top {boxes[name][3]:.2f} um, orientation {orient}")
        else:
            report.check(f"line buffer {name}", False, "neither forward nor inverse")

    # Halos
    grown = {n: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for n, b in boxes.items()}
    intruders = []
    for name, (master, status, place, orient) in placed.components.items():
        if master.startswith("RM_IHPSG13") or place is None:
            continue
        cell = box_of(place, lef.size[master], orient)
        for macro, box in grown.items():
            if overlaps(cell, box):
                intruders.append(f"{name} in the halo of {macro}")
    report.check("macro halos", not intruders, f"{len(intruders)} cells inside {halo} um halos" +
                 (f", first {intruders[0]}" if intruders else ""))
    rows_in_halo = [r for r in floorplan.rows for box in grown.values()
                    if overlaps((r[0], r[1], r[2], r[1] + row_height), box)]
    report.check("rows clear of halos", not rows_in_halo, f"{len(rows_in_halo)} rows cross a halo")

    # Channel density against the bands
    channel_box = (core_box[0], max(grown[n][3] for n in lower), core_box[2], min(grown[n][1] for n in upper))
    channel_area = cell_area_in(placed, lef, channel_box)
    channel_size = (channel_box[2] - channel_box[0]) * (channel_box[3] - channel_box[1])
    channel_density = channel_area / channel_size
    band_density = (placed_cells - channel_area) / (free - channel_size)
    report.check("channel density", abs(channel_density - band_density) <= channel_density_spread,
                 f"{100 * channel_density:.1f}% in the channel, {100 * band_density:.1f}% elsewhere")


def cell_area_in(design, lef, box):
    area = 0.0
    for master, status, place, orient in design.components.values():
        if master.startswith("RM_IHPSG13") or FILLER.match(master) or place is None:
            continue
        cell = box_of(place, lef.size[master], orient)
        if box[0] <= (cell[0] + cell[2]) / 2 < box[2] and box[1] <= (cell[1] + cell[3]) / 2 < box[3]:
            area += lef.area(master)
    return area


# Check pins and layers

def check_pins(report, settings, placed, limits):
    die = placed.die
    sides = {"west": settings["west_pins"], "east": settings["east_pins"], "south": settings["south_pins"]}
    expected = {}
    for side, patterns in sides.items():
        for pattern in patterns:
            regex = glob_to_regex(pattern)
            for name in placed.pins:
                if regex.match(name):
                    expected[name] = side
    wrong = []
    for name, pin in placed.pins.items():
        if pin["special"]:
            continue
        if name not in expected:
            wrong.append(f"{name} has no side")
            continue
        x, y = pin["place"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if side != expected[name]:
            wrong.append(f"{name} on the {side} side")
    signal_pins = sum(1 for p in placed.pins.values() if not p["special"])
    report.check("pin sides", not wrong, f"{signal_pins} pins" + (f", {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))

    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    signal_allowed = {f"Metal{i}" for i in range(1, int(top[-1]) + 1)}
    supply_allowed = signal_allowed | {top_supply}
    pin_layers = {layer for p in placed.pins.values() if not p["special"] for layer in p["layers"]}
    supply_pin_layers = {layer for p in placed.pins.values() if p["special"] for layer in p["layers"]}
    report.check("signal pin layers", pin_layers <= signal_allowed, ", ".join(sorted(pin_layers)))
    report.check("supply pins", supply_pin_layers == {top_supply}, ", ".join(sorted(supply_pin_layers)) or "none")
    report.check("supply layers", placed.special_layers <= supply_allowed, ", ".join(sorted(placed.special_layers)))
    report.check("signal layers", placed.net_layers <= signal_allowed, ", ".join(sorted(placed.net_layers)) or "not routed yet")
    low, high = settings["signal_layers"].split("-")
    report.check("router layer setting", high in signal_allowed and low in signal_allowed, settings["signal_layers"])
    everything = placed.special_layers | placed.net_layers | pin_layers | supply_pin_layers | placed.tracks
    report.check("nothing on TopMetal2", not any("TopMetal2" in v or "TopVia2" in v for v in everything), "")


# Check scan

def check_scan(report, settings, lef, placed):
    pairs = settings["scan_cells"]
    twins = dict(zip(pairs[0::2], pairs[1::2]))
    scan_masters = set(twins.values())
    excluded = [glob_to_regex(p) for p in settings["scan_excluded"]]
    flops = {n: c[0] for n, c in placed.components.items() if c[0] in twins or c[0] in scan_masters}
    plain = sorted(n for n, m in flops.items() if m in twins)
    scanned = {n for n, m in flops.items() if m in scan_masters}
    kept = sorted(n for n in flops if any(r.match(n) for r in excluded))
    report.check("scan flops", set(plain) == set(kept) and len(kept) == len(settings["scan_excluded"]),
                 f"{len(scanned)} scan flops, plain flops {', '.join(plain) or 'none'}")

    # Index the nets by pin
    net_of = {}
    loads = defaultdict(list)
    for net, terms in placed.nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if placed.pins.get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append((inst, pin))
            elif lef.pins.get(placed.components[inst][0], {}).get(pin) == "INPUT":
                loads[net].append((inst, pin))

    def repeater_output(inst):
        """The output pin and inversion of a buffer, delay cell or inverter, else None."""
        master = placed.components[inst][0]
        if re.match(r"sg13g2_(buf_|dlygate|inv_)", master) is None:
            return None
        output = [p for p, d in lef.pins[master].items() if d == "OUTPUT"][0]
        return output, master.startswith("sg13g2_inv_")

    def reach(net, wanted):
        """Pins named wanted and output ports that a net reaches through repeaters, with their inversion."""
        found, queue, seen = [], [(net, False)], set()
        while queue:
            current, inverted = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    found.append(("PIN", pin, inverted))
                elif pin == wanted and inst in scanned:
                    found.append((inst, pin, inverted))
                elif repeater_output(inst):
                    output, inverting = repeater_output(inst)
                    queue.append((net_of.get((inst, output)), inverted != inverting))
        return found

    # Trace each chain
    chains = int(settings["scan_chains"])
    lengths, members, problems = [], set(), []
    for index in range(chains):
        port = f"scan_in[{index}]"
        net = net_of.get(("PIN", port))
        chain, ends = [], None
        inversions = 0
        while net is not None:
            links = [l for l in reach(net, "SCD") if l[0] != "PIN" or l[1].startswith("scan_out")]
            flop_links = [l for l in links if l[0] != "PIN"]
            port_links = [l for l in links if l[0] == "PIN"]
            if len(flop_links) == 1 and not port_links:
                flop = flop_links[0][0]
                if flop in members or flop in chain:
                    problems.append(f"{flop} appears twice")
                    break
                chain.append(flop)
                inversions += flop_links[0][2]
                net = net_of.get((flop, "Q"))
            elif port_links and not flop_links:
                ends = port_links[0][1]
                inversions += port_links[0][2]
                break
            else:
                problems.append(f"chain {index} forks or stops after {len(chain)} flops")
                break
        if ends != f"scan_out[{index}]":
            problems.append(f"chain from {port} ends at {ends}")
        if chain and any(r.match(chain[-1]) for r in excluded):
            problems.append(f"chain {index} ends on the synchronizer flop {chain[-1]}")
        members.update(chain)
        lengths.append(len(chain))
        print(f"Scan chain {index}: {len(chain)} flops, {port} to {ends}, {inversions} inverting links")
    report.check("scan chains", not problems, f"{chains} chains" + (f", {problems[0]}" if problems else ""))
    report.check("chain balance", lengths and max(lengths) - min(lengths) <= 1,
                 f"{min(lengths)} to {max(lengths)} flops")
    report.check("every scan flop in a chain", members == scanned,
                 f"{len(members)} of {len(scanned)}")
    synchronizers = [n for n in members if any(r.match(n) for r in excluded)]
    report.check("synchronizer flops outside the chains", not synchronizers, ", ".join(synchronizers) or "none")

    # Scan enable reaches every scan flop
    enables = [(l[0], l[2]) for l in reach(net_of.get(("PIN", "scan_en")), "SCE") if l[0] != "PIN"]
    enabled = {inst for inst, inverted in enables if not inverted}
    inverted = {inst for inst, inverted in enables if inverted}
    report.check("scan enable", scanned <= enabled and not inverted,
                 f"{len(scanned & enabled)} of {len(scanned)} scan flops, {len(inverted)} inverted")


# Check the spare cell islands

SPARE = re.compile(r"^spare_([a-z0-9]+)_")


def tcl_list(text):
    """Split a Tcl list whose elements may be braced."""
    items, depth, word = [], 0, ""
    for char in text + " ":
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                items.append(word)
                word = ""
                continue
        if char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    return items


def island_mix(settings, name):
    """Count of each master that an island of the settings holds, ties aside."""
    items = settings[name]
    return {items[index]: int(items[index + 1]) for index in range(0, len(items), 2)}


def check_spares(report, settings, lef, placed, core_area):
    grid_mix = island_mix(settings, "spare_island_cells")
    flop_islands = tcl_list(" ".join(settings["spare_flop_islands"]))[0::2]
    flop_mix = island_mix(settings, "spare_flop_island_cells")
    tie = settings["spare_tie_cell"]
    islands = defaultdict(list)
    for name, (master, status, place, orient) in placed.components.items():
        match = SPARE.match(name)
        if match:
            islands[match.group(1)].append((master, box_of(place, lef.size[master], orient)))
    spare_count = sum(len(cells) for cells in islands.values())
    spare_area = sum(lef.area(master) for cells in islands.values() for master, _ in cells)
    cell_area = sum(lef.area(c[0]) for c in placed.components.values()
                    if not c[0].startswith("RM_IHPSG13") and not FILLER.match(c[0]))
    print(f"Spare cells: {spare_count} in {len(islands)} islands, {spare_area:.0f} um2, "
          f"{100 * spare_area / core_area:.2f}% of the core and {100 * spare_area / cell_area:.2f}% of the cell area")
    print(f"FIGURE spare_cells {spare_count}")
    print(f"FIGURE spare_area_um2 {spare_area:.0f}")
    print(f"FIGURE spare_core_pct {100 * spare_area / core_area:.2f}")

    # Each island holds its mix
    wrong = []
    for island, cells in sorted(islands.items()):
        mix = flop_mix if island in flop_islands else grid_mix
        found = defaultdict(int)
        for master, _ in cells:
            found[master] += 1
        ties = found.pop(tie, 0)
        if dict(found) != mix or ties == 0:
            wrong.append(island)
    grid_islands = [island for island in islands if island not in flop_islands]
    missing = [island for island in flop_islands if island not in islands]
    report.check("spare islands", not wrong and not missing and grid_islands,
                 f"{len(grid_islands)} grid islands and {len(islands) - len(grid_islands)} flop islands"
                 + (f", {', '.join(wrong)} not of their mix" if wrong else "")
                 + (f", {', '.join(missing)} missing" if missing else ""))

    # Every standard cell lies within reach of a grid island, which holds every spare type
    boxes = [(min(b[0] for _, b in islands[i]), min(b[1] for _, b in islands[i]),
              max(b[2] for _, b in islands[i]), max(b[3] for _, b in islands[i])) for i in grid_islands]
    reach = number(settings, "spare_reach")
    worst, worst_cell = 0.0, None
    for name, (master, status, place, orient) in placed.components.items():
        if SPARE.match(name) or master.startswith("RM_IHPSG13") or FILLER.match(master) or place is None:
            continue
        width, height = lef.size[master]
        x, y = place[0] + width / 2, place[1] + height / 2
        nearest = min((max(b[0] - x, 0, x - b[2]) ** 2 + max(b[1] - y, 0, y - b[3]) ** 2) ** 0.5 for b in boxes) \
            if boxes else float("inf")
        if nearest > worst:
            worst, worst_cell = nearest, name
    report.check("spare reach", worst <= reach,
                 f"largest distance from a standard cell to a grid island {worst:.1f} um ({worst_cell}), aim {reach:.0f} um")
    print(f"FIGURE spare_reach_um {worst:.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True, help="layout settings, a configuration's own file last")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    print(f"Reading {len(args.lef)} LEF files")
    lef = Lef(args.lef)
    print(f"Reading {args.floorplan}")
    floorplan = Def(args.floorplan)
    print(f"Reading {args.placed}")
    placed = Def(args.placed)
    row_height = lef.size[next(iter(c[0] for c in floorplan.components.values() if c[0].startswith("sg13g2")))][1]

    report = Report()
    check_floorplan(report, settings, lef, floorplan, placed, row_height)
    check_pins(report, settings, placed, limits)
    check_scan(report, settings, lef, placed)
    if "spare_island_cells" in settings:
        core = floorplan.core()
        check_spares(report, settings, lef, placed, (core[2] - core[0]) * (core[3] + row_height - core[1]))
    if report.failures:
        print(f"Floorplan check failed: {report.failures} failures")
        return 1
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
