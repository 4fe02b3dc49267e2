#!/usr/bin/env python3
# Compare points behind undecided registers

import argparse
import collections
import re
import sys

from spare_map import read_spare_map, registers

OUTPUT_PIN = re.compile(r"^(Q|Q_N|X|Y|GCLK|[AB]_DOUT)$")
MEMORY = re.compile(r"^RM_IHPSG13_")
SIDE_PINS = {"SCD", "SCE", "CLK", "RESET_B"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s+\[\d+\]|\\\S+\s|[^()\s]+)\s*\)")

# Blend register that drives the curve index in each grade
# The released blend registers the index in stage 2, and the 130 MHz grade in stage 3.
INDEX_REGISTER = {
    "released": "u_blend/blend_s2_index",
    "fast": "u_blend/blend_s3_index",
}


def read_netlist(path):
    text = open(path).read()
    instances = []
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = []
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                pins += [(pin, part.strip()) for part in net[1:-1].split(",")]
            else:
                pins.append((pin, net.strip()))
        outputs = [net for pin, net in pins if OUTPUT_PIN.match(pin)]
        index = len(instances)
        instances.append((master, name.lstrip("\\"), outputs))
        for pin, net in pins:
            if not OUTPUT_PIN.match(pin):
                loads[net].append((index, pin))
    ports = set(re.findall(r"output\s+(?:\[\d+:\d+\]\s+)?(\S+?);", text))
    return instances, loads, ports


# Follow the data forward from a register to the first output port or memory input
# Scan, clock and reset pins are not followed, and the scan outputs do not count, since the
# equivalence proofs compare the block with scan held off.
def first_compare_point(start, instances, loads, ports):
    seen = set()
    front = list(instances[start][2])
    while front:
        reached = []
        for net in front:
            if net in seen:
                continue
            seen.add(net)
            if re.sub(r"\[\d+\]$", "", net) in ports:
                return "output " + re.sub(r"\[\d+\]$", "", net)
            for index, pin in loads.get(net, []):
                master, name, outputs = instances[index]
                if MEMORY.match(master):
                    return f"memory input {name}/{pin}"
                if pin not in SIDE_PINS:
                    reached += outputs
        front = reached
    return None


def register_name(point, grade):
    # The top-level name of the blend's curve index is the blend's own stage register
    match = re.match(r"blend_curve_index\[(\d+)\]$", point)
    if match:
        bit = int(match.group(1))
        return f"{INDEX_REGISTER[grade]}[{bit // 7}][{bit % 7}]"
    return point.replace(".", "/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--points", required=True, help="sign-off's rtl/points.txt")
    parser.add_argument("--grade", choices=sorted(INDEX_REGISTER), default="released")
    parser.add_argument("--spare-map", help="map of the spares that an ECO used, for the registers that they carry")
    args = parser.parse_args()

    instances, loads, ports = read_netlist(args.netlist)
    ports.discard("scan_out")
    print(f"cones: {len(instances)} instances, outputs {', '.join(sorted(ports))}, {args.grade} grade")
    by_register = {}
    for index, (master, name, outputs) in enumerate(instances):
        by_register[name.split("$")[0]] = index

    # Take each register on a used spare by its RTL name
    if args.spare_map:
        try:
            mapped = registers(read_spare_map(args.spare_map))
        except ValueError as error:
            sys.exit(f"FAIL {error}")
        for instance, entry in sorted(mapped.items()):
            if instance not in by_register:
                sys.exit(f"FAIL the spare map names {instance}, which the netlist does not hold")
            by_register[entry["rtl"]] = by_register[instance]
            print(f"cones: {entry['rtl']} is carried by spare {instance}")

    # Read the undecided registers, and those that synthesis removed
    # A register only in the RTL has no cone in the netlist, so it is listed and not followed.
    points = []
    removed = collections.Counter()
    for line in open(args.points):
        if not line.strip():
            continue
        if line.startswith("only in the RTL: "):
            removed[re.sub(r"\[\d+\]", "", line.split()[-1])] += 1
            continue
        if not line.startswith("undecided registers "):
            sys.exit(f"FAIL unparsed line in {args.points}: {line.rstrip()}")
        points.append(line.split()[-1])
    for group, count in sorted(removed.items()):
        print(f"{count:4d}  {group:45s}  only in the RTL, not followed")

    table = collections.Counter()
    failures = 0
    for point in points:
        index = by_register.get(register_name(point, args.grade))
        if index is None:
            print(f"FAIL register {point} is not in the netlist")
            failures += 1
            continue
        reached = first_compare_point(index, instances, loads, ports)
        if reached is None:
            print(f"FAIL register {point} reaches no output or memory input")
            failures += 1
            continue
        group = re.sub(r"\[\d+\]", "", point)
        table[(group, re.sub(r"\[\d+\]", "", reached))] += 1

    for (group, reached), count in sorted(table.items()):
        print(f"{count:4d}  {group:45s}  {reached}")
    if failures or not points:
        sys.exit(f"FAIL {failures} of {len(points)} registers reach no compare point")
    print(f"PASS {len(points)} registers, each in the cone of an output or memory input")


if __name__ == "__main__":
    main()
