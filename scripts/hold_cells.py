#!/usr/bin/env python3
"""Count the hold cells of a layout.

The timing repair names each cell that it inserts for hold ``hold<N>``, inside the module of the
net that it repairs, so a flat DEF holds them both at the top (``hold12``) and under a hierarchy
prefix (``u_coef_mem/u_bank0/hold3``). Every such component is counted, by cell type and by
prefix. A DEF without a COMPONENTS section, or one whose section does not end, fails.
"""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
HOLD_NAME = re.compile(r"^(?:(.*)/)?hold\d+$")


def read_components(path):
    """Return (name, cell) of every component of the DEF, or raise ValueError."""
    components = []
    inside = False
    seen = False
    ended = False
    declared = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    inside = seen = True
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            match = COMPONENT.match(line)
            if match:
                components.append((match.group(1), match.group(2)))
    if not seen:
        raise ValueError(f"{path} has no COMPONENTS section")
    if not ended:
        raise ValueError(f"{path}: the COMPONENTS section does not end")
    if declared != len(components):
        raise ValueError(f"{path}: COMPONENTS declares {declared} but lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="final DEF of the layout")
    args = parser.parse_args()
    try:
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    by_cell = collections.Counter()
    by_prefix = collections.Counter()
    for name, cell in components:
        match = HOLD_NAME.match(name)
        if match:
            by_cell[cell] += 1
            prefix = re.sub(r"\d+", "N", match.group(1)) if match.group(1) else "(top)"
            by_prefix[prefix] += 1
    total = sum(by_cell.values())
    print(f"hold cells: {total} of {len(components)} components in {args.def_file}")
    for cell, count in sorted(by_cell.items(), key=lambda item: (-item[1], item[0])):
        print(f"  cell    {cell:28s} {count:6d}")
    for prefix, count in sorted(by_prefix.items(), key=lambda item: (-item[1], item[0])):
        print(f"  inside  {prefix:28s} {count:6d}")
    print(f"FIGURE hold_cells {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
