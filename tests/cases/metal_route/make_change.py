#!/usr/bin/env python3
# Test change of spare gates on a routed DEF

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import held_routes  # noqa: E402

OUTPUT_PINS = {"Y", "X", "Q", "Q_N"}


def main():
    parser = argparse.ArgumentParser(description="Rewire spare gates of a routed DEF as a small ECO would, for the "
                                                 "metal-only route")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--island", default="r2c3", help="island of the gate, as in spare_r2c3_nand20")
    parser.add_argument("--far-island", help="island whose inverter a new net from this island's inverter drives")
    parser.add_argument("--float-island", help="island whose inverter input a new net without a driver joins to this "
                                               "island's second inverter input, which can break the antenna rules")
    parser.add_argument("--reach", type=float, default=40.0, help="radius in um in which existing nets are taken")
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets-out", required=True, help="list of the changed nets")
    arguments = parser.parse_args()

    lines = held_routes.read_lines(arguments.def_file)
    sections = held_routes.find_sections(lines, arguments.def_file)
    dbu = held_routes.def_units(lines, arguments.def_file)

    # Read the places of the cells
    places = {}
    for first, last, tokens in held_routes.entries(lines, sections["COMPONENTS"], arguments.def_file):
        if "(" in tokens:
            index = tokens.index("(")
            places[tokens[1]] = (int(tokens[index + 1]), int(tokens[index + 2]))

    # Read the nets' pins and wiring layers
    nets = {}
    pin_net = {}
    for first, last, tokens in held_routes.entries(lines, sections["NETS"], arguments.def_file):
        name = tokens[1]
        connections = []
        position = 2
        while tokens[position] == "(":
            connections.append((tokens[position + 1], tokens[position + 2]))
            pin_net[(tokens[position + 1], tokens[position + 2])] = name
            position = tokens.index(")", position) + 1
        layers = {tokens[index + 1] for index in range(len(tokens) - 1) if tokens[index] in ("ROUTED", "NEW")}
        nets[name] = {"first": first, "last": last, "connections": connections, "rest": tokens[position:],
                      "layers": layers, "clock": "CLOCK" in tokens[position:position + 4] or "NONDEFAULTRULE" in tokens}

    # Rewire the gate: both inputs to nearby nets, its output to a new net into another spare of the island
    gate = f"spare_{arguments.island}_nand20"
    follower = f"spare_{arguments.island}_nor20"
    if gate not in places or follower not in places:
        print(f"test change: FAIL no {gate} or {follower} in {arguments.def_file}")
        return 1
    origin = places[gate]
    candidates = []
    for (instance, pin), name in pin_net.items():
        if pin not in OUTPUT_PINS or instance.startswith("spare_") or instance not in places:
            continue
        net = nets[name]
        if net["clock"] or len(net["connections"]) > 6 or net["layers"] - {"Metal1", "Metal2", "Metal3"}:
            continue
        distance = math.dist(origin, places[instance]) / dbu
        if distance <= arguments.reach:
            candidates.append((distance, name, instance))
    candidates.sort()
    chosen = []
    for distance, name, instance in candidates:
        if name not in [entry[1] for entry in chosen]:
            chosen.append((distance, name, instance))
        if len(chosen) == 2:
            break
    if len(chosen) < 2:
        print(f"test change: FAIL fewer than two nets within {arguments.reach} um of {gate}")
        return 1
    moves = [((gate, "A"), chosen[0][1]), ((gate, "B"), chosen[1][1])]
    new_nets = {f"eco_test_{arguments.island}": [(gate, "Y"), (follower, "A")]}
    moves.append(((follower, "A"), None))
    if arguments.far_island:
        source = f"spare_{arguments.island}_inv0"
        target = f"spare_{arguments.far_island}_inv0"
        if target not in places:
            print(f"test change: FAIL no {target}")
            return 1
        new_nets[f"eco_test_{arguments.island}_{arguments.far_island}"] = [(source, "Y"), (target, "A")]
        moves.append(((target, "A"), None))
        print(f"test change: {source} drives {target}, "
              f"{(abs(places[source][0] - places[target][0]) + abs(places[source][1] - places[target][1])) / dbu:.0f} "
              f"um apart in x and y")
    if arguments.float_island:
        pins = [(f"spare_{island}_inv1", "A") for island in (arguments.island, arguments.float_island)]
        if pins[1][0] not in places:
            print(f"test change: FAIL no {pins[1][0]}")
            return 1
        new_nets[f"eco_test_float_{arguments.float_island}"] = pins
        moves.extend((pin, None) for pin in pins)
        print(f"test change: {pins[0][0]}/A and {pins[1][0]}/A joined without a driver")
    changed = set()
    for pin, target in moves:
        if pin not in pin_net:
            print(f"test change: FAIL {pin[0]}/{pin[1]} is on no net")
            return 1
        source = pin_net[pin]
        nets[source]["connections"].remove(pin)
        changed.add(source)
        if target is not None:
            nets[target]["connections"].append(pin)
            changed.add(target)
        print(f"test change: {pin[0]}/{pin[1]} moved from {source} to {target or 'a new net'}")
    for distance, name, instance in chosen:
        print(f"test change: {name}, driven by {instance} {distance:.1f} um from {gate}, on {', '.join(sorted(nets[name]['layers']))}")

    # Write the patched DEF
    output = []
    replaced = {nets[name]["first"]: name for name in changed}
    index = 0
    nets_section = sections["NETS"]
    while index < len(lines):
        if index == nets_section.header:
            output.append(f"NETS {len(nets) + len(new_nets)} ;\n")
            index += 1
        elif index in replaced:
            net = nets[replaced[index]]
            rest = " ".join(net["rest"]).replace(" NEW ", "\n      NEW ").replace(" + ", "\n      + ")
            output.append(f"    - {replaced[index]} {' '.join(f'( {cell} {pin} )' for cell, pin in net['connections'])}\n")
            output.append(f"      {rest}\n")
            index = net["last"] + 1
        elif index == nets_section.end:
            for name, pins in new_nets.items():
                output.append(f"    - {name} {' '.join(f'( {cell} {pin} )' for cell, pin in pins)} + USE SIGNAL ;\n")
            output.append(lines[index])
            index += 1
        else:
            output.append(lines[index])
            index += 1
    with open(arguments.out, "w", encoding="utf-8", errors="surrogateescape", newline="") as handle:
        handle.writelines(output)
    with open(arguments.nets_out, "w", encoding="utf-8") as handle:
        for name in sorted(changed) + list(new_nets):
            handle.write(name + "\n")
    print(f"test change: wrote {arguments.out} and {len(changed) + len(new_nets)} changed nets to {arguments.nets_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
