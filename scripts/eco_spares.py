#!/usr/bin/env python3
"""Map an ECO plan onto the spare cells of a layout"""

import argparse
import json
import re
import sys
import time

START = time.time()

# Functions that the spares can build
# Each plan cell type is built from spare types, given as steps of (spare type, {spare pin: source}, output).
# A source is a pin of the plan cell or an inner net of the decomposition, named "@n". The last step
# drives the plan cell's output.
SPARE_PINS = {
    "inv": (["A"], "Y"),
    "buf": (["A"], "X"),
    "dlygate4sd3": (["A"], "X"),
    "nand2": (["A", "B"], "Y"),
    "nor2": (["A", "B"], "Y"),
    "and2": (["A", "B"], "X"),
    "or2": (["A", "B"], "X"),
    "xor2": (["A", "B"], "X"),
    "xnor2": (["A", "B"], "Y"),
    "mux2": (["A0", "A1", "S"], "X"),
    "a21oi": (["A1", "A2", "B1"], "Y"),
    "o21ai": (["A1", "A2", "B1"], "Y"),
}
DECOMPOSITIONS = {
    "inv": [("inv", {"A": "A"})],
    "buf": [("buf", {"A": "A"})],
    "dlygate4sd3": [("dlygate4sd3", {"A": "A"})],
    "nand2": [("nand2", {"A": "A", "B": "B"})],
    "nor2": [("nor2", {"A": "A", "B": "B"})],
    "and2": [("and2", {"A": "A", "B": "B"})],
    "or2": [("or2", {"A": "A", "B": "B"})],
    "xor2": [("xor2", {"A": "A", "B": "B"})],
    "xnor2": [("xnor2", {"A": "A", "B": "B"})],
    "mux2": [("mux2", {"A0": "A0", "A1": "A1", "S": "S"})],
    "a21oi": [("a21oi", {"A1": "A1", "A2": "A2", "B1": "B1"})],
    "o21ai": [("o21ai", {"A1": "A1", "A2": "A2", "B1": "B1"})],
    "nor2b": [("inv", {"A": "B_N"}), ("nor2", {"A": "A", "B": "@0"})],
    "nand2b": [("inv", {"A": "A_N"}), ("nand2", {"A": "@0", "B": "B"})],
    "a22oi": [("nand2", {"A": "A1", "B": "A2"}), ("nand2", {"A": "B1", "B": "B2"}),
              ("and2", {"A": "@0", "B": "@1"})],
    "a21o": [("and2", {"A": "A1", "B": "A2"}), ("or2", {"A": "@0", "B": "B1"})],
    "a22o": [("nand2", {"A": "A1", "B": "A2"}), ("nand2", {"A": "B1", "B": "B2"}),
             ("nand2", {"A": "@0", "B": "@1"})],
    "a221oi": [("nand2", {"A": "A1", "B": "A2"}), ("nand2", {"A": "B1", "B": "B2"}),
               ("nand2", {"A": "@0", "B": "@1"}), ("nor2", {"A": "@2", "B": "C1"})],
    "o22ai": [("or2", {"A": "A1", "B": "A2"}), ("or2", {"A": "B1", "B": "B2"}),
              ("nand2", {"A": "@0", "B": "@1"})],
    "o21a": [("or2", {"A": "A1", "B": "A2"}), ("and2", {"A": "@0", "B": "B1"})],
    "and3": [("and2", {"A": "A", "B": "B"}), ("and2", {"A": "@0", "B": "C"})],
    "or3": [("or2", {"A": "A", "B": "B"}), ("or2", {"A": "@0", "B": "C"})],
    "nand3": [("and2", {"A": "A", "B": "B"}), ("nand2", {"A": "@0", "B": "C"})],
    "nor3": [("or2", {"A": "A", "B": "B"}), ("nor2", {"A": "@0", "B": "C"})],
}
FLOP_PINS = {"D": "D", "Q": "Q"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


class MapError(Exception):
    pass


def progress(text):
    print(f"eco spares: [{time.time() - START:5.1f} s] {text}", flush=True)


def kind_of(master):
    name = re.sub(r"^sg13g2_", "", master)
    return re.sub(r"_[0-9]+$", "", name)


def unescape(name):
    return name.replace("\\", "")


# Layout

def read_def(path):
    """Return components {name: (master, x, y, status)}, nets {name: [(inst, pin)]} and the pin list of each inst."""
    components = {}
    nets = {}
    pins = {}
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            entry += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, entry = entry.strip(), ""
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    if re.match(r"- \S+ \S+ .*\+ UNPLACED", text):
                        continue
                    raise MapError(f"{path}: cannot read component: {text[:120]}")
                name = unescape(match.group(1))
                components[name] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(3))
            else:
                match = re.match(r"- (\S+)((?: \( \S+ \S+ \))*)", text)
                if not match:
                    raise MapError(f"{path}: cannot read net: {text[:120]}")
                name = unescape(match.group(1))
                connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                nets[name] = [(unescape(inst), pin) for inst, pin in connections]
                for inst, pin in nets[name]:
                    pins.setdefault(inst, {})[pin] = name
    if not components or not nets:
        raise MapError(f"{path}: no COMPONENTS or NETS section")
    return components, nets, pins


