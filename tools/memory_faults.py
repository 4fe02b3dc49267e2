#!/usr/bin/env python3
# Memory test against injected memory faults with Poppy

import argparse
import json
import os
import subprocess
import sys
import time

MEMORY_MODELS = [
    "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
    "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
]
KIT_CORES = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
COMPARE_BENCH = "tests/unit/memory_models_tb.sv"
FAULT_BENCH = "tb/xdn_memory_test_tb.sv"
FAULTS = ["stuck", "transition", "coupling", "address", "last_read", "stuck_zero"]

# The last read's fault is not a kind of the models but a bench module bound into them, which corrupts
# the word of each memory's final read just before it, so it is caught only if that compare reaches
# mbist_fail by the edge on which mbist_done rises.
LAST_READ_FAULT = "tests/unit/last_read_fault.sv"

# The stuck-at-0 cell is bound in the same way. It reads 0 in bit 0 of word 0, an even bit that the
# models' own faults never take from 1 to 0.
STUCK_ZERO_FAULT = "tests/unit/stuck_zero_fault.sv"

# Each memory in the order of its fail bit
MEMORIES = [
    ("bank0", "u_coef_mem.u_bank0.u_macro"),
    ("bank1", "u_coef_mem.u_bank1.u_macro"),
    ("bank2", "u_coef_mem.u_bank2.u_macro"),
    ("bank3", "u_coef_mem.u_bank3.u_macro"),
    ("forward", "u_dwt_fwd.u_line_buffer.u_macro"),
    ("inverse", "u_dwt_inv.u_line_buffer.u_macro"),
]
TIME_LIMIT = 300


