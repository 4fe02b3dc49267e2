#!/usr/bin/env python3
"""Power of the spare cells and of the clock tree at sign-off's workload"""

import argparse
import csv
import re
import sys

SPARE = re.compile(r"^spare_([a-z0-9]+)_")
CLOCK_CELL = re.compile(r"^sg13g2_(clkbuf|clkinv)_|^sg13g2_buf_")


def read_instances(path):
    """Return {instance: (cell, total W)} from sign-off's power table."""
    power = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ValueError(f"{path} has no instance, cell and total_w columns")
        total = header.index("total_w")
        for number, row in enumerate(reader, start=2):
            try:
                power[row[0]] = (row[1], float(row[total]))
            except (IndexError, ValueError):
                raise ValueError(f"line {number} of {path} cannot be read")
    if not power:
        raise ValueError(f"{path} lists no instance")
    return power


def clock_tree(power):
    """Power of the tree's buffers, which the tree builder names clkbuf_* or clkload*."""
    return sum(watts for name, (cell, watts) in power.items()
               if name.startswith(("clkbuf_", "clkload")) and CLOCK_CELL.match(cell))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of the layout with spares")
    parser.add_argument("--base", help="power/instances.tsv of the same design without spares")
    arguments = parser.parse_args()
    try:
        power = read_instances(arguments.instances)
        base = read_instances(arguments.base) if arguments.base else None
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # Spares by kind
    kinds = {}
    for name, (cell, watts) in power.items():
        if SPARE.match(name):
            count, total = kinds.get(cell, (0, 0.0))
            kinds[cell] = (count + 1, total + watts)
    if not kinds:
        print(f"FAIL {arguments.instances} lists no spare cell")
        return 1
    spares = sum(total for _, total in kinds.values())
    everything = sum(watts for _, watts in power.values())
    print(f"spare power from {arguments.instances}")
    for cell, (count, total) in sorted(kinds.items()):
        print(f"  {cell:<24} {count:5d} cells {1e6 * total:10.1f} uW")
    print(f"spare cells: {1e3 * spares:.3f} mW of {1e3 * everything:.2f} mW")
    print(f"FIGURE spare_power_mw {1e3 * spares:.3f}")

    # Clock tree beside the layout without spares
    tree = clock_tree(power)
    print(f"clock tree buffers: {1e3 * tree:.3f} mW")
    if base is not None:
        base_tree = clock_tree(base)
        base_total = sum(watts for _, watts in base.values())
        print(f"without spares: clock tree buffers {1e3 * base_tree:.3f} mW, total {1e3 * base_total:.2f} mW")
        print(f"FIGURE spare_clock_tree_mw {1e3 * (tree - base_tree):.3f}")
        print(f"FIGURE spare_total_mw {1e3 * (everything - base_total):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
