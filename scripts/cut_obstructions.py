#!/usr/bin/env python3
# Pin openings in the abstract's obstructions

import argparse
import re
import sys

HEADER = "# obstructions opened at the pins by scripts/cut_obstructions.py"


def layer_spacing(tech_lef):
    """Smallest spacing of each routing layer of the technology LEF, in um."""
    spacing, layer = {}, None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and words[:1] == ["SPACING"] and len(words) >= 2:
            spacing[layer] = min(spacing.get(layer, 1e9), float(words[1]))
        elif layer and words[:1] == ["WIDTH"] and len(words) >= 3 and layer not in spacing:
            # The first row of a spacing table gives the spacing of the narrowest wires.
            spacing[layer] = float(words[2])
    return spacing


def subtract(outline, holes):
    """Rectangles that cover the outline less the holes, as horizontal bands."""
    left, bottom, right, top = outline
    edges = sorted({bottom, top, *(y for hole in holes for y in (hole[1], hole[3]) if bottom < y < top)})
    rectangles = []
    for low, high in zip(edges, edges[1:]):
        cuts = sorted((hole[0], hole[2]) for hole in holes if hole[1] < high and hole[3] > low)
        x = left
        for start, end in cuts:
            if start > x:
                rectangles.append((x, low, min(start, right), high))
            x = max(x, end)
        if x < right:
            rectangles.append((x, low, right, high))
    return rectangles


def main():
    parser = argparse.ArgumentParser(description="Open the whole-block obstructions of an abstract LEF at its pins")
    parser.add_argument("--lef", required=True, help="abstract with one obstruction over the block on each layer")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.lef).read()
    spacing = layer_spacing(arguments.tech_lef)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, flags=re.M)
    obstruction = re.search(r"^(\s*OBS\n)(.*?)(^\s*END\n)", text, flags=re.M | re.S)
    if not size or not obstruction:
        print(f"cut obstructions: FAIL no SIZE or OBS in {arguments.lef}")
        return 1
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    # Collect the pin shapes by layer
    pins = {}
    for port in re.findall(r"^\s*PORT\n(.*?)^\s*END\n", text, flags=re.M | re.S):
        layer = None
        for line in port.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))

    # Open each layer's obstruction around its pins by the layer's spacing
    lines, layers = [], []
    for line in obstruction.group(2).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layers.append(words[1])
        elif words[:1] == ["RECT"] and tuple(float(value) for value in words[1:5]) != outline:
            print(f"cut obstructions: FAIL the obstruction on {layers[-1]} does not cover the whole block")
            return 1
    for layer in layers:
        halo = spacing.get(layer)
        if halo is None:
            print(f"cut obstructions: FAIL no spacing of {layer} in {arguments.tech_lef}")
            return 1
        holes = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in pins.get(layer, [])]
        rectangles = subtract(outline, holes)
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rectangles]
        print(f"cut obstructions: {layer}, {len(holes)} openings, {len(rectangles)} rectangles")

    header_end = text.index("\n") + 1 if text.startswith("#") else 0
    result = (text[:header_end] + HEADER + "\n" + text[header_end:obstruction.start(2)] + "\n".join(lines) + "\n"
              + text[obstruction.end(2):])
    with open(arguments.out, "w") as handle:
        handle.write(result)
    print(f"cut obstructions: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
