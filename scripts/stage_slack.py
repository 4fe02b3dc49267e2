#!/usr/bin/env python3
# Pipeline stage slack spread

import argparse
import re
import sys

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


def main():
    parser = argparse.ArgumentParser(description="Worst slack of each arithmetic stage of the stabilizer and blend")
    parser.add_argument("tsv")
    parser.add_argument("--spread", type=float, default=1.0)
    parser.add_argument("--grade", choices=sorted(GRADES), default="released")
    arguments = parser.parse_args()
    last_stage = GRADES[arguments.grade]["stages"]
    arithmetic = GRADES[arguments.grade]["arithmetic"]
    print(f"stage slack of the {arguments.grade} grade: stabilizer stages 1 to {last_stage['stab']}, "
          f"blend stages 1 to {last_stage['blend']}")

    # Read the endpoint slacks
    worst = {}
    with open(arguments.tsv) as table:
        header = table.readline().split()
        if header != ["pin", "slack_ns"]:
            print(f"FAIL {arguments.tsv} has no pin/slack header")
            return 1
        for number, line in enumerate(table, start=2):
            fields = line.split("\t")
            match = STAGE.search(fields[0])
            try:
                slack = float(fields[1])
            except (IndexError, ValueError):
                print(f"FAIL line {number} of {arguments.tsv} cannot be read: {line.strip()}")
                return 1
            if not match:
                print(f"FAIL line {number} names no pipeline stage: {fields[0]}")
                return 1
            key = (match.group(1), int(match.group(2)))
            worst[key] = min(slack, worst.get(key, slack))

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
