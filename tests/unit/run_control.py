#!/usr/bin/env python3
# Control unit testbench runner

import argparse
import os
import pathlib
import sys

from bench_build import ROOT, SINGLE_PORT_MODEL, build_bench, run

# Sources of each bench besides its own testbench
UNITS = {
    "axis_in": ["rtl/axis_in.sv", "rtl/tile_ctrl.sv", "rtl/config_regs.sv", "rtl/clock_gate.sv",
                "tb/models/sg13g2_slgcp_1.sv"],
    "coef_mem": ["rtl/coef_mem.sv", "rtl/sram_sp_512x64.sv", "rtl/mem_test_sp.sv", "rtl/mem_test.sv", "rtl/bit_sync.sv",
                 SINGLE_PORT_MODEL],
    "axis_out": ["rtl/axis_out.sv"],
}

# Packages that a bench reads before its own testbench, after the grade package
PACKAGES = {"coef_mem": ["rtl/mem_test_pkg.sv"]}

# Speed grades that each bench runs at, with their defines
GRADES = {"released": [], "fast": ["+define+XDN_GRADE_FAST"]}
GRADED_UNITS = {"coef_mem", "axis_in", "axis_out"}

# Runs besides the seeds, each of which must pass
# The memory test runs flip a bit of the last read of one bank, which must show when done rises. The
# compare sweep tries every value of every group of four read bits against each background.
EXTRA_RUNS = {
    "coef_mem": [["+memory_test"], ["+memory_test", "+fault_bank=0"], ["+memory_test", "+fault_bank=3"],
                 ["+compare_sweep"]],
}

# Units whose vectors come from the model
VECTORS = {"axis_in"}

# Deliberately bad stimuli and the assertion each must trip
# The overflow comes in the same cycle as the fourth queued word, so rule4 lets two errors report.
# The long wait of rule4wait comes with a read of a word that the dropped write-backs left behind, in
# the same cycle where the reference read is issued from the arriving word, so it also lets two report.
BAD_RUNS = {
    "coef_mem": [
        (["+bad=rule1"], "rule 1: reference read"),
        (["+bad=rule3", "+inverse_share=1", "+tiles=3"], "rule 3: reference write"),
        (["+bad=rule4", "+tiles=3", "+verilator+error+limit+2"], "rule 4: write-back queue overflow"),
        (["+bad=rule4wait", "+tiles=3", "+verilator+error+limit+2"], "rule 4: write-back waited"),
        (["+bad=queue4", "+tiles=3"], "write-back queue holds"),
        (["+bad=test_compare"], "memory test fail bits"),
        (["+bad=memory_clean", "+memory_test", "+fault_bank=1"], "memory test result"),
    ],
}


def run_unit(unit, build, seeds, jobs, defines, bad_only):
    build.mkdir(parents=True, exist_ok=True)
    top = f"{unit}_tb"
    # Give the common package, which comes first, the time unit that these benches set
    sources = PACKAGES.get(unit, []) + [f"tests/unit/{top}.sv"] + UNITS[unit]
    options = ["-DFUNCTIONAL", "--timescale", "1ns/1ps"] + defines
    if not build_bench(unit, top, build, sources, jobs, options):
        return 1

    failures = 0
    for seed in [] if bad_only else seeds:
        # Write the vectors from the model
        vector_options = []
        if unit in VECTORS:
            print(f"{unit}: writing vectors for seed {seed}", flush=True)
            result = run([sys.executable, f"tests/unit/{unit}_vectors.py", "--out", build, "--seed", str(seed)])
            print(result.stdout, end="")
            if result.returncode != 0:
                print(f"{unit}: vector generation failed")
                failures += 1
                continue
            vector_options = [f"+vector_dir={build}"]

        # Run the bench
        print(f"{unit}: running seed {seed}", flush=True)
        log = build / f"{unit}_seed{seed}.log"
        result = run([build / "obj" / f"{unit}_tb", f"+seed={seed}", "+verilator+rand+reset+2",
                      f"+verilator+seed+{seed}"] + vector_options, log)
        print(result.stdout[-2500:], end="")
        if result.returncode != 0 or "PASS" not in result.stdout or "ERROR" in result.stdout:
            print(f"{unit}: seed {seed} FAIL (log {log})")
            failures += 1
        else:
            print(f"{unit}: seed {seed} PASS")

    # Run the extra runs
    for options in [] if bad_only else EXTRA_RUNS.get(unit, []):
        name = "_".join(option.strip("+").replace("=", "") for option in options)
        print(f"{unit}: running {name}", flush=True)
        log = build / f"{unit}_{name}.log"
        result = run([build / "obj" / f"{unit}_tb", "+seed=1"] + options, log)
        print(result.stdout[-1000:], end="")
        if result.returncode != 0 or "PASS" not in result.stdout or "ERROR" in result.stdout \
                or "Assertion failed" in result.stdout:
            print(f"{unit}: {name} FAIL (log {log})")
            failures += 1
        else:
            print(f"{unit}: {name} PASS")

    # Check that each bad stimulus trips its assertion
    for options, message in BAD_RUNS.get(unit, []):
        name = options[0].split("=", 1)[1]
        print(f"{unit}: running bad stimulus {name}", flush=True)
        log = build / f"{unit}_bad_{name}.log"
        result = run([build / "obj" / f"{unit}_tb", "+seed=1"] + options, log)
        fired = "Assertion failed" in result.stdout and message in result.stdout
        print(next((line for line in result.stdout.splitlines() if "Assertion failed" in line), "no assertion"))
        if fired:
            print(f"{unit}: bad stimulus {name} tripped its assertion as intended PASS")
        else:
            print(f"{unit}: bad stimulus {name} did not trip '{message}' FAIL (log {log})")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Run the control unit testbenches")
    parser.add_argument("units", nargs="*", default=list(UNITS), help="units to run")
    parser.add_argument("--build-dir", default="build/control", help="output folder")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--define", action="append", default=[], help="extra +define+ for the bench")
    parser.add_argument("--bad-only", action="store_true", help="run only the bad stimuli")
    parser.add_argument("--grade", choices=["both", *GRADES], default="both",
                        help="speed grade of the benches that take one")
    args = parser.parse_args()

    build_root = pathlib.Path(args.build_dir)
    if not build_root.is_absolute():
        build_root = ROOT / build_root
    defines = [f"+define+{define}" for define in args.define]

    runs = 0
    failures = 0
    for unit in args.units:
        if unit not in UNITS:
            print(f"unknown unit {unit}")
            return 2

        # Run a graded bench once at each grade, in a folder of its own
        grades = ["released"]
        if unit in GRADED_UNITS:
            grades = list(GRADES) if args.grade == "both" else [args.grade]
        for grade in grades:
            build = build_root / (unit if grade == "released" else f"{unit}_{grade}")
            print(f"{unit}: {grade} grade", flush=True)
            failures += run_unit(unit, build, args.seeds, args.jobs, defines + GRADES[grade], args.bad_only)
            runs += 0 if args.bad_only else len(args.seeds) + len(EXTRA_RUNS.get(unit, []))
            runs += len(BAD_RUNS.get(unit, []))
    print(f"{runs - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    sys.exit(main())
