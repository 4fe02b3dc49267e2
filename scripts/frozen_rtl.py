#!/usr/bin/env python3
# Released and current RTL for the equivalence proofs

import argparse
import difflib
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

# Release 1.0 ties every BIST clock pin to 0 and release 1.1 ties it to clk. The macro takes its
# clock from that pin only while its BIST enable is high, so the copy of release 1.0 gets clk there
# too and the proof then shows that every BIST enable stays low. Release 1.0 has one tie in the bank
# wrapper and one for each port in the line buffer wrapper.
BIST_CLOCK_TIE = re.compile(r"(\.[AB]_BIST_CLK\s*\()1'b0(\))")


def extract_frozen(commit, target):
    print(f"frozen rtl: extracting rtl/ of {commit} into {target}", flush=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "rtl"], stdout=subprocess.PIPE)
    if archive.returncode != 0:
        sys.exit(f"frozen rtl: FAIL commit {commit} is not in this checkout; a shallow clone lacks it")
    subprocess.run(["tar", "-x", "-C", str(target)], input=archive.stdout, check=True)


def patch_bist_clocks(rtl, expected):
    changed = 0
    for path in sorted(rtl.glob("sram_*.sv")):
        before = path.read_text()
        after, count = BIST_CLOCK_TIE.subn(r"\1clk\2", before)
        if count == 0:
            continue
        changed += count
        path.write_text(after)
        name = f"rtl/{path.name}"
        sys.stdout.writelines(difflib.unified_diff(before.splitlines(True), after.splitlines(True),
                                                   f"a/{name}", f"b/{name}"))
    if changed != expected:
        sys.exit(f"frozen rtl: FAIL {changed} BIST clock ties patched, {expected} expected")
    print(f"frozen rtl: {changed} BIST clock ties of the wrappers changed to clk in the frozen copy", flush=True)


def copy_current(target, change):
    print(f"frozen rtl: copying the current rtl/ into {target}", flush=True)
    shutil.copytree(ROOT / "rtl", target / "rtl")
    if change is None:
        return
    print(f"frozen rtl: applying {change} to the current copy", flush=True)
    result = subprocess.run(["patch", "-p1", "-d", str(target), "-i", str(pathlib.Path(change).resolve())],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        sys.exit(f"frozen rtl: FAIL {change} does not apply")


def main():
    parser = argparse.ArgumentParser(description="Write the frozen RTL and a copy of the current RTL")
    parser.add_argument("--commit", required=True, help="commit of the frozen release")
    parser.add_argument("--work", required=True, help="folder for frozen/rtl and current/rtl; it is emptied first")
    parser.add_argument("--bist-clock-ties", type=int, default=0,
                        help="BIST clock pins that the release ties to 0, changed to clk in its copy")
    parser.add_argument("--change", help="patch applied to the current copy, for a bad case")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    (work / "frozen").mkdir(parents=True)

    extract_frozen(args.commit, work / "frozen")
    if args.bist_clock_ties:
        patch_bist_clocks(work / "frozen" / "rtl", args.bist_clock_ties)
    else:
        print(f"frozen rtl: {args.commit} is taken unchanged", flush=True)
    copy_current(work / "current", args.change)


if __name__ == "__main__":
    main()
