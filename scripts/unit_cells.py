#!/usr/bin/env python3
"""Cell count and area of each unit of a hierarchical netlist."""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

MODULE = re.compile(r"^module\s+(\S+?)\s*\(", re.M)
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s*\(\s*$", re.M)
REGISTER = re.compile(r"^sg13g2_s?df")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_modules(path):
    """Return each module's list of (master, instance) pairs."""
    text = open(path).read()
    modules = {}
    starts = [(m.start(), m.group(1)) for m in MODULE.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = text.index("endmodule", start)
        modules[name] = [(m.group(1), m.group(2).lstrip("\\")) for m in INSTANCE.finditer(text, start, end)
                         if m.group(1) not in ("module", "input", "output", "wire", "inout", "assign")]
    return modules


class Tally:
    def __init__(self):
        self.cells = 0
        self.registers = 0
        self.area = 0.0
        self.macros = 0
        self.macro_area = 0.0

    def add(self, other):
        self.cells += other.cells
        self.registers += other.registers
        self.area += other.area
        self.macros += other.macros
        self.macro_area += other.macro_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="xdn")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--split", nargs="*", default=[], help="units whose own instances are listed too")
    parser.add_argument("--least", type=int, default=50, help="smaller instances of a split unit join its other cells")
    parser.add_argument("--gather", nargs="*", default=[],
                        help="modules counted on a row of their own wherever they are instantiated")
    parser.add_argument("--gather-name", default="gathered modules", help="name of that row")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText table")
    args = parser.parse_args()

    # Read the views and the netlist
    sizes = read_lef_sizes(args.lef)
    print(f"Reading {args.netlist}", file=sys.stderr)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        print(f"FAIL module {args.top} not in {args.netlist}")
        return 1

    # Roll up each module's cells through its instances
    memo = {}
    missing = Counter()

    gathered = {name for name in modules if any(fnmatch.fnmatchcase(name, p) for p in args.gather)}
    if args.gather and not gathered:
        print(f"FAIL no module matches {' '.join(args.gather)}")
        return 1
    gathered_total = Tally()

    def tally(module):
        if module in memo:
            return memo[module]
        total = Tally()
        for master, _ in modules[module]:
            if master in gathered:
                continue
            if master in modules:
                total.add(tally(master))
            elif master.startswith("RM_"):
                total.macros += 1
                total.macro_area += sizes.get(master, 0.0)
            else:
                if master not in sizes:
                    missing[master] += 1
                total.cells += 1
                total.registers += bool(REGISTER.match(master))
                total.area += sizes.get(master, 0.0)
        memo[module] = total
        return total

    # Count the gathered modules once for each instance
    def gather(module):
        for master, _ in modules[module]:
            if master in gathered:
                gathered_total.add(tally(master))
            if master in modules:
                gather(master)

    gather(args.top)

    # List the top's units, and the instances of the split units
    rows = []
    glue = Tally()
    for master, name in modules[args.top]:
        if master in gathered:
            continue
        if master not in modules:
            glue.cells += 1
            glue.registers += bool(REGISTER.match(master))
            glue.area += sizes.get(master, 0.0)
            continue
        rows.append((name, tally(master)))
        if name in args.split:
            own = Tally()
            for sub_master, sub_name in modules[master]:
                if sub_master in gathered:
                    continue
                if sub_master in modules and tally(sub_master).cells >= args.least:
                    rows.append((f"{name}/{sub_name}", tally(sub_master)))
                elif sub_master in modules:
                    own.add(tally(sub_master))
                else:
                    own.cells += 1
                    own.registers += bool(REGISTER.match(sub_master))
                    own.area += sizes.get(sub_master, 0.0)
            rows.append((f"{name} (other cells)", own))
    if args.gather:
        rows.append((args.gather_name, gathered_total))
    rows.append(("top-level cells", glue))
    total = Tally()
    total.add(tally(args.top))
    total.add(gathered_total)
    rows.append(("total", total))
    if missing:
        print(f"FAIL no LEF size for {', '.join(sorted(missing))}")
        return 1

    # Print the table
    header = ("unit", "cells", "registers", "cell area um2", "macros")
    lines = [(name, f"{t.cells:,}", f"{t.registers:,}", f"{t.area:,.0f}", str(t.macros) if t.macros else "")
             for name, t in rows]
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    if args.rst:
        print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join([line[0].ljust(widths[0])] + [v.rjust(w) for v, w in zip(line[1:], widths[1:])]).rstrip())
    if args.rst:
        print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
