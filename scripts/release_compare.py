#!/usr/bin/env python3
# Comparison with a release build

import argparse
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parents[1]

# Variables that the calling make passes down, which would otherwise reach the release's own make
MAKE_VARIABLES = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "MAKE_TERMOUT", "MAKE_TERMERR",
                  "BUILD", "CONFIG", "FLOW_CONFIG", "FLOW_CONSTRAINTS", "THREADS", "RTL_FILES", "XDN_PERIOD_NS")
# Stage and progress lines of the release's make, such as "routing: inputs changed"
PROGRESS = re.compile(r"[A-Za-z][A-Za-z ]*: ")


def build(arguments):
    work = pathlib.Path(arguments.work).resolve()
    source = work / "source"
    build_dir = work / "build"
    log = work / "build.log"

    # Empty the scratch folder
    shutil.rmtree(work, ignore_errors=True)
    source.mkdir(parents=True)
    build_dir.mkdir()

    # Extract the release's tree
    print(f"release build: extracting {arguments.commit} into {source}", flush=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", arguments.commit], stdout=subprocess.PIPE)
    if archive.returncode != 0:
        print(f"release build: FAIL commit {arguments.commit} is not in this checkout; a shallow clone lacks it")
        return 1
    subprocess.run(["tar", "-x", "-C", str(source)], input=archive.stdout, check=True)

    # Build its final DEF and GDS in its own folder
    # The release's make finds its build folder at build/, where a derivative and the ECO keep their
    # own folders and the ECO reads the routed xdn.
    (source / "build").symlink_to(build_dir)
    environment = {name: value for name, value in os.environ.items() if name not in MAKE_VARIABLES}
    command = ["make", "-C", str(source), "gds", f"CONFIG={arguments.config}", f"THREADS={arguments.threads}"]
    print(f"release build: {' '.join(command)}, log {log}", flush=True)
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, text=True)
        for line in process.stdout:
            output.write(line)
            if PROGRESS.match(line):
                print(f"release build: {line.rstrip()}", flush=True)
        status = process.wait()
    minutes = (time.monotonic() - start) / 60
    if status != 0:
        print(f"release build: FAIL make gds exited {status} after {minutes:.1f} min, see {log}")
        return 1
    layout = build_dir if arguments.config == "xdn" else build_dir / arguments.config
    print(f"release build: final DEF and GDS of {arguments.config} at {arguments.commit} in {minutes:.1f} min, "
          f"{layout / 'flow' / 'final.def'}")
    return 0


