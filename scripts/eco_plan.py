#!/usr/bin/env python3
"""ECO logic planner"""

import argparse
import copy
import fnmatch
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time

BIASES = [(1, 2), (1, 2), (1, 4), (3, 4), (1, 16), (15, 16)]
WEAK_SHARE = 64
# Fewest patterns on which a qualifier must match, when pairs of released nets may form it. A rare
# select, such as a trailer word's bit, sets too few patterns for the share above; the plan is still
# checked on every pattern and proved afterwards.
PAIR_CARE = 64
START = time.time()


class PlanError(Exception):
    pass


def progress(text):
    print(f"eco plan: [{time.time() - START:6.1f} s] {text}", flush=True)


# Liberty

def compile_function(text, cell):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise PlanError(f"cell {cell}: cannot read function '{text}'")
    position = 0
    pins = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise PlanError(f"cell {cell}: unbalanced function '{text}'")
            result = inner
        elif token == "!":
            result = f"(M ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif re.match(r"[A-Za-z_]", token):
            if token not in pins:
                pins.append(token)
            result = token
        else:
            raise PlanError(f"cell {cell}: unexpected '{token}' in function '{text}'")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    body = either()
    if position != len(tokens):
        raise PlanError(f"cell {cell}: trailing tokens in function '{text}'")
    return pins, eval(f"lambda M, {', '.join(pins) or '_'}: {body}") if pins else eval(f"lambda M: {body}")


def read_liberty(path):
    """Return {cell: description} with pin directions, functions, flop and clock-gate roles."""
    cells = {}
    stack = []
    cell = pin = None
    pending = ""
    with open(path, encoding="utf-8", errors="replace") as handle:
        for raw in handle:
            line = pending + raw.split("//")[0]
            if line.rstrip().endswith("\\"):
                pending = line.rstrip()[:-1]
                continue
            pending = ""
            group = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
            if group and "test_cell" in stack:
                stack.append("test")
            elif group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = {"name": name, "pins": {}, "ff": None, "gate": False}
                    cells[name] = cell
                elif kind == "pin" and cell is not None and stack.count("pin") == 1:
                    pin = cell["pins"].setdefault(name, {})
                elif kind == "ff" and cell is not None and "pin" not in stack:
                    cell["ff"] = {"state": name.split(",")[0].strip()}
                elif kind == "statetable" and cell is not None:
                    cell["statetable"] = True
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if stack and stack[-1] == "pin" and pin is not None:
                    if key in ("direction", "function", "clock_gate_enable_pin", "clock_gate_test_pin",
                               "clock_gate_clock_pin", "clock_gate_out_pin", "state_function"):
                        pin[key] = value
                elif stack and stack[-1] == "ff" and cell["ff"] is not None:
                    cell["ff"][key] = value
                elif key == "clock_gating_integrated_cell":
                    cell["gate"] = True
            opened = line.count("{") - (1 if group else 0)
            for _ in range(opened):
                stack.append("?")
            for _ in range(line.count("}")):
                if not stack:
                    raise PlanError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                elif kind == "cell":
                    cell = None
    if stack:
        raise PlanError(f"{path}: file ends inside a group")

    library = {}
    for name, cell in cells.items():
        entry = {"inputs": [], "outputs": {}, "kind": "logic"}
        for pin_name, pin in cell["pins"].items():
            direction = pin.get("direction")
            if direction == "input":
                entry["inputs"].append(pin_name)
            elif direction == "output":
                entry["outputs"][pin_name] = pin.get("function")
        if cell["ff"]:
            flop = cell["ff"]
            for key in ("next_state", "clocked_on"):
                if key not in flop:
                    raise PlanError(f"{path}: flop {name} has no {key}")
            entry["kind"] = "flop"
            entry["clock"] = flop["clocked_on"]
            entry["next"] = compile_function(flop["next_state"], name)
            entry["clear"] = compile_function(flop["clear"], name) if "clear" in flop else None
            entry["state"] = {}
            for pin_name, function in entry["outputs"].items():
                if function not in ("IQ", "IQN"):
                    raise PlanError(f"{path}: flop {name} pin {pin_name} has function {function}")
                entry["state"][pin_name] = function == "IQN"
        elif cell["gate"]:
            entry["kind"] = "gate"
            for pin_name, pin in cell["pins"].items():
                for role in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin",
                             "clock_gate_out_pin"):
                    if pin.get(role, "false").lower() == "true":
                        entry.setdefault(role, []).append(pin_name)
            if len(entry.get("clock_gate_clock_pin", [])) != 1 or len(entry.get("clock_gate_out_pin", [])) != 1:
                raise PlanError(f"{path}: clock gate {name} lacks a clock or output pin")
        elif cell.get("statetable") or cell["ff"] is None and any(
                function is None for function in entry["outputs"].values()):
            entry["kind"] = "unknown"
        else:
            entry["functions"] = {pin_name: compile_function(function, name)
                                  for pin_name, function in entry["outputs"].items()}
            functions = list(entry["outputs"].values())
            entry["buffer"] = len(entry["inputs"]) == 1 and functions == [entry["inputs"][0]]
        library[name] = entry
    return library


# Netlists

def flatten(verilog, libraries, json_path, log_path):
    script = [f"read_liberty -lib {lib}" for lib in libraries]
    script += [f"read_verilog {verilog}", "hierarchy -check -top xdn",
               "flatten -separator / -noscopeinfo", f"write_json {json_path}"]
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=log, stderr=subprocess.STDOUT,
                                env=environment)
    if result.returncode != 0:
        raise PlanError(f"reading {verilog} failed, see {log_path}")


