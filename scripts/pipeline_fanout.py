#!/usr/bin/env python3
# Pipeline register fanout

import argparse
import re
import sys
from collections import defaultdict

BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
REGISTER_OUTPUTS = {"Q", "Q_N"}
BUFFER_INPUTS = {"A"}
BUFFER_OUTPUTS = {"X", "Y"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    module = text[text.index("module"):]
    cells = []
    ports = set()
    for statement in module.split(";"):
        statement = " ".join(statement.split()) + ";"
        if statement.startswith("output"):
            ports.update(word.strip(" ;,") for word in statement.split()[1:] if not word.startswith("["))
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return cells, ports


def leaf_loads(cells):
    loads = defaultdict(list)
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin not in REGISTER_OUTPUTS and pin not in BUFFER_OUTPUTS:
                loads[net].append((master, name, pin))
    return loads


def count_leaves(net, loads, driven_by_buffer, seen, ports):
    total = 1 if net in ports else 0
    for master, name, pin in loads.get(net, []):
        if BUFFER_CELL.match(master) and pin in BUFFER_INPUTS:
            out = driven_by_buffer.get(name)
            if out is not None and out not in seen:
                seen.add(out)
                total += count_leaves(out, loads, driven_by_buffer, seen, ports)
        else:
            total += 1
    return total


def main():
    parser = argparse.ArgumentParser(description="Leaf loads of pipeline registers through buffers and inverters")
    parser.add_argument("netlist")
    parser.add_argument("--pattern", default=r"(^|/)(stab|blend)_s\d+_|u_axis_in/pix_|u_coef_mem/blend_in_")
    parser.add_argument("--limit", type=int, default=24)
    parser.add_argument("--top", type=int, default=10)
    arguments = parser.parse_args()

    # Read the netlist and index the buffer outputs
    cells, ports = read_netlist(arguments.netlist)
    if not cells:
        print(f"FAIL no cells read from {arguments.netlist}")
        return 1
    loads = leaf_loads(cells)
    driven_by_buffer = {}
    for master, name, pins in cells:
        if BUFFER_CELL.match(master):
            for pin in BUFFER_OUTPUTS & pins.keys():
                driven_by_buffer[name] = pins[pin]

    # Count the leaf loads of every pipeline register output
    pattern = re.compile(arguments.pattern)
    results = []
    for master, name, pins in cells:
        if not pattern.search(name):
            continue
        for pin in REGISTER_OUTPUTS & pins.keys():
            net = pins[pin]
            results.append((count_leaves(net, loads, driven_by_buffer, {net}, ports), name, pin))
    if not results:
        print(f"FAIL no register matches {arguments.pattern}")
        return 1

    # Report the largest and judge them
    results.sort(reverse=True)
    print(f"pipeline registers: {len(results)} outputs, limit {arguments.limit} leaf loads")
    for count, name, pin in results[:arguments.top]:
        print(f"  {count:5d}  {name}/{pin}")
    over = [row for row in results if row[0] > arguments.limit]
    print(f"FIGURE pipeline_fanout_max {results[0][0]}")
    if over:
        print(f"FAIL {len(over)} register outputs exceed {arguments.limit} leaf loads")
        return 1
    print("PASS pipeline fanout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
