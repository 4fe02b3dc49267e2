#!/usr/bin/env python3
# Hand-off netlist against sign-off

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

# Sign-off reads the layout as the DEF under [files] def of its configuration, and writes the netlist
# that its gate-level simulation and equivalence read from that DEF, as layout/final.v in its run folder.
SIGNED_NETLIST = "layout/final.v"


def read_netlist(path):
    """Ports, wires, assigns and instances of every module, as sets and maps that ignore order."""
    text = re.sub(r"//.*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        statements = [" ".join(statement.split()) for statement in body.split(";")]
        header = statements[0]
        name = header.split("(")[0].strip()
        module = {"ports": header[len(name):].replace(" ", ""), "declarations": set(), "assigns": set(), "instances": {}}
        for statement in statements[1:]:
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output", "inout", "wire"):
                module["declarations"].add(statement)
            elif word == "assign":
                module["assigns"].add(statement.replace(" ", ""))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
                if not match:
                    raise ValueError(f"{path}: unread statement '{statement[:80]}'")
                pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3)))
                module["instances"][match.group(2)] = (match.group(1), pins)
        modules[name] = module
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules


def differences(handoff, signed):
    """Lines that name the first differences between two read netlists."""
    found = []
    for name in sorted(set(handoff) | set(signed)):
        if name not in handoff or name not in signed:
            found.append(f"module {name} is only in the {'sign-off' if name in signed else 'hand-off'} netlist")
            continue
        ours, theirs = handoff[name], signed[name]
        if ours["ports"] != theirs["ports"]:
            found.append(f"module {name}: port lists differ")
        for key in ("declarations", "assigns"):
            for entry in sorted(ours[key] ^ theirs[key])[:5]:
                found.append(f"module {name}: '{entry}' is only in the {'hand-off' if entry in ours[key] else 'sign-off'} netlist")
        for instance in sorted(set(ours["instances"]) ^ set(theirs["instances"]))[:5]:
            found.append(f"module {name}: instance {instance} is only in the "
                         f"{'hand-off' if instance in ours['instances'] else 'sign-off'} netlist")
        for instance in sorted(set(ours["instances"]) & set(theirs["instances"])):
            if ours["instances"][instance] != theirs["instances"][instance]:
                found.append(f"module {name}: instance {instance} differs, {ours['instances'][instance]} "
                             f"against {theirs['instances'][instance]}")
                if len(found) > 10:
                    break
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off netlist with the netlist that sign-off read")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--layout", required=True, help="DEF that the hand-off views were written from")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    arguments = parser.parse_args()

    # Find the layout that sign-off read and its verdict
    try:
        config = tomllib.load(open(arguments.config, "rb"))
        layout_key = config["files"]["def"]
        for name, value in config.get("vars", {}).items():
            layout_key = layout_key.replace(f"${name}", str(value))
        report = json.load(open(os.path.join(arguments.run, "report.json")))
        signed_hash = report["inputs"][layout_key]
        verdict = report["verdict"]
    except (OSError, KeyError, ValueError) as error:
        print(f"netlist check: FAIL cannot read the sign-off run: {error!r}")
        return 1
    print(f"netlist check: sign-off run {arguments.run} read {layout_key}, verdict {verdict}")
    layout_hash = hashlib.sha256(open(arguments.layout, "rb").read()).hexdigest()
    failures = 0
    if layout_hash != signed_hash:
        print(f"FAIL {arguments.layout} is not the layout that sign-off read ({layout_hash[:12]} against {signed_hash[:12]})")
        failures += 1
    if verdict != "PASS":
        print(f"FAIL the sign-off run did not pass ({verdict})")
        failures += 1

    # Compare the netlists statement by statement
    signed_path = os.path.join(arguments.run, SIGNED_NETLIST)
    print(f"netlist check: comparing {arguments.netlist} with {signed_path}", flush=True)
    try:
        handoff, signed = read_netlist(arguments.netlist), read_netlist(signed_path)
    except (OSError, ValueError) as error:
        print(f"netlist check: FAIL {error}")
        return 1
    found = differences(handoff, signed)
    for line in found:
        print(f"FAIL {line}")
    failures += len(found)
    instances = sum(len(module["instances"]) for module in handoff.values())
    if failures:
        print(f"netlist check: FAIL {failures} differences")
        return 1
    print(f"netlist check: PASS {instances} instances, every port, wire, assign and pin connection equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