class Netlist:
    def __init__(self, label, json_path, library, ignore=()):
        self.label = label
        with open(json_path) as handle:
            design = json.load(handle)
        if "xdn" not in design["modules"]:
            raise PlanError(f"{label}: no module xdn")
        module = design["modules"]["xdn"]
        self.library = library
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = {}
        self.outputs = {}
        self.names = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label_bit = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.inputs[bit] = label_bit
                elif port["direction"] == "output":
                    self.outputs[label_bit] = bit
                else:
                    raise PlanError(f"{label}: port {name} is {port['direction']}")
        def preference(item):
            name, net = item
            return (net["hide_name"], bool(re.search(r"(^|/)_(port)?\d+_$", name)), name)

        for name, net in sorted(module["netnames"].items(), key=preference):
            bits = net["bits"]
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if len(bits) == 1:
                    bit_name = name
                else:
                    bit_name = f"{name}[{offset + (len(bits) - 1 - index if upto else index)}]"
                self.names.setdefault(bit, bit_name)
        for bit, port_name in self.inputs.items():
            self.names[bit] = port_name
        for port_name, bit in self.outputs.items():
            if isinstance(bit, int):
                self.names[bit] = port_name

        unknown = set()
        ignored = 0
        for name, cell in module["cells"].items():
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in ignore):
                ignored += 1
                continue
            kind = cell["type"]
            directions = cell.get("port_directions")
            if directions is None:
                raise PlanError(f"{label}: cell {name} of type {kind} has no pin directions")
            entry = library.get(kind)
            role = entry["kind"] if entry else "box"
            if role == "unknown":
                unknown.add(kind)
            self.cells[name] = {"type": kind, "role": role, "pins": cell["connections"], "directions": directions}
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        if bit in self.drivers:
                            raise PlanError(f"{label}: net {self.names.get(bit, bit)} has several drivers")
                        self.drivers[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        if unknown:
            raise PlanError(f"{label}: no function known for cells {', '.join(sorted(unknown))}")
        for bit in self.inputs:
            if bit in self.drivers:
                raise PlanError(f"{label}: input {self.inputs[bit]} is driven by a cell")
        self.registers = {name for name, cell in self.cells.items() if cell["role"] == "flop"}
        self.gates = {name for name, cell in self.cells.items() if cell["role"] == "gate"}
        self.boxes = {name for name, cell in self.cells.items() if cell["role"] == "box"}
        self.order = self.sort()
        progress(f"{label}: {len(self.cells)} cells, {len(self.registers)} registers, "
                 f"{len(self.gates)} clock gates, {len(self.boxes)} macros"
                 + (f", {ignored} spare cells left out" if ignored else ""))

    def pin(self, cell, pin):
        bits = self.cells[cell]["pins"].get(pin)
        if bits is None or len(bits) != 1:
            raise PlanError(f"{self.label}: cell {cell} has no single-bit pin {pin}")
        return bits[0]

    def sort(self):
        """Order the logic cells so that every cell follows the drivers of its inputs."""
        logic = [name for name, cell in self.cells.items() if cell["role"] == "logic"]
        waiting = {}
        users = {}
        for name in logic:
            cell = self.cells[name]
            count = 0
            for pin in self.library[cell["type"]]["inputs"]:
                for bit in cell["pins"].get(pin, []):
                    driver = self.drivers.get(bit) if isinstance(bit, int) else None
                    if driver and self.cells[driver[0]]["role"] == "logic":
                        count += 1
                        users.setdefault(driver[0], []).append(name)
            waiting[name] = count
        ready = [name for name in logic if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            looped = sorted(name for name in logic if waiting[name] > 0)[:5]
            raise PlanError(f"{self.label}: combinational loop through {', '.join(looped)}")
        return order


# Simulation

def random_word(seed, name, width):
    """Return width random bits for a source, the same in every netlist, with the block biases."""
    block = width // len(BIASES)
    word = 0
    for position, (ones, total) in enumerate(BIASES):
        draws = int(math.log2(total))
        pieces = []
        for draw in range(draws):
            digest = hashlib.shake_256(f"{seed}/{name}/{position}/{draw}".encode()).digest(block // 8)
            pieces.append(int.from_bytes(digest, "little"))
        value = pieces[0]
        for piece in pieces[1:]:
            value &= piece
        if ones * 2 > total:
            value ^= (1 << block) - 1
        word |= value << (position * block)
    return word


def simulate(netlist, seed, width, held, forced=None):
    """Return {bit: pattern word}; held maps input names to 0 or 1, forced maps registers to 0."""
    mask = (1 << width) - 1
    values = {}
    forced = forced or {}
    for bit, name in netlist.inputs.items():
        values[bit] = mask * held[name] if name in held else random_word(seed, "input:" + name, width)
    for name in netlist.registers:
        cell = netlist.cells[name]
        state = 0 if name in forced else random_word(seed, "register:" + name, width)
        for pin, inverted in netlist.library[cell["type"]]["state"].items():
            for bit in cell["pins"].get(pin, []):
                if isinstance(bit, int):
                    values[bit] = state ^ mask if inverted else state
    for name in netlist.boxes | netlist.gates:
        cell = netlist.cells[name]
        for pin, bits in cell["pins"].items():
            if cell["directions"][pin] != "output":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    values[bit] = random_word(seed, f"box:{name}/{pin}[{index}]", width)

    def read(bit):
        if isinstance(bit, int):
            return values.get(bit, 0)
        return mask if bit == "1" else 0

    for name in netlist.order:
        cell = netlist.cells[name]
        kind = netlist.library[cell["type"]]
        for pin, (pins, function) in kind["functions"].items():
            arguments = [read(cell["pins"][input_pin][0]) for input_pin in pins]
            for bit in cell["pins"].get(pin, []):
                if isinstance(bit, int):
                    values[bit] = function(mask, *arguments)
    return values


class Signatures:
    """Pattern words of a netlist in functional mode and with test_mode free."""

    def __init__(self, netlist, seed, width, forced=None):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.functional = simulate(netlist, seed, width, {"scan_en": 0, "test_mode": 0}, forced)
        self.test = simulate(netlist, seed + 1, width, {"scan_en": 0}, forced)

    def key(self, bit):
        if isinstance(bit, str):
            value = self.mask if bit == "1" else 0
            return (value, value)
        return (self.functional.get(bit, 0), self.test.get(bit, 0))

    def complement(self, key):
        return (key[0] ^ self.mask, key[1] ^ self.mask)

    def weak(self, key):
        share = self.width // WEAK_SHARE
        return any(min(bin(word).count("1"), self.width - bin(word).count("1")) < share for word in key)

    def clock(self, register):
        """Trace a register's clock pin to its root; return (root, enable key, clock gates)."""
        netlist = self.netlist
        kind = netlist.library[netlist.cells[register]["type"]]
        bit = netlist.pin(register, kind["clock"])
        enable = (self.mask, self.mask)
        gates = []
        for _ in range(200):
            if bit in netlist.inputs:
                return netlist.inputs[bit], enable, gates
            driver = netlist.drivers.get(bit)
            if driver is None:
                raise PlanError(f"{netlist.label}: clock of {register} is undriven")
            cell = netlist.cells[driver[0]]
            entry = netlist.library.get(cell["type"])
            if cell["role"] == "gate":
                gate_enable = (0, 0)
                for pin in entry.get("clock_gate_enable_pin", []) + entry.get("clock_gate_test_pin", []):
                    pin_key = self.key(netlist.pin(driver[0], pin))
                    gate_enable = (gate_enable[0] | pin_key[0], gate_enable[1] | pin_key[1])
                enable = (enable[0] & gate_enable[0], enable[1] & gate_enable[1])
                gates.append(driver[0])
                bit = netlist.pin(driver[0], entry["clock_gate_clock_pin"][0])
            elif cell["role"] == "logic" and len(entry["inputs"]) == 1:
                bit = netlist.pin(driver[0], entry["inputs"][0])
            else:
                raise PlanError(f"{netlist.label}: clock of {register} passes {cell['type']} {driver[0]}")
        raise PlanError(f"{netlist.label}: clock of {register} does not end")

    def next_state(self, register, data=None):
        """Return the key of a register's next state with its clock enable folded in."""
        netlist = self.netlist
        cell = netlist.cells[register]
        kind = netlist.library[cell["type"]]
        pins, function = kind["next"]
        words = []
        for mode in (self.functional, self.test):
            arguments = []
            for pin in pins:
                bit = cell["pins"][pin][0]
                if data is not None and pin == "D":
                    bit = data
                arguments.append(mode.get(bit, 0) if isinstance(bit, int) else (self.mask if bit == "1" else 0))
            words.append(function(self.mask, *arguments))
        _, enable, _ = self.clock(register)
        state_pin = next(pin for pin, inverted in kind["state"].items() if not inverted)
        state = self.key(netlist.pin(register, state_pin))
        return tuple((enable[index] & words[index]) | (~enable[index] & self.mask & state[index])
                     for index in range(2))


# Placement

def read_placement(path):
    places = {}
    inside = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return places
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    raise PlanError(f"{path}: no complete COMPONENTS section")


# Plan

class Planner:
    def __init__(self, args, released, revised, places):
        self.args = args
        self.released = released
        self.revised = revised
        self.places = places
        self.prefix = args.prefix
        progress(f"simulating {args.width} patterns of each netlist, seed {args.seed}")
        self.old = Signatures(released, args.seed, args.width)
        self.new = Signatures(revised, args.seed, args.width)
        self.findings = []
        self.index = {}
        for bit, driver in released.drivers.items():
            cell = released.cells[driver[0]]
            if cell["role"] == "gate":
                continue
            self.index.setdefault(self.old.key(bit), []).append(bit)
        for bit in released.inputs:
            self.index.setdefault(self.old.key(bit), []).append(bit)
        clock_bits = self.clock_nets(released)
        for bits in self.index.values():
            bits[:] = [bit for bit in bits if bit not in clock_bits]

    def clock_nets(self, netlist):
        """Return the nets of the clock trees, which never carry data of the ECO."""
        nets = set()
        for register in netlist.registers:
            kind = netlist.library[netlist.cells[register]["type"]]
            bit = netlist.pin(register, kind["clock"])
            while bit not in nets and bit not in netlist.inputs:
                nets.add(bit)
                driver = netlist.drivers.get(bit)
                if driver is None:
                    break
                cell = netlist.cells[driver[0]]
                entry = netlist.library.get(cell["type"])
                if cell["role"] == "gate":
                    bit = netlist.pin(driver[0], entry["clock_gate_clock_pin"][0])
                elif cell["role"] == "logic" and len(entry["inputs"]) == 1:
                    bit = netlist.pin(driver[0], entry["inputs"][0])
                else:
                    break
        return nets

    def compare_registers(self):
        released, revised = self.released, self.revised
        missing = sorted(released.registers - revised.registers)
        for name in missing:
            self.findings.append(f"register {name} of the released netlist has no match in the revised one")
        self.added = sorted(revised.registers - released.registers)
        self.changed = []
        self.reset_changed = []
        for name in sorted(released.registers & revised.registers):
            if self.old.next_state(name) != self.new.next_state(name):
                self.changed.append(name)
            if self.old.key(released.pin(name, "RESET_B")) != self.new.key(revised.pin(name, "RESET_B")):
                self.reset_changed.append(name)
        for name in self.reset_changed:
            self.findings.append(f"register {name} has another reset function in the revised netlist")
        progress(f"{len(self.added)} new registers, {len(self.changed)} with a changed next state, "
                 f"{len(missing)} released registers unmatched")
        for name in self.added:
            progress(f"  new      {name}")
        for name in self.changed:
            progress(f"  changed  {name}")
        if self.args.expect:
            expected = set(self.args.expect)
            found = set(self.added) | set(self.changed)
            for name in sorted(found):
                if name not in expected and name.split("$")[0] not in expected:
                    state = "is new" if name in self.added else "changed its next state"
                    self.findings.append(f"register {name} {state} and is not expected")
            for name in sorted(expected):
                if not any(name in (other, other.split("$")[0]) for other in found):
                    self.findings.append(f"expected register {name} is neither new nor changed")

    def distance(self, bit, anchor):
        driver = self.released.drivers.get(bit)
        if anchor is None or driver is None or driver[0] not in self.places:
            return 0
        x, y = self.places[driver[0]]
        return abs(x - anchor[0]) + abs(y - anchor[1])

    def pick(self, candidates, anchor):
        """Prefer a register output, then logic over buffers and delay cells, then the nearest driver."""
        def rank(bit):
            driver = self.released.drivers.get(bit)
            if driver is None:
                kind = 0
            else:
                cell = self.released.cells[driver[0]]
                if cell["role"] == "flop":
                    kind = 0
                elif cell["type"].startswith("sg13g2_dlygate"):
                    kind = 3
                elif cell["type"].startswith("sg13g2_buf"):
                    kind = 2
                else:
                    kind = 1
            return (kind, self.distance(bit, anchor), self.released.names.get(bit, str(bit)))
        return min(candidates, key=rank)

    def source_match(self, bit):
        """Map a register, input or macro output of the revised netlist to the released net."""
        revised, released = self.revised, self.released
        if bit in revised.inputs:
            name = revised.inputs[bit]
            for old_bit, old_name in released.inputs.items():
                if old_name == name:
                    return old_bit
            raise PlanError(f"input {name} is missing from the released netlist")
        driver = revised.drivers.get(bit)
        if driver is None:
            return None
        cell, pin, index = driver
        if revised.cells[cell]["role"] in ("flop", "box") and cell in released.cells:
            bits = released.cells[cell]["pins"].get(pin)
            if bits is None or index >= len(bits) or not isinstance(bits[index], int):
                raise PlanError(f"{cell}/{pin} is not connected in the released netlist")
            return bits[index]
        return None

    def solve(self, bit, anchor):
        """Return (cells to copy, nets to invert) for one net of the revised netlist."""
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = (frozenset(), frozenset())
        if isinstance(bit, str):
            result = (frozenset(), frozenset())
        elif self.source_match(bit) is not None:
            result = (frozenset(), frozenset())
            self.reuse[bit] = self.source_match(bit)
        elif bit in self.new_flop_outputs:
            result = (frozenset(), frozenset())
        else:
            key = self.new.key(bit)
            candidates = self.index.get(key, []) if not self.new.weak(key) else []
            if candidates:
                self.reuse[bit] = self.pick(candidates, anchor)
                self.choices[bit] = len(candidates)
                result = (frozenset(), frozenset())
            else:
                driver = self.revised.drivers.get(bit)
                if driver is None:
                    raise PlanError(f"net {self.revised.names.get(bit, bit)} of the revised netlist is undriven")
                cell = self.revised.cells[driver[0]]
                if cell["role"] != "logic":
                    raise PlanError(f"revised {cell['role']} {driver[0]} has no match in the released netlist")
                kind = self.revised.library[cell["type"]]
                if kind.get("buffer"):
                    source = cell["pins"][kind["inputs"][0]][0]
                    self.alias[bit] = source
                    result = self.solve(source, anchor)
                    self.memo[bit] = result
                    return result
                copied, inverted = {driver[0]}, set()
                for pin in self.revised.library[cell["type"]]["inputs"]:
                    more_cells, more_inverted = self.solve(cell["pins"][pin][0], anchor)
                    copied |= more_cells
                    inverted |= more_inverted
                result = (frozenset(copied), frozenset(inverted))
                complement = self.index.get(self.new.complement(key), []) if not self.new.weak(key) else []
                if complement and len(copied) + len(inverted) > 1:
                    self.inverse[bit] = self.pick(complement, anchor)
                    result = (frozenset(), frozenset({bit}))
        self.memo[bit] = result
        return result

    def neighbour(self, register, enable):
        """Return the released register of the same module, reset and clock enable with the nearest name."""
        module, _, leaf = register.rpartition("/")
        reset = self.new.key(self.revised.pin(register, "RESET_B"))
        best = None
        for name in sorted(self.released.registers):
            other_module, _, other_leaf = name.rpartition("/")
            if other_module != module:
                continue
            if self.old.key(self.released.pin(name, "RESET_B")) != reset:
                continue
            if self.old.clock(name)[1] != enable:
                continue
            common = len(os.path.commonprefix([leaf, other_leaf]))
            if best is None or common > best[0]:
                best = (common, name)
        if best is None:
            raise PlanError(f"no released register in {module or 'the top'} shares the reset and clock of {register}")
        return best[1]

    def clock_gate(self, enable):
        if enable == (self.old.mask, self.old.mask):
            return None
        for name in sorted(self.released.gates):
            entry = self.released.library[self.released.cells[name]["type"]]
            gate_enable = (0, 0)
            for pin in entry.get("clock_gate_enable_pin", []) + entry.get("clock_gate_test_pin", []):
                pin_key = self.old.key(self.released.pin(name, pin))
                gate_enable = (gate_enable[0] | pin_key[0], gate_enable[1] | pin_key[1])
            if gate_enable == enable:
                return name
        return False

    def plan(self):
        revised = self.revised
        self.memo, self.reuse, self.inverse, self.choices, self.alias = {}, {}, {}, {}, {}
        self.used = {}
        self.new_flop_outputs = {}
        for name in self.added:
            state_pin = next(pin for pin, inverted in revised.library[revised.cells[name]["type"]]["state"].items()
                             if not inverted)
            self.new_flop_outputs[revised.pin(name, state_pin)] = name

        # Pick gating, reset and place of each new register
        targets = []
        self.flop_context = {}
        for name in self.added:
            root, enable, _ = self.new.clock(name)
            if root != "clk":
                raise PlanError(f"new register {name} is clocked from {root}")
            gate = self.clock_gate(enable)
            if gate is False:
                raise PlanError(f"no clock gate of the released netlist has the enable of {name}")
            neighbour = self.neighbour(name, enable)
            self.flop_context[name] = {"gate": gate, "neighbour": neighbour}
            targets.append((name, revised.pin(name, "D"), self.places.get(neighbour)))

        # Check that each changed register can take the revised data under its released gating
        for name in self.changed:
            data = revised.pin(name, "D")
            trial = self.new.next_state(name)
            if self.released_next_with(name, data) != trial:
                raise PlanError(f"changed register {name}: the revised data under the released clock gating "
                                "does not give the revised next state")
            targets.append((name, data, self.places.get(name)))

        # Walk each data cone back to released nets
        copied, inverted = set(), set()
        self.patches = {}
        for name, data, anchor in targets:
            more_cells, more_inverted = self.solve(data, anchor)
            progress(f"cone of {name}: {len(more_cells)} gates to copy, {len(more_inverted)} inverters")
            if name in self.changed:
                patch = self.find_patch(name, data, anchor)
                if patch and patch["cost"] < len(more_cells) + len(more_inverted):
                    patch["cone"] = len(more_cells) + len(more_inverted)
                    more_cells, more_inverted = self.solve(patch["select"], anchor)
                    self.patches[name] = patch
                    progress(f"patch of {name}: released next state ORed with a select of "
                             f"{len(more_cells)} copied gates, {patch['cost']} gates in all")
            copied |= more_cells
            inverted |= more_inverted
        self.copied = sorted(copied)
        self.inverted = sorted(inverted)
        return self.write_plan(targets)

    def affected(self, data):
        """Return the nets of a revised cone that depend on new registers."""
        found = {}
        stack = [data]
        while stack:
            bit = stack[-1]
            if bit in found:
                stack.pop()
                continue
            if isinstance(bit, str) or bit in self.new_flop_outputs or self.source_match(bit) is not None:
                found[bit] = bit in self.new_flop_outputs
                stack.pop()
                continue
            driver = self.revised.drivers.get(bit)
            cell = self.revised.cells[driver[0]] if driver else None
            if cell is None or cell["role"] != "logic":
                found[bit] = False
                stack.pop()
                continue
            inputs = [cell["pins"][pin][0] for pin in self.revised.library[cell["type"]]["inputs"]]
            pending = [source for source in inputs if source not in found]
            if pending:
                stack.extend(pending)
                continue
            found[bit] = any(found[source] for source in inputs)
            stack.pop()
        return [bit for bit, hit in found.items() if hit and bit != data]

    def find_patch(self, name, data, anchor):
        """Find the cheapest form next = released | (select & qualifier) for a changed register.

        The select is a revised net that depends on new registers, the qualifier a released net
        that must match only where the select is set and the released next state is clear.
        """
        mask = self.new.mask
        released_data = self.released.pin(name, "D")
        before = self.old.key(released_data)
        after = self.new.key(data)
        if any(~after[index] & before[index] & mask for index in range(2)):
            return None
        share = self.new.width // WEAK_SHARE
        best = None
        for select in self.affected(data):
            copied, inverted = self.solve(select, anchor)
            for polarity in (False, True):
                value = self.new.key(select)
                if polarity:
                    value = self.new.complement(value)
                if any(after[index] & ~before[index] & ~value[index] & mask for index in range(2)):
                    continue
                care = tuple(value[index] & ~before[index] & mask for index in range(2))
                cost = len(copied) + len(inverted) + 1 + (1 if polarity else 0)
                if all(after[index] & care[index] == care[index] for index in range(2)):
                    option = {"select": select, "invert": polarity, "qualifier": None, "cost": cost}
                elif all(bin(word).count("1") >= (PAIR_CARE if self.args.qualifier_pairs else share) for word in care):
                    qualifier = self.match_on(after, care, anchor)
                    if qualifier is not None:
                        option = {"select": select, "invert": polarity, "qualifier": qualifier,
                                  "cost": cost + (1 if qualifier[1] else 0)}
                    elif self.args.qualifier_pairs and cost + 3 < (best["cost"] if best else len(copied) + 1000):
                        pair = self.match_pair(after, care, anchor)
                        if pair is None:
                            continue
                        option = {"select": select, "invert": polarity, "qualifier": None, "pair": pair,
                                  "cost": cost + 1 + sum(1 for _, inverted in pair if inverted)}
                    else:
                        continue
                else:
                    continue
                if best is None or option["cost"] < best["cost"]:
                    best = option
        if best:
            best["released"] = released_data
        return best

    def match_on(self, wanted, care, anchor):
        """Return (released net, inverted) whose value equals wanted wherever care is set."""
        for inverted in (False, True):
            candidates = []
            for key, bits in self.index.items():
                value = self.new.complement(key) if inverted else key
                if all((value[index] ^ wanted[index]) & care[index] == 0 for index in range(2)) \
                        and not self.old.weak(key):
                    candidates.extend(bits)
            if candidates:
                return self.pick(candidates, anchor), inverted
        return None

    def match_pair(self, wanted, care, anchor):
        """Return two (released net, inverted) whose AND equals wanted wherever care is set.

        Each must be set wherever wanted is set on care, and their excess set bits must not meet.
        Nets with the fewest excess bits are tried first.
        """
        mask = self.new.mask
        need = tuple(wanted[index] & care[index] for index in range(2))
        covers = []
        for key, bits in self.index.items():
            if self.old.weak(key):
                continue
            for inverted in (False, True):
                value = self.new.complement(key) if inverted else key
                if any(need[index] & ~value[index] & mask for index in range(2)):
                    continue
                excess = tuple(value[index] & care[index] & ~wanted[index] & mask for index in range(2))
                covers.append((sum(bin(word).count("1") for word in excess), excess, bits, inverted))
        covers.sort(key=lambda entry: entry[0])
        progress(f"  qualifier pairs: {len(covers)} released nets cover the wanted qualifier")
        for first in covers[:400]:
            for second in covers:
                if all(first[1][index] & second[1][index] == 0 for index in range(2)):
                    return ((self.pick(first[2], anchor), first[3]), (self.pick(second[2], anchor), second[3]))
        return None

    def released_next_with(self, name, data):
        """Next state of a released register whose D pin reads a revised net, in revised terms."""
        _, enable, _ = self.old.clock(name)
        value = self.new.key(data)
        state = self.new.key(self.revised.pin(name, "Q"))
        # The released enable is a function of released registers, which the revised netlist shares.
        return tuple((enable[index] & value[index]) | (~enable[index] & self.new.mask & state[index])
                     for index in range(2))

    def net_name(self, bit):
        """Name in the ECO netlist of a revised net that the plan uses."""
        if isinstance(bit, str):
            return self.constant(bit)
        while bit in self.alias:
            bit = self.alias[bit]
        if isinstance(bit, str):
            return self.constant(bit)
        if bit in self.reuse:
            name = self.released.names[self.reuse[bit]]
            self.used[name] = (self.revised.names.get(bit, str(bit)), self.choices.get(bit, 1))
            return name
        name = self.revised.names.get(bit)
        if name is None:
            raise PlanError(f"revised net {bit} has no name")
        return self.prefix + name

    def constant(self, value):
        if value not in ("0", "1"):
            raise PlanError(f"revised netlist uses the constant {value} in the ECO's cone")
        name = f"{self.prefix}tie_{'high' if value == '1' else 'low'}"
        if name not in self.ties:
            master, pin = ("sg13g2_tiehi", "L_HI") if value == "1" else ("sg13g2_tielo", "L_LO")
            self.ties[name] = {"name": name, "master": master, "pins": {pin: name}}
        return name

    def write_plan(self, targets):
        released, revised = self.released, self.revised
        self.ties = {}
        new_nets = []
        flops = []
        for name in self.added:
            cell = revised.cells[name]
            context = self.flop_context[name]
            neighbour = context["neighbour"]
            pins = {"D": self.net_name(revised.pin(name, "D")),
                    "RESET_B": released.names[released.pin(neighbour, "RESET_B")],
                    "Q": self.prefix + revised.names[revised.pin(name, "Q")]}
            self.used.setdefault(pins["RESET_B"], ("reset of " + name, 1))
            new_nets.append(pins["Q"])
            flops.append({"name": name, "master": cell["type"], "pins": pins, "gated_by": context["gate"]})

        gates = []
        for name in self.copied:
            cell = revised.cells[name]
            pins = {}
            for pin, bits in sorted(cell["pins"].items()):
                if len(bits) != 1:
                    raise PlanError(f"revised cell {name} has a bus pin {pin}")
                pins[pin] = self.net_name(bits[0])
                if cell["directions"][pin] == "output":
                    new_nets.append(pins[pin])
            gates.append({"name": self.prefix + name, "master": cell["type"], "pins": pins})
        for bit in self.inverted:
            output = self.prefix + revised.names[bit]
            source = released.names[self.inverse[bit]]
            self.used[source] = ("complement of " + revised.names[bit], 1)
            gates.append({"name": output + "_inv", "master": "sg13g2_inv_1",
                          "pins": {"A": source, "Y": output}})
            new_nets.append(output)
        gates.extend(self.ties.values())
        new_nets.extend(self.ties)

        rewire = []
        for name in self.changed:
            patch = self.patches.get(name)
            if patch is None:
                rewire.append({"inst": name, "pin": "D", "net": self.net_name(revised.pin(name, "D"))})
                continue
            # Keep brackets out of these names, since a bracket inside an escaped name reads as a bus bit.
            base = self.prefix + re.sub(r"[\[\]]", "_", name.split("$")[0]).rstrip("_")
            select = self.net_name(patch["select"])
            if patch["invert"]:
                gates.append({"name": base + "_select_inv", "master": "sg13g2_inv_1",
                              "pins": {"A": select, "Y": base + "_select"}})
                select = base + "_select"
                new_nets.append(select)
            released_data = released.names[patch["released"]]
            self.used[released_data] = ("released next state of " + name, 1)
            if patch.get("pair"):
                inputs = []
                for index, (net, inverted) in enumerate(patch["pair"]):
                    source = released.names[net]
                    self.used[source] = (f"qualifier term {index + 1} of " + name, 1)
                    if inverted:
                        gates.append({"name": f"{base}_term{index + 1}_inv", "master": "sg13g2_inv_1",
                                      "pins": {"A": source, "Y": f"{base}_term{index + 1}"}})
                        source = f"{base}_term{index + 1}"
                        new_nets.append(source)
                    inputs.append(source)
                gates.append({"name": base + "_qualifier_and", "master": "sg13g2_and2_1",
                              "pins": {"A": inputs[0], "B": inputs[1], "X": base + "_qualifier"}})
                new_nets.append(base + "_qualifier")
                gates.append({"name": base + "_patch", "master": "sg13g2_a21o_1",
                              "pins": {"A1": select, "A2": base + "_qualifier", "B1": released_data,
                                       "X": base + "_next"}})
            elif patch["qualifier"] is None:
                gates.append({"name": base + "_patch", "master": "sg13g2_or2_1",
                              "pins": {"A": select, "B": released_data, "X": base + "_next"}})
            else:
                qualifier = released.names[patch["qualifier"][0]]
                self.used[qualifier] = ("qualifier of " + name, 1)
                if patch["qualifier"][1]:
                    gates.append({"name": base + "_qualifier_inv", "master": "sg13g2_inv_1",
                                  "pins": {"A": qualifier, "Y": base + "_qualifier"}})
                    qualifier = base + "_qualifier"
                    new_nets.append(qualifier)
                gates.append({"name": base + "_patch", "master": "sg13g2_a21o_1",
                              "pins": {"A1": select, "A2": qualifier, "B1": released_data, "X": base + "_next"}})
            new_nets.append(base + "_next")
            rewire.append({"inst": name, "pin": "D", "net": base + "_next"})
        self.new_nets = new_nets
        return {"flops": flops, "gates": gates, "new_nets": new_nets, "rewire": rewire, "tie_low": []}


# ECO netlist

def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def apply_plan(plan, released_path, output_path, clock_nets):
    """Write the released netlist with the plan applied; new flops take their neighbour's clock net."""
    with open(released_path) as handle:
        text = handle.read()
    for change in plan["rewire"]:
        head = re.escape(escape(change["inst"]).rstrip())
        match = re.search(r"^\s*\S+\s+" + head + r"\s*\((.*?)\);", text, re.M | re.S)
        if not match:
            raise PlanError(f"instance {change['inst']} not found in {released_path}")
        block = match.group(0)
        connection = f".{change['pin']}({escape(change['net'])})"
        rewired, count = re.subn(r"\.%s\(([^()]*)\)" % change["pin"], lambda _: connection, block)
        if count != 1:
            raise PlanError(f"pin {change['pin']} of {change['inst']} not found once in {released_path}")
        text = text[:match.start()] + rewired + text[match.end():]
    # Declare the new nets ahead of every instance, since a net used first is declared implicitly
    declarations = re.search(r"\A.*^ wire [^\n]*;\n", text[:text.index("endmodule")], re.M | re.S)
    if not declarations:
        raise PlanError(f"no wire declarations found in {released_path}")
    wires = "".join(f" wire {escape(name)};\n" for name in plan["new_nets"])
    text = text[:declarations.end()] + wires + text[declarations.end():]

    lines = []
    for flop in plan["flops"]:
        pins = dict(flop["pins"], CLK=clock_nets[flop["name"]])
        connections = ",\n    ".join(f".{pin}({escape(net)})" for pin, net in sorted(pins.items()))
        lines.append(f" {flop['master']} {escape(flop['name'])} ({connections});")
    for gate in plan["gates"]:
        connections = ",\n    ".join(f".{pin}({escape(net)})" for pin, net in sorted(gate["pins"].items()))
        lines.append(f" {gate['master']} {escape(gate['name'])} ({connections});")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    with open(output_path, "w") as handle:
        handle.write(text)


def compare(eco, eco_signatures, reference, reference_signatures, skip_ports=()):
    """List the registers, outputs and macro pins of a reference that the ECO netlist does not match."""
    misses = []
    for name in sorted(reference.registers):
        if name not in eco.registers:
            misses.append(f"register {name} is missing")
        elif eco_signatures.next_state(name) != reference_signatures.next_state(name):
            misses.append(f"next state of {name}")
    for port, bit in reference.outputs.items():
        if port.split("[")[0] in skip_ports:
            continue
        if eco_signatures.key(eco.outputs[port]) != reference_signatures.key(bit):
            misses.append(f"output {port}")
    for name in sorted(reference.boxes):
        for pin, bits in reference.cells[name]["pins"].items():
            if reference.cells[name]["directions"][pin] != "input":
                continue
            for index, bit in enumerate(bits):
                if eco_signatures.key(eco.cells[name]["pins"][pin][index]) != reference_signatures.key(bit):
                    misses.append(f"macro pin {name}/{pin}[{index}]")
    return misses


def tie(netlist, pins):
    """Return a copy of a netlist with the given (instance, pin) inputs tied low."""
    tied = copy.copy(netlist)
    tied.cells = dict(netlist.cells)
    for instance, pin in pins:
        cell = dict(tied.cells[instance])
        cell["pins"] = dict(cell["pins"], **{pin: ["0"]})
        tied.cells[instance] = cell
    return tied


def check_ties(eco, pins, new_registers, released, old, args):
    """Check that the ECO netlist with these pins tied low and its new flops cleared equals the release."""
    tied = tie(eco, pins)
    signatures = Signatures(tied, args.seed, args.width, forced=set(new_registers))
    misses = []
    for name in new_registers:
        if (name, "RESET_B") in pins:
            continue
        if signatures.next_state(name) != (0, 0):
            misses.append(f"new register {name} can leave 0")
    return misses + compare(tied, signatures, released, old)


def choose_ties(plan, eco, released, old, args):
    """Tie every released net that a new cell reads, except where that changes the released logic."""
    new_nets = set(plan["new_nets"])
    candidates = []
    for cell in plan["flops"]:
        for pin in ("D", "RESET_B"):
            if cell["pins"][pin] not in new_nets:
                candidates.append((cell["name"], pin))
    for cell in plan["gates"]:
        outputs = {pin for pin, net in cell["pins"].items() if net in new_nets}
        for pin, net in sorted(cell["pins"].items()):
            if pin not in outputs:
                candidates.append((cell["name"], pin))
    new_registers = [cell["name"] for cell in plan["flops"]]
    progress(f"checking {len(candidates)} released-net inputs of new cells tied low against the released netlist")
    if not check_ties(eco, candidates, new_registers, released, old, args):
        return candidates, []
    kept = [pin for pin in candidates if pin[0] in {cell["name"] for cell in plan["flops"]}]
    if check_ties(eco, kept, new_registers, released, old, args):
        raise PlanError("the released logic changes even with only the new flops' inputs tied low")
    left_out = []
    for pin in candidates:
        if pin in kept:
            continue
        if check_ties(eco, kept + [pin], new_registers, released, old, args):
            left_out.append(pin)
        else:
            kept.append(pin)
    return kept, left_out


def write_report(path, args, planner, plan, ties, left_out, seconds):
    new_nets = set(plan["new_nets"])
    lines = [f"ECO plan of {args.revised}", f"on {args.released}", "",
             f"Random simulation: {args.width} patterns in {len(BIASES)} blocks of biased sources, seed {args.seed}, "
             "scan_en and test_mode 0, and a second run with test_mode free.", ""]
    lines.append("Registers")
    for flop in plan["flops"]:
        context = planner.flop_context[flop["name"]]
        lines.append(f"  new      {flop['name']}: D {flop['pins']['D']}, RESET_B {flop['pins']['RESET_B']} "
                     f"(as {context['neighbour']}), gated_by {json.dumps(flop['gated_by'])}")
    for change in plan["rewire"]:
        lines.append(f"  changed  {change['inst']}: {change['pin']} to {change['net']}")
    lines.append("")
    copied = [gate for gate in plan["gates"] if gate["name"][len(args.prefix):] in planner.revised.cells]
    lines.append(f"Gates: {len(plan['gates'])} new, {len(copied)} of them copied from the revised netlist")
    for gate in plan["gates"]:
        lines.append(f"  {gate['master']:18} {gate['name']}")
    for name, patch in planner.patches.items():
        qualifier = planner.released.names[patch["qualifier"][0]] if patch["qualifier"] else "none"
        lines.append(f"  The next state of {name} is its released next state ORed with a selected net "
                     f"(qualifier {qualifier}), {patch['cost']} gates in place of the {patch['cone']} that a copy "
                     "of the revised cone takes.")
    lines.append("")
    lines.append(f"Reused released nets: {len(planner.used)}")
    for name, (origin, count) in sorted(planner.used.items()):
        lines.append(f"  {name:40} for {origin}" + (f" ({count} released nets carry it)" if count > 1 else ""))
    lines.append("")
    lines.append(f"Tied low for the proof against the release: {len(ties)} pins")
    for instance, pin in ties:
        lines.append(f"  {instance}/{pin}")
    lines.append("The D and RESET_B pins of the new flops that read released nets, and every input of a new gate "
                 "that reads a released net, are tied, so the new flops stay cleared.")
    for instance, pin in left_out:
        lines.append(f"  not tied {instance}/{pin}: it carries the released next state, and tying it changes "
                     "the released logic")
    lines.append("")
    lines.append("Checks by simulation on the same patterns")
    lines.append("  ECO netlist against the revised netlist: every register's next state, every output but "
                 "scan_out, every macro input: equal")
    lines.append("  ECO netlist with the pins above tied low and the new flops cleared, against the released "
                 "netlist: equal, and no new flop leaves 0")
    lines.append("")
    lines.append(f"Run time {seconds:.0f} s")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="flat netlist of the layout")
    parser.add_argument("--released-def", help="DEF of the layout, for the placement of reused nets")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty, standard cells first")
    parser.add_argument("--expect", action="append", default=[],
                        help="register expected to be new or changed, by name with or without its $ suffix")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True, help="ECO netlist to write")
    parser.add_argument("--ignore", action="append", default=[],
                        help="cells of the layout to leave out, such as unused spares (a pattern with *)")
    parser.add_argument("--qualifier-pairs", action="store_true",
                        help="also build a patch's qualifier as the AND of two released nets")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=6144, help="patterns, a multiple of 48")
    args = parser.parse_args()
    if args.width % (8 * len(BIASES)):
        parser.error("--width must be a multiple of 48")
    try:
        return run(args)
    except (PlanError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL {error}")
        return 1


def run(args):
    os.makedirs(args.work, exist_ok=True)

    # Read the cell functions
    library = read_liberty(args.lib[0])
    if not any(entry.get("functions") for entry in library.values()):
        raise PlanError(f"{args.lib[0]} gives no cell function; list the standard cells first")
    progress(f"{len(library)} cells read from {os.path.basename(args.lib[0])}")

    # Flatten both netlists
    flatten(args.released, args.lib, os.path.join(args.work, "released.json"), os.path.join(args.work, "released.log"))
    flatten(args.revised, args.lib, os.path.join(args.work, "revised.json"), os.path.join(args.work, "revised.log"))
    released = Netlist("released", os.path.join(args.work, "released.json"), library, args.ignore)
    revised = Netlist("revised", os.path.join(args.work, "revised.json"), library)
    places = read_placement(args.released_def) if args.released_def else {}
    if places:
        progress(f"{len(places)} placed components read")

    # Find new and changed registers
    planner = Planner(args, released, revised, places)
    planner.compare_registers()
    if planner.findings:
        for finding in planner.findings:
            print(f"FAIL {finding}")
        return 1

    # Build the plan
    plan = planner.plan()
    progress(f"plan: {len(plan['flops'])} flops, {len(plan['gates'])} gates, {len(plan['rewire'])} rewired pins, "
             f"{len(planner.reuse)} reused nets")

    # Apply it to the released netlist and check it by simulation
    clock_nets = {name: released.names[released.pin(context["neighbour"], "CLK")]
                  for name, context in planner.flop_context.items()}
    apply_plan(plan, args.released, args.netlist, clock_nets)
    flatten(args.netlist, args.lib, os.path.join(args.work, "eco.json"), os.path.join(args.work, "eco.log"))
    eco = Netlist("eco", os.path.join(args.work, "eco.json"), library, args.ignore)
    eco_signatures = Signatures(eco, args.seed, args.width)
    misses = compare(eco, eco_signatures, revised, planner.new, skip_ports=("scan_out",))
    if misses:
        for miss in misses[:20]:
            print(f"FAIL ECO netlist differs from the revised netlist: {miss}")
        return 1
    progress(f"ECO netlist matches the revised netlist in every register, output and macro pin "
             f"on {args.width} patterns")

    # Pick the pins that hold the new logic off
    ties, left_out = choose_ties(plan, eco, released, planner.old, args)
    plan["tie_low"] = [{"inst": instance, "pin": pin} for instance, pin in ties]
    progress(f"{len(ties)} pins tied low give the released netlist, {len(left_out)} left out")
    for instance, pin in left_out:
        progress(f"  left out {instance}/{pin}: tying it changes the released logic")

    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    write_report(args.report, args, planner, plan, ties, left_out, time.time() - START)
    progress(f"wrote {args.plan} and {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
