#!/usr/bin/env python3
# Pipeline register fanout

import argparse
import re
import sys
from collections import defaultdict

from spare_map import SPARE, read_spare_map, registers, unescape

BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
REGISTER_OUTPUTS = {"Q", "Q_N"}
BUFFER_INPUTS = {"A"}
BUFFER_OUTPUTS = {"X", "Y"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
STAGE = re.compile(r"(?:^|/)(stab|blend)_s(\d+)_")
PIPELINES = r"(^|/)(stab|blend)_s\d+_|u_axis_in/pix_|u_coef_mem/blend_in_"

# Stages of each grade, and the registers that the grade adds ahead of the pipelines' input registers
# The 130 MHz grade registers the west stream at its pins before the parser that loads pix_*, and the
# bank read data beside the banks before the reference multiplexer that loads blend_in_ref.
GRADES = {
    "released": {"stages": {"stab": (0, 6), "blend": (1, 4)}, "added": None},
    "fast": {"stages": {"stab": (0, 7), "blend": (1, 5)},
             "added": r"u_axis_in/pin_|u_coef_mem/u_bank\d/read_capture"},
}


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
    parser.add_argument("--grade", choices=sorted(GRADES), default="released")
    parser.add_argument("--pattern", help="registers to judge (default: the grade's pipeline registers)")
    parser.add_argument("--limit", type=int, default=24)
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--spare-map", help="map of the spares that an ECO used, whose registers then count")
    arguments = parser.parse_args()
    entries = {}
    if arguments.spare_map:
        try:
            entries = read_spare_map(arguments.spare_map)
        except ValueError as error:
            print(f"FAIL {error}")
            return 1
    mapped = registers(entries)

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
    grade = GRADES[arguments.grade]
    if arguments.pattern is None:
        arguments.pattern = PIPELINES + (f"|{grade['added']}" if grade["added"] else "")
    pattern = re.compile(arguments.pattern)

    # Check the map against the spares of the netlist
    # A used spare keeps its instance name and only its output net takes the register's name, so a
    # spare flop that drives a pipeline register's net without a register entry would be left out.
    by_name = {name: (master, pins) for master, name, pins in cells}
    faults = 0
    for instance, entry in sorted(entries.items()):
        if instance not in by_name:
            print(f"FAIL the spare map names {instance}, which the netlist does not hold")
            faults += 1
            continue
        master, pins = by_name[instance]
        nets = {unescape(net) for pin, net in pins.items() if pin in REGISTER_OUTPUTS | BUFFER_OUTPUTS}
        if master != entry["master"]:
            print(f"FAIL the spare map gives {instance} the cell {entry['master']}, but it is {master}")
            faults += 1
        elif entry["kind"] == "register" and not REGISTER_OUTPUTS & pins.keys():
            print(f"FAIL the spare map gives {instance} as a register, but {master} is no flop")
            faults += 1
        elif entry["net"] not in nets:
            print(f"FAIL the spare map gives {instance} the net {entry['net']}, but it drives "
                  f"{' '.join(sorted(nets)) or 'no net'}")
            faults += 1
    for master, name, pins in cells:
        if not SPARE.match(name) or name in mapped:
            continue
        for pin in sorted(REGISTER_OUTPUTS & pins.keys()):
            net = unescape(pins[pin])
            if pattern.search(net):
                reason = "the spare map does not give it as a register" if name in entries else \
                    "no spare map names it"
                print(f"FAIL spare flop {name} drives the pipeline register net {net}, and {reason}")
                faults += 1
    if faults:
        return 1

    # Find every stage of the grade, and no later one
    # A mapped spare counts in the stage of the register that it carries.
    found = set()
    for master, name, pins in cells:
        match = STAGE.search(mapped[name]["rtl"] if name in mapped else name)
        if match and REGISTER_OUTPUTS & pins.keys():
            found.add((match.group(1), int(match.group(2))))
    expected = {(unit, stage) for unit, (first, last) in grade["stages"].items()
                for stage in range(first, last + 1)}
    stage_faults = 0
    missing = sorted(f"{unit}_s{stage}" for unit, stage in expected - found)
    if missing:
        print(f"FAIL no register of {', '.join(missing)} in the {arguments.grade} grade's netlist")
        stage_faults += 1
    extra = sorted(f"{unit}_s{stage}" for unit, stage in found
                   if stage > grade["stages"][unit][1])
    if extra:
        print(f"FAIL the {arguments.grade} grade has no stage {', '.join(extra)}, which the netlist holds")
        stage_faults += 1

    # Count the leaf loads of every pipeline register output
    # Each result is (loads, register, pin, spare), where spare is the instance that carries a mapped register.
    results = []
    spare_results = []
    for master, name, pins in cells:
        register, spare = (mapped[name]["rtl"], name) if name in mapped else (name, "")
        judged = pattern.search(register)
        if not judged and not spare:
            continue
        for pin in REGISTER_OUTPUTS & pins.keys():
            net = pins[pin]
            row = (count_leaves(net, loads, driven_by_buffer, {net}, ports), register, pin, spare)
            if judged:
                results.append(row)
            if spare:
                spare_results.append(row + (bool(judged),))
    if not results:
        print(f"FAIL no register matches {arguments.pattern}")
        return 1

    # Report the largest and judge them
    results.sort(reverse=True)
    print(f"pipeline registers of the {arguments.grade} grade: {len(results)} outputs, "
          f"limit {arguments.limit} leaf loads")
    for count, name, pin, spare in results[:arguments.top]:
        print(f"  {count:5d}  {name} on {spare}/{pin}" if spare else f"  {count:5d}  {name}/{pin}")
    if arguments.spare_map:
        print(f"registers on spares, from {arguments.spare_map}")
        for count, name, pin, spare, judged in sorted(spare_results, key=lambda row: (row[1], row[2])):
            print(f"  {count:5d}  {name} on {spare}/{pin}{'' if judged else '  (not a pipeline register)'}")
    over = [row for row in results if row[0] > arguments.limit]
    print(f"FIGURE pipeline_fanout_max {results[0][0]}")
    if over:
        print(f"FAIL {len(over)} register outputs exceed {arguments.limit} leaf loads")
        return 1
    if stage_faults:
        return 1
    print("PASS pipeline fanout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
