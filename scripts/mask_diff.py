#!/usr/bin/env python3
# Mask comparison of two layouts

import argparse
import collections
import os
import pathlib
import sys
import time

import held_routes
from held_routes import DefError


def read_layer_map(path):
    """Return the GDS layer number of each layer name of a stream map."""
    numbers = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 4:
                raise DefError(f"{path} line {number}: cannot read {line.strip()}")
            name, _, layer, _ = fields
            if name in ("NAME", "COMP", "DIEAREA"):
                continue
            if numbers.setdefault(name, int(layer)) != int(layer):
                raise DefError(f"{path}: {name} maps to two layer numbers")
    return numbers


# GDS comparison

def texts_of(shapes, trans=None):
    import klayout.db as db
    found = collections.Counter()
    for shape in shapes.each(db.Shapes.STexts):
        text = shape.text if trans is None else shape.text.transformed(trans)
        found[(text.string, text.x, text.y)] += 1
    return found


def instance_keys(layout, cell):
    return collections.Counter((layout.cell(inst.cell_index).name, str(inst.cell_inst)) for inst in cell.each_inst())


def compare_cells(reference, candidate):
    """Return the names of the cells below the top that differ between the layouts, by own shapes and instances.

    A cell of one layout alone, such as a via that only one uses, is left to the instances of the top.
    """
    import klayout.db as db
    differing = []
    pairs = sorted({(info.layer, info.datatype) for layout in (reference, candidate)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    top_names = {reference.top_cell().name, candidate.top_cell().name}
    names = {cell.name for layout in (reference, candidate) for cell in layout.each_cell()} - top_names
    for name in sorted(names):
        cells = [layout.cell(name) for layout in (reference, candidate)]
        if None in cells:
            continue
        if instance_keys(reference, cells[0]) != instance_keys(candidate, cells[1]):
            differing.append(name)
            continue
        for number, datatype in pairs:
            shapes = []
            for layout, cell in zip((reference, candidate), cells):
                index = layout.find_layer(number, datatype)
                shapes.append(db.Shapes() if index is None else cell.shapes(index))
            if (db.Region(shapes[0]) ^ db.Region(shapes[1])).count() or texts_of(shapes[0]) != texts_of(shapes[1]):
                differing.append(name)
                break
    return differing


def layer_part(layout, instances, number, datatype):
    """The top cell's own shapes and labels on a layer, with those of the given instances flattened."""
    import klayout.db as db
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region(), collections.Counter()
    top = layout.top_cell()
    region = db.Region(top.shapes(index))
    texts = texts_of(top.shapes(index))
    for inst in instances:
        child = layout.cell(inst.cell_index)
        part = db.Region(child.begin_shapes_rec(index))
        iterator = child.begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.STexts
        child_texts = []
        while not iterator.at_end():
            child_texts.append(iterator.shape().text.transformed(iterator.trans()))
            iterator.next()
        for trans in inst.cell_inst.each_cplx_trans():
            region += part.transformed(trans)
            for text in child_texts:
                moved = text.transformed(trans)
                texts[(moved.string, moved.x, moved.y)] += 1
    return region, texts


def local_xor(reference, candidate, number, datatype, difference):
    """Count the XOR of the flattened layouts where the differing parts lie; it is empty elsewhere."""
    import klayout.db as db
    boxes = db.Region([polygon.bbox().enlarged(1, 1) for polygon in difference.each()]).merged()
    count = 0
    for box in boxes.each():
        area = db.Region(box.bbox())
        regions = []
        for layout in (reference, candidate):
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
                continue
            regions.append(db.Region(layout.top_cell().begin_shapes_rec_touching(index, box.bbox())) & area)
        count += (regions[0] ^ regions[1]).count()
    return count


def compare_gds(arguments, report):
    import klayout.db as db

    numbers = read_layer_map(arguments.layer_map)
    unknown = [name for name in arguments.held if name not in numbers]
    if unknown:
        raise DefError(f"held layers {', '.join(unknown)} are not in {arguments.layer_map}")
    held_numbers = {numbers[name]: name for name in arguments.held}
    names = {number: name for name, number in numbers.items()}

    # Read both layouts
    layouts = {}
    for role, path in (("reference", arguments.reference), ("candidate", arguments.candidate)):
        if not os.path.isfile(path):
            raise DefError(f"no {role} GDS {path}")
        print(f"mask diff: reading {path}", flush=True)
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            raise DefError(f"cannot read the {role} GDS: {str(error).splitlines()[0]}")
        tops = list(layout.top_cells())
        if len(tops) != 1:
            raise DefError(f"the {role} GDS has {len(tops)} top cells")
        layouts[role] = layout
        report.append(f"  {role:9} {path}, top cell {tops[0].name}, {layout.cells()} cells")
    reference, candidate = layouts["reference"], layouts["candidate"]
    if abs(reference.dbu - candidate.dbu) > 1e-12:
        raise DefError("the database units differ")
    start = time.monotonic()

    # Compare the cells below the top, then the top's instances
    # Where every cell below the top is equal, the flattened layouts differ only by the top's own
    # shapes and the instances that are in one top alone, so only those are flattened.
    cells = compare_cells(reference, candidate)
    if cells:
        raise DefError(f"{len(cells)} cells below the top differ, first {cells[0]}; only the top may differ")
    keys = [instance_keys(layout, layout.top_cell()) for layout in (reference, candidate)]
    only = [keys[0] - keys[1], keys[1] - keys[0]]
    alone = []
    for layout, extra in zip((reference, candidate), only):
        picked = []
        wanted = collections.Counter(extra)
        for inst in layout.top_cell().each_inst():
            key = (layout.cell(inst.cell_index).name, str(inst.cell_inst))
            if wanted[key] > 0:
                wanted[key] -= 1
                picked.append(inst)
        alone.append(picked)
    report.append(f"  cells below the top equal; top instances: {sum((keys[0] & keys[1]).values()):,} "
                  f"in both, {len(alone[0]):,} in the reference alone, {len(alone[1]):,} in the candidate alone")

    # XOR every layer and datatype where the layouts differ, and compare the labels
    pairs = sorted({(info.layer, info.datatype) for layout in layouts.values()
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    report.append(f"  {'layer':>8}  {'name':<10} {'xor':>8}  {'labels':>6}  held")
    differing = []
    for number, datatype in pairs:
        (region_a, texts_a), (region_b, texts_b) = (layer_part(layout, instances, number, datatype)
                                                    for layout, instances in zip((reference, candidate), alone))
        difference = region_a ^ region_b
        shapes = local_xor(reference, candidate, number, datatype, difference) if not difference.is_empty() else 0
        label_count = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
        held = number in held_numbers
        name = names.get(number, "")
        report.append(f"  {number:>4}/{datatype:<3}  {name:<10} {shapes:>8,}  {label_count:>6,}  {'yes' if held else ''}")
        print(f"mask diff: {number}/{datatype} {name} xor {shapes} shapes, {label_count} labels", flush=True)
        if shapes or label_count:
            differing.append((number, datatype, name, shapes, label_count, held))
    report.append(f"  comparison took {time.monotonic() - start:.0f} s")

    # Judge the held layers
    report.append("")
    for number, datatype, name, shapes, label_count, held in differing:
        report.append(f"{'FAIL' if held else 'differs'} {name or 'layer'} {number}/{datatype}: {shapes} shapes "
                      f"and {label_count} labels in the XOR")
    missing = [name for name in arguments.held if not any(pair[0] == numbers[name] for pair in pairs)]
    for name in missing:
        report.append(f"FAIL held layer {name} has no shapes in either layout")
    failures = [entry for entry in differing if entry[5]]
    if failures or missing:
        report.append(f"mask diff: FAIL {len(failures) + len(missing)} held layers differ or are empty "
                      f"({', '.join(arguments.held)} held)")
        return 1
    report.append(f"mask diff: PASS {', '.join(arguments.held)} equal; {len(differing)} other layers differ")
    return 0


# DEF comparison

def net_wiring(path, lefs):
    """Return the wiring of every net of a DEF as a multiset of rectangles by layer, special nets apart."""
    lines = held_routes.read_lines(path)
    sections = held_routes.find_sections(lines, path)
    for name in ("NETS", "SPECIALNETS"):
        if name not in sections:
            raise DefError(f"{path} has no {name} section")
    dbu = held_routes.def_units(lines, path)
    technology = held_routes.read_lefs(lefs, dbu)
    wiring = held_routes.RegularWiring(technology, held_routes.read_rules(lines, sections, path),
                                       held_routes.read_def_vias(lines, sections, path))
    nets = {}
    for first, last, tokens in held_routes.entries(lines, sections["NETS"], path):
        net = held_routes.read_net(tokens, first, last, path, wiring)
        layers = collections.defaultdict(collections.Counter)
        for item in net.items:
            for rect in held_routes.item_rects(item, wiring, path):
                layers[rect[0]][rect[1:]] += 1
        nets[("net", net.name)] = (collections.Counter(net.connections), layers)
    for first, last, tokens in held_routes.entries(lines, sections["SPECIALNETS"], path):
        layers = collections.defaultdict(collections.Counter)
        for kind, shape, _ in held_routes.special_shapes(tokens, path, first):
            if kind == "via":
                name, x, y = shape
                rects = [(layer, x + x1, y + y1, x + x2, y + y2)
                         for layer, x1, y1, x2, y2 in wiring.via_rects(name, path, first)]
            else:
                rects = [shape]
            for rect in rects:
                layers[rect[0]][rect[1:]] += 1
        nets[("special net", tokens[1])] = (None, layers)
    return nets, technology


def compare_def(arguments, report):
    print(f"mask diff: reading {arguments.reference}", flush=True)
    reference, technology = net_wiring(arguments.reference, arguments.lef)
    print(f"mask diff: reading {arguments.candidate}", flush=True)
    candidate, _ = net_wiring(arguments.candidate, arguments.lef)
    expected = set()
    if arguments.nets:
        expected = {held_routes.unescaped(name) for name in held_routes.read_changed(arguments.nets)}

    # Find the nets whose wiring differs on each layer
    by_layer = collections.defaultdict(list)
    shape_counts = collections.defaultdict(lambda: [0, 0])
    only = []
    rewired = []

    # Pair the nets that an ECO renamed, which keep their pins and wiring
    def signature(entry):
        connections, layers = entry
        return (tuple(sorted(connections.items())),
                tuple(sorted((layer, tuple(sorted(rects.items()))) for layer, rects in layers.items() if rects)))
    lost = {signature(reference[key]): key for key in reference if key not in candidate and key[0] == "net"}
    renamed = {}
    for key in candidate:
        if key not in reference and key[0] == "net":
            match = lost.pop(signature(candidate[key]), None)
            if match is not None:
                renamed[key] = match
    paired = set(renamed) | set(renamed.values())

    for key in sorted(set(reference) | set(candidate)):
        if key in paired:
            continue
        if key not in reference or key not in candidate:
            only.append((key, "candidate" if key in candidate else "reference"))
        old_connections, old_layers = reference.get(key, (None, {}))
        new_connections, new_layers = candidate.get(key, (None, {}))
        if key in reference and key in candidate and old_connections != new_connections:
            rewired.append(key)
        for layer in set(old_layers) | set(new_layers):
            old = old_layers.get(layer, collections.Counter())
            new = new_layers.get(layer, collections.Counter())
            if old != new:
                by_layer[layer].append(key)
                shape_counts[layer][0] += sum((old - new).values())
                shape_counts[layer][1] += sum((new - old).values())

    report.append(f"  reference {arguments.reference}, {len(reference):,} nets")
    report.append(f"  candidate {arguments.candidate}, {len(candidate):,} nets")
    for new_key, old_key in sorted(renamed.items()):
        report.append(f"  net {old_key[1]} renamed {new_key[1]}, with the same pins and wiring")
    report.append(f"  {'layer':<10} {'nets':>6} {'shapes out':>10} {'shapes in':>10}  nets whose wiring differs")
    failures = []
    for layer in [name for name in technology.order if name in by_layer] + sorted(set(by_layer) - set(technology.order)):
        keys = by_layer[layer]
        shown = ", ".join(f"{kind} {name}" if kind != "net" else name for kind, name in keys[:arguments.show])
        more = f" and {len(keys) - arguments.show} more" if len(keys) > arguments.show else ""
        report.append(f"  {layer:<10} {len(keys):>6} {shape_counts[layer][0]:>10,} {shape_counts[layer][1]:>10,}  "
                      f"{shown}{more}")
        if layer in arguments.held:
            failures.append(f"wiring on held layer {layer} differs in {len(keys)} nets")
        if arguments.nets:
            unexpected = [name for kind, name in keys if kind != "net" or held_routes.unescaped(name) not in expected]
            if unexpected:
                failures.append(f"wiring on {layer} differs in {len(unexpected)} nets that are not changed nets, "
                                f"first {unexpected[0]}")
    for (kind, name), side in only:
        report.append(f"  {kind} {name} is only in the {side}")
        if arguments.nets and (kind != "net" or held_routes.unescaped(name) not in expected):
            failures.append(f"{kind} {name} is only in the {side} and is not a changed net")
    for kind, name in rewired:
        report.append(f"  {kind} {name} connects other pins")
        if arguments.nets and held_routes.unescaped(name) not in expected:
            failures.append(f"net {name} connects other pins and is not a changed net")
    if not by_layer and not only:
        report.append("  no net's wiring differs")
    report.append("")
    for failure in failures:
        report.append(f"FAIL {failure}")
    if failures:
        report.append(f"mask diff: FAIL on {len(failures)} items")
        return 1
    report.append(f"mask diff: PASS, wiring differs on {len(by_layer)} layers"
                  + (", in changed nets alone" if arguments.nets else "")
                  + (f"; {', '.join(arguments.held)} equal" if arguments.held else ""))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two layouts layer by layer, as GDS masks or as DEF wiring")
    commands = parser.add_subparsers(dest="command", required=True)
    gds_parser = commands.add_parser("gds", help="XOR two GDS files by layer and datatype")
    gds_parser.add_argument("--reference", required=True)
    gds_parser.add_argument("--candidate", required=True)
    gds_parser.add_argument("--layer-map", required=True, help="stream map that names the GDS layer numbers")
    gds_parser.add_argument("--held", nargs="+", required=True, help="layers that must be equal, by name")
    gds_parser.add_argument("--report")
    def_parser = commands.add_parser("def", help="list by routing and cut layer the nets whose wiring differs")
    def_parser.add_argument("--reference", required=True)
    def_parser.add_argument("--candidate", required=True)
    def_parser.add_argument("--lef", nargs="+", default=held_routes.default_lefs(), help="technology LEF")
    def_parser.add_argument("--nets", help="changed nets; any other net whose wiring differs fails")
    def_parser.add_argument("--held", nargs="*", default=[], help="layers on which no wiring may differ")
    def_parser.add_argument("--show", type=int, default=12, help="nets named per layer")
    def_parser.add_argument("--report")
    arguments = parser.parse_args()

    kind = "GDS" if arguments.command == "gds" else "DEF wiring"
    report = [f"Mask comparison ({kind}) of {arguments.candidate} with {arguments.reference}"]
    try:
        status = (compare_gds if arguments.command == "gds" else compare_def)(arguments, report)
    except (DefError, OSError) as error:
        report.append(f"mask diff: FAIL {error}")
        status = 1
    except (IndexError, ValueError) as error:
        report.append(f"mask diff: FAIL cannot read a DEF: {error!r}")
        status = 1
    text = "\n".join(report) + "\n"
    print(text, end="")
    if arguments.report:
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
