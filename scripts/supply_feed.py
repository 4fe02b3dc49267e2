#!/usr/bin/env python3
# Supply feed points of the chip grid

import argparse
import re
import sys

# Chip grid assumed over the block
# TopMetal2 straps run across the block's TopMetal1 straps. Each net has one 10 um strap every
# 200 um, VDD and VSS alternating 100 um apart, so neighbours stand 90 um apart, far beyond the
# 5 um that the kit's TM2.bR asks between wide straps. The first VDD strap is centred a quarter
# pitch above the die's lower edge.
CHIP_LAYER = "TopMetal2"
STRAP_LAYER = "TopMetal1"
CHIP_STRAP_WIDTH = 10.0
CHIP_STRAP_PITCH = 200.0
CHIP_STRAP_OFFSET = {"VDD": CHIP_STRAP_PITCH / 4, "VSS": 3 * CHIP_STRAP_PITCH / 4}

BEGIN_MARK = "# Supply feed points, written by scripts/supply_feed.py"
END_MARK = "# End of supply feed points"

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*;?\s*$")


def read_def(path):
    units = None
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                head = re.match(r"\s*-\s+(\S+)", line)
                if head:
                    net = head.group(1)
                    continue
                match = STRIPE.search(line)
                if not match or net not in straps or match.group(1) != STRAP_LAYER:
                    continue
                x0, y0 = int(match.group(3)), int(match.group(4))
                x1 = x0 if match.group(5) == "*" else int(match.group(5))
                y1 = y0 if match.group(6) == "*" else int(match.group(6))
                if x0 != x1:
                    sys.exit(f"FAIL {net} strap on {STRAP_LAYER} at x {x0} is not vertical")
                straps[net].append((x0, min(y0, y1), max(y0, y1), int(match.group(2))))
    if units is None or die is None:
        sys.exit(f"FAIL {path} has no UNITS or DIEAREA line")
    for net, found in straps.items():
        if not found:
            sys.exit(f"FAIL {path} has no {STRAP_LAYER} strap of {net}")
    return units, die, straps


def feed_points(units, die, straps):
    height = (die[3] - die[1]) / units
    points = {}
    for net, found in straps.items():
        rows = []
        y = CHIP_STRAP_OFFSET[net]
        while y < height:
            rows.append(y)
            y += CHIP_STRAP_PITCH
        points[net] = []
        for x, bottom, top, width in sorted(found):
            for row in rows:
                if bottom / units <= row <= top / units:
                    points[net].append((x / units, row))
        print(f"{net}: {len(found)} straps on {STRAP_LAYER}, {len(rows)} chip straps, "
              f"{len(points[net])} feed points")
    return points


def toml_block(points):
    lines = [BEGIN_MARK,
             f"# {CHIP_LAYER} straps {CHIP_STRAP_WIDTH:g} um wide every {CHIP_STRAP_PITCH:g} um for each net, "
             f"crossing the {STRAP_LAYER} straps"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for x, y in points[net]:
            lines.append(f'  ["{STRAP_LAYER}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    lines.append(END_MARK)
    return "\n".join(lines) + "\n"


def replace_block(text, block):
    begin = text.find(BEGIN_MARK)
    end = text.find(END_MARK)
    if begin < 0 or end < begin:
        sys.exit(f"FAIL the configuration has no block between '{BEGIN_MARK}' and '{END_MARK}'")
    end = text.index("\n", end) + 1
    return text[:begin] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true", help="rewrite the configuration's feed points")
    args = parser.parse_args()

    units, die, straps = read_def(args.def_file)
    block = toml_block(feed_points(units, die, straps))
    with open(args.config) as handle:
        text = handle.read()
    updated = replace_block(text, block)
    if updated == text:
        print(f"PASS the feed points in {args.config} match the layout's straps")
        return
    if args.write:
        with open(args.config, "w") as handle:
            handle.write(updated)
        print(f"wrote the feed points into {args.config}")
        return
    print(f"FAIL the feed points in {args.config} differ from the layout's straps; rerun with --write")
    sys.exit(1)


if __name__ == "__main__":
    main()