def file_facts(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while chunk := stream.read(1 << 24):
            digest.update(chunk)
    return os.path.getsize(path), digest.hexdigest()


def first_difference(release, current):
    with open(release, "rb") as first, open(current, "rb") as second:
        number = 0
        while True:
            number += 1
            line_release = first.readline()
            line_current = second.readline()
            if line_release != line_current:
                return number, line_release, line_current
            if not line_release:
                return None


def shown(line):
    if not line:
        return "(end of file)"
    text = line.decode("utf-8", "replace").rstrip("\n")
    return text if len(text) <= 120 else text[:117] + "..."


def compare_def(release, current, recorded, report):
    report.append("DEF")
    failures = []
    for role, path in (("release", release), ("current", current)):
        size, digest = file_facts(path)
        report.append(f"  {role:8} {size:>12,} bytes  sha256 {digest}  {path}")
        # Hold the release build to the sum recorded at the release, so that a tool change that moves
        # both builds alike is caught
        if role == "release" and recorded:
            if digest == recorded:
                report.append("  release build has the recorded sum")
            else:
                report.append(f"  release build differs from the recorded sum {recorded}")
                failures.append("the release build's DEF differs from the recorded release")
    difference = first_difference(release, current)
    if difference is None:
        report.append("  byte for byte identical")
        return failures
    number, line_release, line_current = difference
    report.append(f"  first difference at line {number}")
    report.append(f"    release: {shown(line_release)}")
    report.append(f"    current: {shown(line_current)}")
    failures.append(f"DEF differs at line {number}")
    return failures


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return None, str(error).splitlines()[0]
    tops = list(layout.top_cells())
    if len(tops) != 1:
        return None, f"{len(tops)} top cells"
    return layout, None


def own_labels(layout, layer_index):
    labels = {}
    for cell in layout.each_cell():
        texts = labels.setdefault(cell.name, set())
        for shape in cell.shapes(layer_index).each(db.Shapes.STexts):
            text = shape.text
            texts.add((text.string, text.x, text.y))
    return labels


def compare_gds(release, current, report):
    report.append("GDS")
    failures = []
    layouts = {}
    for role, path in (("release", release), ("current", current)):
        size, digest = file_facts(path)
        report.append(f"  {role:8} {size:>12,} bytes  sha256 {digest}  {path}")
        print(f"release compare: reading {path}", flush=True)
        layout, error = read_layout(path)
        if layout is None:
            failures.append(f"cannot read the {role} GDS: {error}")
            continue
        layouts[role] = layout
    if failures:
        return failures

    release_layout, current_layout = layouts["release"], layouts["current"]
    for role, layout in layouts.items():
        top = layout.top_cell()
        report.append(f"  {role:8} top cell {top.name}, {layout.cells()} cells, dbu {layout.dbu:g} um, "
                      f"extent {top.dbbox()}")
    if release_layout.top_cell().name != current_layout.top_cell().name:
        failures.append("top cells differ")
    if abs(release_layout.dbu - current_layout.dbu) > 1e-12:
        failures.append("database units differ")
        return failures

    # XOR every layer of the flattened top cells
    # Deep mode keeps the cell hierarchy, which holds the memories' arrays to their size in memory.
    store = db.DeepShapeStore()
    layers = sorted({(info.layer, info.datatype) for layout in layouts.values()
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    report.append(f"  XOR of {len(layers)} layers; shapes of the flattened top cells, labels of each cell")
    report.append(f"  {'layer':>8}  {'shapes':>10}  {'':>10}  {'':>6}  {'labels':>8}  {'':>8}  {'':>6}")
    report.append(f"  {'':>8}  {'release':>10}  {'current':>10}  {'xor':>6}  {'release':>8}  {'current':>8}  {'differ':>6}")
    start = time.monotonic()
    for number, datatype in layers:
        regions = []
        labels = []
        for layout in (release_layout, current_layout):
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
                labels.append({})
                continue
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
            labels.append(own_labels(layout, index))
        shapes = (regions[0] ^ regions[1]).count()
        label_count = sum(len(labels[0].get(name, set()) ^ labels[1].get(name, set()))
                          for name in set(labels[0]) | set(labels[1]))
        name = f"{number}/{datatype}"
        label_totals = [sum(len(texts) for texts in side.values()) for side in labels]
        report.append(f"  {name:>8}  {regions[0].count():>10,}  {regions[1].count():>10,}  {shapes:>6,}  "
                      f"{label_totals[0]:>8,}  {label_totals[1]:>8,}  {label_count:>6,}")
        print(f"release compare: layer {name} xor {shapes} shapes, {label_count} labels", flush=True)
        if shapes:
            failures.append(f"XOR on layer {name} has {shapes} shapes")
        if label_count:
            failures.append(f"labels on layer {name} differ in {label_count} places")
    report.append(f"  XOR took {time.monotonic() - start:.0f} s")
    return failures


def compare(arguments):
    report = [f"Comparison of {arguments.current_name} with {arguments.release_name}"]
    failures = []

    # Check that every file is there
    missing = [path for path in arguments.def_files + arguments.gds_files if not os.path.isfile(path)]
    for path in missing:
        failures.append(f"missing {path}")

    if not missing:
        failures += compare_def(*arguments.def_files, arguments.recorded_def, report)
        failures += compare_gds(*arguments.gds_files, report)

    report.append("")
    for failure in failures:
        report.append(f"FAIL {failure}")
    if failures:
        report.append(f"release compare: FAIL on {len(failures)} items")
    else:
        report.append("release compare: PASS, DEF identical and XOR clean on every layer")
    text = "\n".join(report) + "\n"
    print(text, end="")
    if arguments.report:
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Build a release's final layout and compare it with the current one")
    commands = parser.add_subparsers(dest="command", required=True)

    build_parser = commands.add_parser("build", help="build a commit's final DEF and GDS in a scratch folder")
    build_parser.add_argument("--commit", required=True)
    build_parser.add_argument("--config", default="xdn", help="configuration that the release's make builds")
    build_parser.add_argument("--work", required=True, help="scratch folder; it is emptied first")
    build_parser.add_argument("--threads", type=int, default=8)

    compare_parser = commands.add_parser("compare", help="compare two DEFs byte for byte and two GDS by XOR")
    compare_parser.add_argument("--def", dest="def_files", nargs=2, required=True, metavar=("RELEASE", "CURRENT"))
    compare_parser.add_argument("--gds", dest="gds_files", nargs=2, required=True, metavar=("RELEASE", "CURRENT"))
    compare_parser.add_argument("--recorded-def", help="SHA-256 of the release's final DEF in its run record")
    compare_parser.add_argument("--release-name", default="the release")
    compare_parser.add_argument("--current-name", default="the current build")
    compare_parser.add_argument("--report")

    arguments = parser.parse_args()
    if arguments.command == "build":
        return build(arguments)
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