class Spares:
    def __init__(self, components, nets, pins, pattern):
        self.components = components
        self.nets = nets
        self.pins = pins
        self.free = {}
        self.island = {}
        for name, (master, x, y, _) in components.items():
            match = re.fullmatch(pattern, name)
            if not match:
                continue
            self.island[name] = match.group(1)
            kind = kind_of(master)
            if kind == "tielo" or kind == "tiehi":
                continue
            if kind == "sdfrbp":
                # A flop whose output leaves the block at a scan port keeps its place in the chain only
                q_net = pins.get(name, {}).get("Q")
                if q_net is None or any(inst == "PIN" for inst, _ in nets.get(q_net, [])):
                    continue
                kind = "flop"
            self.free.setdefault(kind, []).append(name)
        self.count = {kind: len(names) for kind, names in self.free.items()}

    def place(self, name):
        _, x, y, _ = self.components[name]
        return x, y


# Mapping

class Mapper:
    def __init__(self, plan, spares, prefix, base_nets):
        self.plan = plan
        self.spares = spares
        self.prefix = prefix
        self.base_nets = base_nets
        self.cells = []
        self.rename = {}
        self.pin_map = {}

    def net_name(self, plan_net):
        """Give a new register's output the RTL name that it carries, and keep the plan's name for others."""
        return self.rename.get(plan_net, plan_net)

    def build(self):
        """Turn the plan's flops and gates into spare cells with their connections."""
        new_nets = set(self.plan["new_nets"])
        for flop in self.plan["flops"]:
            if flop.get("gated_by"):
                raise MapError(f"flop {flop['name']} is clock-gated, which a spare on the free clock cannot be")
            pins = flop["pins"]
            if "D" not in pins or "Q" not in pins:
                raise MapError(f"flop {flop['name']} of type {flop['master']} has no D or Q")
            rtl = flop["name"].split("$")[0]
            if pins["Q"] != self.prefix + rtl or rtl in self.base_nets:
                raise MapError(f"flop {flop['name']} drives {pins['Q']}, not a new net named as its register")
            self.rename[pins["Q"]] = rtl
            self.cells.append({"kind": "flop", "plan": flop["name"], "rtl": rtl,
                               "inputs": {"D": pins["D"]}, "output": pins["Q"], "output_pin": "Q"})
            self.pin_map[(flop["name"], "D")] = (len(self.cells) - 1, "D")
            self.pin_map[(flop["name"], "RESET_B")] = (len(self.cells) - 1, "RESET_B")
        for gate in self.plan["gates"]:
            kind = kind_of(gate["master"])
            steps = DECOMPOSITIONS.get(kind)
            if steps is None:
                raise MapError(f"no spare decomposition for {gate['master']} ({gate['name']})")
            pins = gate["pins"]
            outputs = [pin for pin in pins if pin in OUTPUT_PINS]
            if len(outputs) != 1:
                raise MapError(f"gate {gate['name']} has outputs {outputs}")
            inner = []
            for index, (spare_kind, connections) in enumerate(steps):
                last = index == len(steps) - 1
                output = pins[outputs[0]] if last else f"{pins[outputs[0]]}_step{index}"
                if not last:
                    new_nets.add(output)
                inputs = {}
                for spare_pin, source in connections.items():
                    if source.startswith("@"):
                        inputs[spare_pin] = inner[int(source[1:])]
                    else:
                        if source not in pins:
                            raise MapError(f"gate {gate['name']} of type {gate['master']} has no pin {source}")
                        inputs[spare_pin] = pins[source]
                        self.pin_map[(gate["name"], source)] = (len(self.cells), spare_pin)
                inner.append(output)
                rtl = re.sub(r"\$.*", "", gate["name"])
                self.cells.append({"kind": spare_kind, "plan": gate["name"], "rtl": rtl, "inputs": inputs,
                                   "output": output, "output_pin": SPARE_PINS[spare_kind][1]})
        if self.plan.get("ties"):
            raise MapError("the plan needs tie cells, which the spare islands give only as tie-low nets")
        self.new_nets = new_nets

    def assign(self):
        """Give each cell a free spare of its type, then move cells while the wire length falls."""
        spares = self.spares
        free = {kind: list(names) for kind, names in spares.free.items()}
        needed = {}
        for cell in self.cells:
            needed[cell["kind"]] = needed.get(cell["kind"], 0) + 1
        for kind, count in needed.items():
            if count > len(free.get(kind, [])):
                raise MapError(f"{count} spare {kind} cells needed, {len(free.get(kind, []))} free")

        # Pin places of the layout's nets
        base_points = {}
        for net, connections in spares.nets.items():
            points = []
            for inst, _ in connections:
                if inst in spares.components and not inst.startswith("spare_"):
                    points.append(spares.place(inst)[:2])
            base_points[net] = points

        nets_of = {}
        for index, cell in enumerate(self.cells):
            for net in list(cell["inputs"].values()) + [cell["output"]]:
                nets_of.setdefault(net, []).append(index)
        self.assignment = [None] * len(self.cells)

        def length(net):
            points = list(base_points.get(net, []))
            for index in nets_of.get(net, []):
                if self.assignment[index] is not None:
                    points.append(spares.place(self.assignment[index]))
            if len(points) < 2:
                return 0
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            return max(xs) - min(xs) + max(ys) - min(ys)

        def cost(index):
            cell = self.cells[index]
            return sum(length(net) for net in set(list(cell["inputs"].values()) + [cell["output"]]))

        # Place the cells with most fixed neighbours first, each on the spare that adds the least wire
        def anchored(index):
            cell = self.cells[index]
            return -sum(len(base_points.get(net, [])) for net in list(cell["inputs"].values()) + [cell["output"]])

        for index in sorted(range(len(self.cells)), key=anchored):
            kind = self.cells[index]["kind"]
            best = None
            for name in free[kind]:
                self.assignment[index] = name
                value = cost(index)
                if best is None or value < best[0]:
                    best = (value, name)
            self.assignment[index] = best[1]
            free[kind].remove(best[1])

        # Swap each cell onto a free spare or another cell's spare of its type while that saves wire
        for sweep in range(20):
            moved = 0
            for index, cell in enumerate(self.cells):
                kind = cell["kind"]
                current = cost(index)
                for name in list(free[kind]):
                    old = self.assignment[index]
                    self.assignment[index] = name
                    value = cost(index)
                    if value < current:
                        free[kind].remove(name)
                        free[kind].append(old)
                        current = value
                        moved += 1
                    else:
                        self.assignment[index] = old
            if moved == 0:
                break
        self.free_after = free
        self.wire = sum(length(net) for net in nets_of)

    def edits(self):
        """Return the layout's edits: spare pins to connect, output nets to rename or make, base pins to rewire."""
        spares = self.spares
        cells = []
        for index, cell in enumerate(self.cells):
            instance = self.assignment[index]
            connect = {pin: self.net_name(net) for pin, net in cell["inputs"].items()}
            output = self.net_name(cell["output"])
            entry = {"instance": instance, "master": spares.components[instance][0], "kind": cell["kind"],
                     "plan": cell["plan"], "rtl": cell["rtl"], "connect": connect,
                     "output_pin": cell["output_pin"], "output_net": output}
            if cell["kind"] == "flop":
                entry["rename_from"] = spares.pins[instance]["Q"]
            cells.append(entry)
        rewire = [{"inst": change["inst"], "pin": change["pin"], "net": self.net_name(change["net"])}
                  for change in self.plan["rewire"]]
        return cells, rewire

    def ties(self, cells):
        """Map the plan's tied pins onto the spare pins that now carry them."""
        ties = []
        for tie in self.plan["tie_low"]:
            key = (tie["inst"], tie["pin"])
            if key not in self.pin_map:
                raise MapError(f"tied pin {tie['inst']}/{tie['pin']} of the plan has no spare pin")
            index, pin = self.pin_map[key]
            ties.append({"inst": cells[index]["instance"], "pin": pin, "value": 0,
                         "plan": f"{tie['inst']}/{tie['pin']}"})
        return ties


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise MapError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_edits(cells, rewire, mapper, changed):
    lines = ["# ECO edits on spare cells, written by scripts/eco_spares.py", "", "set edit_cells {"]
    for cell in cells:
        connect = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(cell["connect"].items()))
        lines.append(f"    {{{cell['instance']} {cell['output_pin']} {tcl_word(cell['output_net'])} "
                     f"{tcl_word(cell.get('rename_from', ''))} {{{connect}}}}}")
    lines.append("}")
    lines.append("set edit_rewire {")
    for change in rewire:
        lines.append(f"    {{{tcl_word(change['inst'])} {change['pin']} {tcl_word(change['net'])}}}")
    lines.append("}")
    lines.append("set edit_changed_nets {")
    for net in changed:
        lines.append(f"    {tcl_word(net)}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def write_report(path, args, spares, mapper, cells, rewire, ties, changed):
    lines = [f"ECO on spare cells of {args.layout}", f"from the plan {args.plan}", ""]
    lines.append(f"Spares used: {len(cells)} cells, {mapper.wire / 1000:.1f} um of bounding-box wire on their nets")
    for cell in cells:
        x, y = spares.place(cell["instance"])
        lines.append(f"  {cell['instance']:<24} {cell['master']:<22} ({x / 1000:8.1f}, {y / 1000:8.1f})  "
                     f"{cell['output_pin']} -> {cell['output_net']}  for {cell['plan']}")
    lines.append("")
    lines.append("Base pins rewired:")
    for change in rewire:
        lines.append(f"  {change['inst']}/{change['pin']} -> {change['net']}")
    lines.append("")
    lines.append("Spares left in each island:")
    islands = {}
    for kind, names in mapper.free_after.items():
        for name in names:
            islands.setdefault(spares.island[name], {}).setdefault(kind, 0)
            islands[spares.island[name]][kind] += 1
    used = {}
    for cell in cells:
        used.setdefault(spares.island[cell["instance"]], []).append(cell["kind"])
    for island in sorted(set(spares.island.values())):
        left = ", ".join(f"{count} {kind}" for kind, count in sorted(islands.get(island, {}).items()))
        taken = ", ".join(sorted(used.get(island, [])))
        lines.append(f"  {island:<8} used: {taken or 'none'}; left: {left or 'none'}")
    lines.append("")
    lines.append("Pins tied low for the proof against the base:")
    for tie in ties:
        lines.append(f"  {tie['inst']}/{tie['pin']} (plan {tie['plan']})")
    lines.append("")
    lines.append(f"Nets to route again: {len(changed)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def wrong_tie(arguments):
    """Add to the proof's ties the base net that each rewired pin's spare passes on, which must fail the proof."""
    with open(arguments.edits) as handle:
        edits = json.load(handle)
    outputs = {cell["output_net"] for cell in edits["cells"]}
    added = []
    for change in edits["rewire"]:
        drivers = [cell for cell in edits["cells"] if cell["output_net"] == change["net"]]
        if len(drivers) != 1:
            print(f"eco spares: FAIL rewired pin {change['inst']}/{change['pin']} has {len(drivers)} spare drivers")
            return 1
        cell = drivers[0]
        base = [pin for pin, net in sorted(cell["connect"].items()) if net not in outputs]
        if not base:
            print(f"eco spares: FAIL spare {cell['instance']} passes on no base net")
            return 1
        added.append({"inst": cell["instance"], "pin": base[0], "value": 0,
                      "plan": f"wrong tie of the base net {cell['connect'][base[0]]}"})
        progress(f"wrong tie: {cell['instance']}/{base[0]}, which carries {cell['connect'][base[0]]} "
                 f"to {change['inst']}/{change['pin']}")
    edits["tie_low"] = edits["tie_low"] + added
    with open(arguments.out, "w") as handle:
        json.dump(edits, handle, indent=1)
    return 0


def cut_new(arguments):
    """Write the ECO's netlist with the new input of each rewired pin's spare tied low, a netlist that
    must fail the proof against the patched RTL."""
    with open(arguments.edits) as handle:
        edits = json.load(handle)
    with open(arguments.netlist) as handle:
        text = handle.read()
    outputs = {cell["output_net"] for cell in edits["cells"]}
    for change in edits["rewire"]:
        drivers = [cell for cell in edits["cells"] if cell["output_net"] == change["net"]]
        new = [pin for pin, net in sorted(drivers[0]["connect"].items()) if net in outputs] if len(drivers) == 1 else []
        if not new:
            print(f"eco spares: FAIL rewired pin {change['inst']}/{change['pin']} has no spare with a new input")
            return 1
        instance = drivers[0]["instance"]
        match = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\((.*?)\);", text, re.M | re.S)
        if not match:
            print(f"eco spares: FAIL spare {instance} is not in {arguments.netlist}")
            return 1
        block, count = re.subn(r"\.%s\(([^()]*)\)" % new[0], f".{new[0]}(1'b0)", match.group(0))
        if count != 1:
            print(f"eco spares: FAIL pin {new[0]} of {instance} not found once")
            return 1
        text = text[:match.start()] + block + text[match.end():]
        progress(f"cut: {instance}/{new[0]} tied low in place of {drivers[0]['connect'][new[0]]}")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "cut-new":
        parser = argparse.ArgumentParser(description="Tie the ECO's new input at each rewired pin, for a proof that must fail")
        parser.add_argument("command")
        parser.add_argument("--edits", required=True)
        parser.add_argument("--netlist", required=True)
        parser.add_argument("--out", required=True)
        return cut_new(parser.parse_args())
    if len(sys.argv) > 1 and sys.argv[1] == "wrong-tie":
        parser = argparse.ArgumentParser(description="Tie a base net that the ECO passes on, for a proof that must fail")
        parser.add_argument("command")
        parser.add_argument("--edits", required=True)
        parser.add_argument("--out", required=True)
        return wrong_tie(parser.parse_args())
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="ECO plan of scripts/eco_plan.py")
    parser.add_argument("--layout", required=True, help="routed DEF with the spare cells")
    parser.add_argument("--spares", default=r"spare_([a-z0-9]+)_[a-z0-9_]+",
                        help="pattern of spare instance names, its group the island")
    parser.add_argument("--prefix", default="eco1_", help="prefix of the plan's new names")
    parser.add_argument("--edits", required=True, help="edits of the layout to write")
    parser.add_argument("--edits-tcl", required=True, help="the same edits as Tcl lists, for the router's session")
    parser.add_argument("--map", required=True, help="map of used spares to RTL names to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        with open(args.plan) as handle:
            plan = json.load(handle)
        components, nets, pins = read_def(args.layout)
        spares = Spares(components, nets, pins, args.spares)
        progress(f"{sum(spares.count.values())} free spares in {len(set(spares.island.values()))} islands: "
                 + ", ".join(f"{count} {kind}" for kind, count in sorted(spares.count.items())))
        mapper = Mapper(plan, spares, args.prefix, set(nets))
        mapper.build()
        progress(f"plan of {len(plan['flops'])} flops and {len(plan['gates'])} gates needs {len(mapper.cells)} spares")
        mapper.assign()
        cells, rewire = mapper.edits()
        ties = mapper.ties(cells)
    except (MapError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"eco spares: FAIL {error}")
        return 1

    # Nets to route again: every net on a used spare's pins or a rewired pin, before and after
    changed = set()
    for cell in cells:
        for pin in list(cell["connect"]) + [cell["output_pin"]]:
            old = pins.get(cell["instance"], {}).get(pin)
            if old:
                changed.add(old)
        changed.update(cell["connect"].values())
        changed.add(cell["output_net"])
    for change in rewire:
        old = pins.get(change["inst"], {}).get(change["pin"])
        if old:
            changed.add(old)
        changed.add(change["net"])
    renamed = {cell["rename_from"]: cell["output_net"] for cell in cells if "rename_from" in cell}
    changed = sorted({renamed.get(net, net) for net in changed})

    with open(args.edits, "w") as handle:
        json.dump({"cells": cells, "rewire": rewire, "new_nets": sorted(mapper.net_name(net) for net in mapper.new_nets),
                   "changed_nets": changed, "tie_low": ties}, handle, indent=1)
    with open(args.edits_tcl, "w") as handle:
        handle.write(tcl_edits(cells, rewire, mapper, changed))
    with open(args.map, "w") as handle:
        json.dump({"format": "xdn spare map 1",
                   "used": [{"instance": cell["instance"], "master": cell["master"],
                             "kind": "register" if cell["kind"] == "flop" else "gate",
                             "rtl": cell["rtl"], "net": cell["output_net"]} for cell in cells]}, handle, indent=1)
    write_report(args.report, args, spares, mapper, cells, rewire, ties, changed)
    progress(f"{len(cells)} spares used, {len(rewire)} base pins rewired, {len(changed)} nets to route again, "
             f"{mapper.wire / 1000:.1f} um of bounding-box wire")
    progress(f"wrote {args.edits}, {args.map} and {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