def simulate(file_list, top, plusargs, arguments, log):
    """Run one bench; return its output and whether it ended in BENCH PASS."""
    defines = [f"-D{name}" for name in arguments.defines]
    command = ["poppy", "sim", "-DFUNCTIONAL", *defines, "-f", file_list, "--top", top, "--threads", str(arguments.threads),
               "--cache", os.path.join(arguments.build, "cache"), *plusargs, f"+period_ns={arguments.period_ns}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"time-out after {TIME_LIMIT} s\n", -1
    with open(log, "w") as record:
        record.write(" ".join(command) + "\n" + output)
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    passed = code == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output
    return output, passed


def first_failure(output):
    lines = [line for line in output.splitlines() if "BENCH FAIL" in line or "rror" in line]
    return lines[0].strip() if lines else "no failure line"


def fault_lines(output):
    return [line for line in output.splitlines() if line.startswith("memory fault in ")]


def write_list(path, sources):
    with open(path, "w") as listing:
        listing.write("\n".join(sources) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Run the memory test on memories with one injected fault each")
    parser.add_argument("--build", default="build/memory_faults")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--faults", nargs="+", choices=FAULTS, default=FAULTS, help="fault kinds to run")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--design", default="design.json",
                        help="design file whose sources, defines and clock period the memory test runs with")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)
    started = time.time()
    misses = []

    # List the sources of both benches
    design = json.load(open(arguments.design))
    arguments.defines = design.get("defines") or []
    arguments.period_ns = design["clocks"][0]["period_ns"]
    print(f"memory faults: {arguments.design}, defines {' '.join(arguments.defines) or 'none'}, "
          f"period {arguments.period_ns} ns", flush=True)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    compare_list = os.path.join(arguments.build, "compare.f")
    write_list(compare_list, [COMPARE_BENCH, *MEMORY_MODELS, *[os.path.join(kit, name) for name in KIT_CORES]])
    design_files = list(design["files"])
    for replacement in arguments.replace:
        original, copy = replacement.split("=", 1)
        if original not in design_files or not os.path.isfile(copy):
            print(f"memory faults: cannot put {copy} in place of {original}")
            return 1
        design_files[design_files.index(original)] = copy
        print(f"memory faults: {copy} in place of {original}", flush=True)
    fault_list = os.path.join(arguments.build, "faults.f")
    write_list(fault_list, [FAULT_BENCH, *design_files, "tb/models/sg13g2_slgcp_1.sv", *MEMORY_MODELS])
    last_read_list = os.path.join(arguments.build, "last_read.f")
    write_list(last_read_list, [FAULT_BENCH, *design_files, "tb/models/sg13g2_slgcp_1.sv", *MEMORY_MODELS,
                                LAST_READ_FAULT])
    stuck_zero_list = os.path.join(arguments.build, "stuck_zero.f")
    write_list(stuck_zero_list, [FAULT_BENCH, *design_files, "tb/models/sg13g2_slgcp_1.sv", *MEMORY_MODELS,
                                 STUCK_ZERO_FAULT])

    # Compare the fault-free models with the kit's, and see the comparison catch a fault
    print("memory faults: models against the kit's behavioural models", flush=True)
    output, passed = simulate(compare_list, "memory_models_tb", [], arguments,
                              os.path.join(arguments.build, "compare.log"))
    print(f"  {'PASS' if passed else 'FAIL'} without a fault")
    if not passed:
        misses.append(f"models differ from the kit's: {first_failure(output)}")
    output, passed = simulate(compare_list, "memory_models_tb", ["+fault=stuck", "+fault_at=u_single"], arguments,
                              os.path.join(arguments.build, "compare_bad.log"))
    caught = not passed and "differs from the kit's" in output and len(fault_lines(output)) == 1
    print(f"  {'FAIL as it should' if caught else 'MISS'} with a stuck bit")
    if not caught:
        misses.append("the comparison did not catch a stuck bit")

    # Run the memory test on good memories
    print("memory faults: good memories", flush=True)
    output, passed = simulate(fault_list, "xdn_memory_test_tb", ["+expect_fail=000000"], arguments,
                              os.path.join(arguments.build, "good.log"))
    print(f"  {'PASS' if passed else 'FAIL'} mbist_fail=000000")
    if not passed:
        misses.append(f"good memories: {first_failure(output)}")

    # Run each fault in each memory, against the right fail bit and against a clean result
    results = {}
    for fault in arguments.faults:
        for bit, (short, memory) in enumerate(MEMORIES):
            expected = format(1 << bit, "06b")
            name = f"{fault}_{short}"
            if fault == "last_read":
                sources, place = last_read_list, [f"+last_read_fault={memory}"]
            elif fault == "stuck_zero":
                sources, place = stuck_zero_list, [f"+stuck_zero_fault={memory}"]
            else:
                sources, place = fault_list, [f"+fault={fault}", f"+fault_at={memory}"]
            output, passed = simulate(sources, "xdn_memory_test_tb", [*place, f"+expect_fail={expected}"], arguments,
                                      os.path.join(arguments.build, f"{name}.log"))
            armed = len(fault_lines(output)) == 1
            right = passed and armed
            output_good, passed_good = simulate(sources, "xdn_memory_test_tb", [*place, "+expect_fail=000000"],
                                                arguments, os.path.join(arguments.build, f"{name}_good.log"))
            rejected = not passed_good and "BENCH FAIL: mbist_fail=" in output_good and len(fault_lines(output_good)) == 1
            results[(fault, short)] = (right, rejected)
            print(f"  {fault:10s} {memory:34s} expect {expected}: {'PASS' if right else 'FAIL'},"
                  f" expect 000000: {'FAIL as it should' if rejected else 'MISS'}", flush=True)
            if not armed:
                misses.append(f"{fault} in {memory}: {len(fault_lines(output))} memories took the fault")
            elif not right:
                misses.append(f"{fault} in {memory}: {first_failure(output)}")
            if not rejected:
                misses.append(f"{fault} in {memory}: the run against a clean result did not fail on mbist_fail")

    # Summarize
    print()
    print(f"{'fault':12s}" + "".join(f"{short:>10s}" for short, _ in MEMORIES))
    for fault in arguments.faults:
        cells = []
        for short, _ in MEMORIES:
            right, rejected = results[(fault, short)]
            cells.append("caught" if right and rejected else "MISS")
        print(f"{fault:12s}" + "".join(f"{cell:>10s}" for cell in cells))
    print(f"memory faults: {len(results)} faults, {sum(1 for value in results.values() if all(value))} caught with "
          f"exactly their fail bit, {len(misses)} misses, {time.time() - started:.0f} s")
    for miss in misses:
        print(f"  MISS {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
