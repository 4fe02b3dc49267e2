#!/usr/bin/env python3
# Scan shift simulation with Poppy

import argparse
import os
import subprocess
import sys

MEMORY_MODELS = [
    "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
    "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
]


def main():
    parser = argparse.ArgumentParser(description="Shift random bits through every scan chain of a netlist in four states")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    # Write the bench and the cell models
    bench = [sys.executable, "scripts/scan_bench.py", "--netlist", arguments.netlist, "--liberty", arguments.liberty,
             "--build", arguments.build, "--seed", str(arguments.seed)]
    if subprocess.run(bench).returncode:
        print("scan shift: FAIL the bench could not be written")
        return 1

    # List the sources
    sources = [os.path.join(arguments.build, "scan_tb.sv"), arguments.netlist, os.path.join(arguments.build, "cells.v"),
               "tb/models/sg13g2_slgcp_1.sv", *MEMORY_MODELS]
    file_list = os.path.join(arguments.build, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(sources) + "\n")

    # Run the shift in four states, so that a flop that never received a bit stays unknown
    log = os.path.join(arguments.build, "sim.log")
    command = ["poppy", "sim", "-DFUNCTIONAL", "-f", file_list, "--top", "scan_tb", "--threads", "4",
               "--cache", os.path.join(arguments.build, "cache")]
    print(f"scan shift: simulating, log in {log}", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, code = "time-out after 3600 s\n", -1
    with open(log, "w") as record:
        record.write(output)
    for line in output.splitlines():
        if line.startswith("SCAN"):
            print(f"  {line}")
    passed = code == 0 and "SCAN PASS" in output and "SCAN FAIL" not in output
    print(f"scan shift: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
