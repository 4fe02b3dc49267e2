#!/usr/bin/env python3
# Inverse engine unit run

import argparse
import sys

from bench_build import ROOT, TWO_PORT_MODEL, build_bench, run

SOURCES = [
    "rtl/xdn_grade_pkg.sv",
    "rtl/mem_test_pkg.sv",
    "tests/unit/dwt_inv_tb.sv",
    "rtl/dwt_inv.sv",
    "rtl/inv_fetch.sv",
    "rtl/inv_word_buffer.sv",
    "rtl/inv_level.sv",
    "rtl/inv_fifo.sv",
    "rtl/inv_column_state.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/mem_test_tp.sv",
    "tb/models/sg13g2_slgcp_1.sv",
    TWO_PORT_MODEL,
]


def main():
    parser = argparse.ArgumentParser(description="Run the inverse engine testbench")
    parser.add_argument("--build-dir", default="build/dwt_inv", help="output folder")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--tiles", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    build = ROOT / args.build_dir
    build.mkdir(parents=True, exist_ok=True)

    # Build the bench
    top = "dwt_inv_tb"
    if not build_bench("dwt_inv", top, build, SOURCES, args.jobs, ["-DFUNCTIONAL"]):
        return 1

    # Run each seed in the random mode, then the first with every word written and with a reset
    # in mid-tile
    failures = 0
    runs = [(seed, "random", []) for seed in args.seeds]
    runs += [(args.seeds[0], "open", []), (args.seeds[0], "random", ["+reset_at=17000"])]
    for seed, mode, extra in runs:
        vectors = build / f"vectors_{seed}"
        print(f"dwt_inv: seed {seed}, mode {mode} {' '.join(extra)}", flush=True)
        result = run([sys.executable, "tests/unit/dwt_inv_vectors.py", "--out", vectors,
                      "--seed", str(seed), "--tiles", str(args.tiles)])
        print(result.stdout, end="")
        if result.returncode != 0:
            print("dwt_inv: vector generation failed")
            failures += 1
            continue
        name = f"{seed}_{mode}" + ("_reset" if extra else "")
        log = build / f"run_{name}.log"
        result = run([build / "obj" / top, f"+vectors={vectors}", f"+mode={mode}",
                      f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
                     + extra, log)
        print(result.stdout[-2500:], end="")
        if result.returncode != 0 or "ERROR" in result.stdout or "PASS" not in result.stdout:
            print(f"dwt_inv: {name}: FAIL (log {log})")
            failures += 1
        else:
            print(f"dwt_inv: {name}: PASS")

    print(f"dwt_inv: {len(runs) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
