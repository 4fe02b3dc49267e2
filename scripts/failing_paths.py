#!/usr/bin/env python3
"""Failing setup endpoints grouped by unit and by class."""

import argparse
import collections
import re
import sys

MEMORY_PINS = re.compile(r"/u_macro/[AB]_DOUT\[")
MEMORY_INPUTS = re.compile(r"/u_macro/[AB]_[A-Z_]+(\[\d+\])?$")
ARITHMETIC_UNITS = ("u_stabilizer", "u_blend", "u_inv_stabilizer", "u_gain_curve", "u_noise_est")
ARITHMETIC_NAMES = re.compile(r"(_s\d+_|stage|lift|predict|update|inv_s\d)")


def unit_of(name):
    parts = name.split("/")
    if len(parts) == 1:
        return "ports"
    if parts[0] in ("u_dwt_fwd", "u_dwt_inv") and len(parts) > 2:
        return "/".join(parts[:2])
    return parts[0]


def class_of(end, start):
    if "/" not in end or "/" not in start:
        return "port"
    if MEMORY_PINS.search(start):
        return "memory read"
    if MEMORY_INPUTS.search(end):
        return "memory input"
    if unit_of(end).split("/")[0] in ARITHMETIC_UNITS or ARITHMETIC_NAMES.search(end):
        return "arithmetic stage"
    return "control"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv", help="endpoint, startpoint and slack of each failing endpoint")
    args = parser.parse_args()

    rows = []
    with open(args.tsv) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "startpoint", "slack_ns"]:
            print(f"FAIL {args.tsv}: unexpected header {header}")
            return 1
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                print(f"FAIL {args.tsv} line {number}: cannot read {line.strip()!r}")
                return 1
            rows.append((fields[0], fields[1], float(fields[2])))
    print(f"failing paths: {len(rows)} endpoints in {args.tsv}")

    groups = collections.defaultdict(list)
    for end, start, slack in rows:
        groups[(unit_of(end), class_of(end, start))].append((slack, end, start))

    print(f"{'unit':28} {'class':17} {'endpoints':>9} {'worst ns':>9}  worst endpoint")
    for (unit, kind), items in sorted(groups.items(), key=lambda item: min(item[1])[0]):
        slack, end, start = min(items)
        print(f"{unit:28} {kind:17} {len(items):9d} {slack:9.3f}  {end} from {start}")
    by_class = collections.defaultdict(list)
    for (unit, kind), items in groups.items():
        by_class[kind] += items
    print()
    for kind, items in sorted(by_class.items(), key=lambda item: min(item[1])[0]):
        print(f"class {kind:17} {len(items):5d} endpoints, worst {min(items)[0]:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
