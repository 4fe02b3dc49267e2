#!/usr/bin/env python3
# Unit testbench runner

import argparse
import os
import pathlib
import sys

from bench_build import ROOT, build_bench, run

sys.path.insert(0, str(ROOT / "model"))
import xdn_model  # noqa: E402

# Sources of each bench besides its own testbench
UNITS = {
    "stabilizer": ["rtl/stabilizer.sv"],
    "inv_stabilizer": ["rtl/inv_stabilizer.sv"],
    "gain_curve": ["rtl/gain_curve.sv", "rtl/clock_gate.sv", "tb/models/sg13g2_slgcp_1.sv"],
    "blend": [
        "rtl/blend.sv",
        "rtl/gain_curve.sv",
        "rtl/clock_gate.sv",
        "tb/models/sg13g2_slgcp_1.sv",
    ],
    "noise_est": [
        "rtl/noise_est.sv",
        "rtl/divider.sv",
        "rtl/clock_gate.sv",
        "tb/models/sg13g2_slgcp_1.sv",
    ],
}


def run_unit(unit, build_root, seed, jobs, parameters, grade="released"):
    build = build_root / unit
    build.mkdir(parents=True, exist_ok=True)
    vectors = build / "vectors.txt"
    log = build / f"{unit}.log"

    # Write the vectors from the model
    print(f"{unit}: writing vectors", flush=True)
    result = run([sys.executable, f"tests/unit/{unit}_vectors.py", "--out", vectors,
                  "--seed", str(seed)] + parameters)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(f"{unit}: vector generation failed")
        return 1

    # Build the bench, for the speed grade with its define
    top = f"{unit}_tb"
    defines = ["+define+XDN_GRADE_FAST"] if grade == "fast" else []
    for parameter in parameters:
        if parameter.startswith("--curve-entries="):
            defines.append(f"-G{'CURVE_ENTRIES'}={parameter.split('=', 1)[1]}")
    if not build_bench(unit, top, build, [f"tests/unit/{top}.sv"] + UNITS[unit], jobs, defines):
        return 1

    # Run it
    print(f"{unit}: running", flush=True)
    result = run([build / "obj" / top, f"+vectors={vectors}", "+verilator+rand+reset+2",
                  f"+verilator+seed+{seed}"], log)
    print(result.stdout[-3000:], end="")
    if result.returncode != 0 or "ERROR" in result.stdout:
        print(f"{unit}: FAIL (log {log.relative_to(ROOT) if log.is_relative_to(ROOT) else log})")
        return 1
    print(f"{unit}: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run unit testbenches")
    parser.add_argument("units", nargs="*", default=list(UNITS), help="units to run")
    parser.add_argument("--build-dir", default="build/unit", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--curve-entries", type=int, default=xdn_model.CURVE_ENTRIES,
                        help="blend and gain_curve: curve size (default: the model's)")
    parser.add_argument("--grade", choices=["released", "fast"], default="released",
                        help="build the units as the released block or as the 130 MHz grade")
    args = parser.parse_args()

    build_root = pathlib.Path(args.build_dir)
    if not build_root.is_absolute():
        build_root = ROOT / build_root
    parameters = [f"--curve-entries={args.curve_entries}"]

    failures = 0
    for unit in args.units:
        if unit not in UNITS:
            print(f"unknown unit {unit}")
            return 2
        unit_parameters = parameters if unit in ("blend", "gain_curve") else []
        failures += run_unit(unit, build_root, args.seed, args.jobs, unit_parameters, args.grade)
    print(f"{len(args.units) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    sys.exit(main())
