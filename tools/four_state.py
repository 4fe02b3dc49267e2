#!/usr/bin/env python3
# Four-state reset check with Poppy

import argparse
import json
import os
import subprocess
import sys

MEMORY_MODELS = [
    "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
    "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
]
CHECK_FILES = ["tb/xdn_checks.sv", "tb/xdn_binds.sv"]
RUNS = ["+case=reset +src=random +seed=5", "+case=first_frame"]


def main():
    parser = argparse.ArgumentParser(description="Run the bench in four states with assertions on; no control output may be unknown after reset")
    parser.add_argument("--design", nargs="*", help="design files in place of design.json's")
    parser.add_argument("--build", default="build/four_state")
    parser.add_argument("--all", action="store_true", help="run every run of tb/bench_runs.txt")
    parser.add_argument("--root", default=".", help="folder of design.json and tb/, such as a patched copy")
    parser.add_argument("--design-file", default="design.json", help="design file under the root, such as a grade's")
    arguments = parser.parse_args()

    # List the bench, the design and the cell models
    design = json.load(open(os.path.join(arguments.root, arguments.design_file)))
    defines = [f"-D{name}" for name in design.get("defines") or []]
    period = design["clocks"][0]["period_ns"]
    sources = design["bench"]["files"] + (arguments.design or design["files"])

    # Bind the interface checks into the RTL, which a replacement top lacks
    if not arguments.design:
        sources += [os.path.join(arguments.root, name) for name in CHECK_FILES]
    sources.append(os.path.join(arguments.root, "tb/models/sg13g2_slgcp_1.sv"))
    sources += [os.path.join(arguments.root, name) for name in MEMORY_MODELS]
    os.makedirs(arguments.build, exist_ok=True)
    file_list = os.path.join(arguments.build, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(sources) + "\n")

    # Run each case in four states, with the design's assertions on
    runs = RUNS
    if arguments.all:
        runs = [line.strip() for line in open(os.path.join(arguments.root, "tb/bench_runs.txt")) if line.strip()]
    failed = 0
    for number, run in enumerate(runs):
        log = os.path.join(arguments.build, f"run{number}.log")
        command = ["poppy", "sim", "-DFUNCTIONAL", *defines, "-f", file_list, "--top", design["bench"]["top"],
                   "--threads", "4", "--cache", os.path.join(arguments.build, "cache"),
                   *run.split(), f"+period_ns={period}"]
        print(f"four-state: {run}", flush=True)
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=900)
            output = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired:
            output, code = "time-out after 900 s\n", -1
        with open(log, "w") as record:
            record.write(output)
        lines = [line for line in output.splitlines() if line.strip()]
        passed = code == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
        print(f"  {'PASS' if passed else 'FAIL'} ({log})")
        if not passed:
            failed += 1
            for line in [line for line in lines if "FAIL" in line or "ERROR" in line or "unknown" in line][:5]:
                print(f"    {line}")
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
