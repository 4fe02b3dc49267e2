#!/usr/bin/env python3
# ECO plan check

import argparse
import json
import re
import sys

FLOP_PINS = {"D", "Q", "RESET_B"}


def database_name(name):
    """A net or cell name as the layout database holds it, with escaped brackets."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def braced(word):
    if re.search(r"[{}\s]", word) or word.endswith("\\"):
        raise ValueError(f"name {word!r} cannot be passed on")
    return "{" + word + "}"


def pins_list(pins):
    return " ".join(f"{braced(pin)} {braced(database_name(net))}" for pin, net in sorted(pins.items()))


def check(plan):
    """Problems of a plan that the layout would only show later."""
    problems = []
    for key in ("flops", "gates", "new_nets", "rewire"):
        if key not in plan:
            problems.append(f"no {key} list")
    if problems:
        return problems
    new_nets = set(plan["new_nets"])
    if len(new_nets) != len(plan["new_nets"]):
        problems.append("a new net is listed twice")
    used, driven, names = set(), {}, set()
    for cell in plan["flops"] + plan["gates"]:
        name = cell.get("name", "")
        if not name or name in names:
            problems.append(f"cell name {name!r} is empty or repeated")
        names.add(name)
        if not cell.get("master", "").startswith("sg13g2_"):
            problems.append(f"{name} has no kit master")
        for pin, net in cell.get("pins", {}).items():
            used.add(net)
            if pin in ("Q", "X", "Y"):
                if net in driven:
                    problems.append(f"net {net} has two drivers, {driven[net]} and {name}")
                driven[net] = name
    for flop in plan["flops"]:
        missing = FLOP_PINS - set(flop.get("pins", {}))
        if missing:
            problems.append(f"flop {flop.get('name')} lacks {', '.join(sorted(missing))}")
    for rewire in plan["rewire"]:
        used.add(rewire["net"])
    for net in sorted(new_nets - set(driven)):
        problems.append(f"new net {net} has no driver in the plan")
    for net in sorted(new_nets - used):
        problems.append(f"new net {net} is not used")
    for net in sorted(set(driven) - new_nets):
        problems.append(f"net {net} is driven by a new cell but not listed as new")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check an ECO plan and print it as a Tcl dictionary")
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()

    try:
        plan = json.load(open(arguments.plan))
    except (OSError, ValueError) as error:
        print(f"ECO plan: cannot read {arguments.plan}: {error}", file=sys.stderr)
        return 1
    problems = check(plan)
    if problems:
        for problem in problems:
            print(f"ECO plan: {problem}", file=sys.stderr)
        return 1

    # Print flops, gates, new nets and rewires as nested Tcl lists
    try:
        flops = [f"{{{braced(database_name(flop['name']))} {braced(flop['master'])} {{{pins_list(flop['pins'])}}} "
                 f"{braced(database_name(flop.get('gated_by') or ''))}}}" for flop in plan["flops"]]
        gates = [f"{{{braced(database_name(gate['name']))} {braced(gate['master'])} {{{pins_list(gate['pins'])}}}}}"
                 for gate in plan["gates"]]
        nets = [braced(database_name(net)) for net in plan["new_nets"]]
        rewires = [f"{{{braced(database_name(item['inst']))} {braced(item['pin'])} {braced(database_name(item['net']))}}}"
                   for item in plan["rewire"]]
    except ValueError as error:
        print(f"ECO plan: {error}", file=sys.stderr)
        return 1
    print(f"flops {{{' '.join(flops)}}}")
    print(f"gates {{{' '.join(gates)}}}")
    print(f"new_nets {{{' '.join(nets)}}}")
    print(f"rewire {{{' '.join(rewires)}}}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
