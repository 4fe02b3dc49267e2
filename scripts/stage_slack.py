#!/usr/bin/env python3
# Pipeline stage slack spread

import argparse
import re
import sys

from spare_map import SPARE, read_spare_map, registers, unescape

# Stages of each grade, and those that hold arithmetic
# Stage 0 is an input register and is not counted. In the released blend stage 3 is the curve lookup,
# a table read with no arithmetic, so it is not counted either. The 130 MHz grade reads the curve
# inside stage 4, beside the gain rows, so all five of its blend stages are counted. Uncounted
# stages are still reported.
GRADES = {
    "released": {
        "stages": {"stab": 6, "blend": 4},
        "arithmetic": {"stab": {1, 2, 3, 4, 5, 6}, "blend": {1, 2, 4}},
    },
    "fast": {
        "stages": {"stab": 7, "blend": 5},
        "arithmetic": {"stab": {1, 2, 3, 4, 5, 6, 7}, "blend": {1, 2, 3, 4, 5}},
    },
}
STAGE = re.compile(r"(?:^|/)(stab|blend)_s(\d+)_")
HEADERS = (["pin", "slack_ns"], ["pin", "slack_ns", "nets"])


def main():
    parser = argparse.ArgumentParser(description="Worst slack of each arithmetic stage of the stabilizer and blend")
    parser.add_argument("tsv")
    parser.add_argument("--spread", type=float, default=1.0)
    parser.add_argument("--grade", choices=sorted(GRADES), default="released")
    parser.add_argument("--spare-map", help="map of the spares that an ECO used, whose registers then count")
    arguments = parser.parse_args()
    last_stage = GRADES[arguments.grade]["stages"]
    arithmetic = GRADES[arguments.grade]["arithmetic"]
    print(f"stage slack of the {arguments.grade} grade: stabilizer stages 1 to {last_stage['stab']}, "
          f"blend stages 1 to {last_stage['blend']}")
    entries = {}
    if arguments.spare_map:
        try:
            entries = read_spare_map(arguments.spare_map)
        except ValueError as error:
            print(f"FAIL {error}")
            return 1
    mapped = registers(entries)

    # Read the endpoint slacks, and the spare flops with the nets that they drive
    worst = {}
    spares = {}
    with open(arguments.tsv) as table:
        header = table.readline().split()
        if header not in HEADERS:
            print(f"FAIL {arguments.tsv} has no pin/slack header")
            return 1
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                slack = float(fields[1])
            except (IndexError, ValueError):
                print(f"FAIL line {number} of {arguments.tsv} cannot be read: {line.strip()}")
                return 1
            instance = fields[0].rpartition("/")[0]
            if SPARE.match(instance):
                if len(fields) != 3:
                    print(f"FAIL line {number} of {arguments.tsv} gives no nets of spare {instance}")
                    return 1
                spares[instance] = (slack, [unescape(net) for net in fields[2].split()])
                continue
            match = STAGE.search(fields[0])
            if not match:
                print(f"FAIL line {number} names no pipeline stage: {fields[0]}")
                return 1
            key = (match.group(1), int(match.group(2)))
            worst[key] = min(slack, worst.get(key, slack))

    # Check the map against the spare flops
    # A spare flop that drives a pipeline register's net without a register entry would be left out.
    faults = 0
    for instance, entry in sorted(mapped.items()):
        if instance not in spares:
            print(f"FAIL the spare map names {instance}, which is not a spare flop of the layout")
            faults += 1
        elif entry["net"] not in spares[instance][1]:
            print(f"FAIL the spare map gives {instance} the net {entry['net']}, but it drives "
                  f"{' '.join(spares[instance][1]) or 'no net'}")
            faults += 1
        elif spares[instance][0] == float("inf"):
            print(f"FAIL {entry['rtl']} on spare {instance} has no timed path to its data pin")
            faults += 1
    for instance, (slack, nets) in sorted(spares.items()):
        for net in nets:
            if instance in mapped or not STAGE.search(net):
                continue
            reason = "the spare map does not give it as a register" if instance in entries else \
                "no spare map names it"
            print(f"FAIL spare flop {instance} drives the pipeline register net {net}, and {reason}")
            faults += 1
    if faults:
        return 1

    # Count each mapped register in its stage
    listed = []
    for instance, entry in sorted(mapped.items(), key=lambda item: item[1]["rtl"]):
        slack = spares[instance][0]
        stage = "none"
        match = STAGE.search(entry["rtl"])
        if match:
            key = (match.group(1), int(match.group(2)))
            worst[key] = min(slack, worst.get(key, slack))
            stage = f"{key[0]}_s{key[1]}"
        listed.append((entry["rtl"], instance, stage, slack))

    # Hold the stages to the grade's
    # A stage beyond the grade's last one means that the layout is of another grade.
    extra = sorted(f"{unit}_s{stage}" for unit, stage in worst if stage > last_stage[unit])
    if extra:
        print(f"FAIL the {arguments.grade} grade has no stage {', '.join(extra)}, which the layout holds")
        return 1
    missing = [f"{unit}_s{stage}" for unit, stages in arithmetic.items() for stage in sorted(stages)
               if (unit, stage) not in worst]
    if missing:
        print(f"FAIL no endpoint found for {', '.join(missing)}")
        return 1

    # Judge the spread over the arithmetic stages
    print("stage        worst slack (ns)")
    for (unit, stage), slack in sorted(worst.items()):
        counted = "" if stage in arithmetic[unit] else "  (not counted)"
        print(f"{unit}_s{stage:<6d} {slack:8.3f}{counted}")
    if arguments.spare_map:
        print(f"registers on spares, from {arguments.spare_map}")
        print(f"  {'register':40s} {'instance':20s} {'stage':8s} slack (ns)")
        for register, instance, stage, slack in listed:
            print(f"  {register:40s} {instance:20s} {stage:8s} {slack:8.3f}")
    counted = [worst[(unit, stage)] for unit, stages in arithmetic.items() for stage in stages]
    spread = max(counted) - min(counted)
    print(f"FIGURE stage_slack_spread_ns {spread:.3f}")
    if spread > arguments.spread:
        print(f"FAIL the arithmetic stages' worst slacks spread over {spread:.3f} ns, more than {arguments.spread} ns")
        return 1
    print("PASS stage slack spread")
    return 0


if __name__ == "__main__":
    sys.exit(main())
