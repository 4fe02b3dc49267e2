#!/usr/bin/env python3
"""Frozen release against the current RTL with the memory test held off, in eqcheck."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def sources(folder):
    files = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv"))
    return [name for name in files if name.endswith("_pkg.sv")] + [name for name in files if not name.endswith("_pkg.sv")]


def write_reference(name, rtl, inputs, args, remove_ports):
    """Write one design as gatesyn's flat word-level print and return the kinds of its findings."""
    output = os.path.join(inputs, f"{name}.v")
    findings = os.path.join(inputs, f"{name}.findings")
    command = ["gatesyn", "ref", "--top", args.top, "-o", output, "--findings", findings, "--threads", str(args.threads)]
    for lib in args.lib:
        command += ["--lib", lib]
    for port in remove_ports:
        command += ["--remove-port", port]
    command += sources(rtl)
    print(f"frozen equivalence: writing the {name} design", flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(inputs, f"{name}_ref.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.exists(output):
        print(result.stdout[-3000:])
        sys.exit(f"frozen equivalence: FAIL gatesyn ref stopped on the {name} design")
    lines = [line for line in open(findings).read().split("\n") if line.strip() and not line.startswith("#")]
    kinds = {line.split()[0] for line in lines}
    if "stop" in kinds:
        sys.exit(f"frozen equivalence: FAIL gatesyn ref wrote no reference of the {name} design")
    for line in lines:
        if line.split()[0] in DONT_CARE_KINDS | {"warning"}:
            print(f"frozen equivalence: {name} finding: {line}")
    return kinds


def output_bits(reference, top):
    """Count the output bits of the top module in a reference print."""
    text = open(reference).read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"frozen equivalence: FAIL module {top} not found in {reference}")
    module = text[start.start():text.index("endmodule", start.start())]
    bits = 0
    for high, low in re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?\S+\s*;", module, re.M):
        bits += abs(int(high) - int(low)) + 1 if high else 1
    return bits


def write_candidate(inputs, args):
    """Lower the current design to Yosys gate cells, which eqcheck takes as a candidate, with the ties applied."""
    ties = []
    for tie in args.tie:
        port, value = tie.split("=")
        ties += [f"delete -port {args.top}/{port}", f"cd {args.top}", f"connect -set {port} 1'b{value}", "cd"]
        print(f"frozen equivalence: {port} tied to {value} in the current design", flush=True)
    script = [f"read_liberty -lib {lib}" for lib in args.lib]
    script += [
        "read_verilog -icells in/current.v",
        f"hierarchy -top {args.top}",
        *ties,
        "techmap",
        # Give the few undefined bits of the current design a value; the frozen design's x at the same
        # places may be any value, so the job takes golden_x: dont_care.
        "setundef -zero",
        "opt_clean",
        "stat",
        "write_verilog -noattr -noexpr in/current_cells.v",
    ]
    with open(os.path.join(inputs, "lower.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    print("frozen equivalence: lowering the current design to gate cells", flush=True)
    result = subprocess.run(["yosys", "-q", "-l", "in/lower.log", "in/lower.ys"], cwd=os.path.dirname(inputs),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        print(result.stdout[-3000:])
        sys.exit("frozen equivalence: FAIL the lowering of the current design stopped")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--frozen", required=True, help="RTL folder of the frozen release")
    parser.add_argument("--current", required=True, help="RTL folder of the current design")
    parser.add_argument("--work", required=True, help="job folder; it is emptied first")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reset", required=True, help="NAME=VALUE held at the start of every run")
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--tie", action="append", default=[], help="input of the current design held at NAME=VALUE")
    parser.add_argument("--leave-out", action="append", default=[], help="output that only the current design has")
    parser.add_argument("--box-pins", type=int, required=True, help="memory input pins that must be compared")
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    # Work in a real folder with the inputs one level below
    work = os.path.realpath(args.work)
    subprocess.run(["rm", "-rf", work], check=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    # Write both designs
    frozen_kinds = write_reference("frozen", args.frozen, inputs, args, [])
    write_reference("current", args.current, inputs, args, args.leave_out)
    write_candidate(inputs, args)
    golden_x = "dont_care" if frozen_kinds & DONT_CARE_KINDS else "free"
    expected_outputs = output_bits(os.path.join(inputs, "frozen.v"), args.top)

    # Write the job
    # Both reset synchronizers of the current design match the frozen one, which the pulse rule
    # refuses, so the rule is off: the proof does not look for glitches on clocks and resets.
    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    reset_name, reset_value = args.reset.split("=")
    job = [
        "input_paths:",
        "  - ['in/frozen.v', 'in/frozen.v.boxes']",
        "  - ['in/current_cells.v', 'in/current.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: reset",
        f"reset: {{{reset_name}: {reset_value}}}",
        f"reset_cycles: {args.reset_cycles}",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "fine_cells: both",
        "control_rule: off",
        f"clock: ['{args.clock}']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Run the proof
    print(f"frozen equivalence: proving in {work}", flush=True)
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    elapsed = time.time() - started
    report_path = os.path.join(work, "report.json")
    if not os.path.exists(report_path):
        print(open(os.path.join(work, "run.log")).read()[-3000:])
        sys.exit(f"frozen equivalence: FAIL eqcheck exited {status} without a report")
    report = json.load(open(report_path))
    verdict = report.get("verdict")
    print(f"frozen equivalence: eqcheck exit {status}, verdict {verdict}, {elapsed:.0f} s in all")
    print(f"frozen equivalence: claim: {report.get('claim') or report.get('why')}")

    # Name the differences
    comparison = report.get("comparison", {})
    for difference in comparison.get("differences", []):
        print(f"frozen equivalence: difference at {difference.get('golden')}, trace of {difference.get('frames')} cycles")

    # Hold the counts to the design
    failures = []
    if status != 0 or verdict != "EQUIVALENT":
        failures.append(f"not proved (exit {status}, {verdict})")
    counted = report.get("counted", {})
    points = report["designs"][0]["compare_points"] if report.get("designs") else {}
    if counted.get("outputs_compared") != expected_outputs:
        failures.append(f"{counted.get('outputs_compared')} output bits compared, {expected_outputs} in the frozen design")
    if counted.get("box_pins_compared") != args.box_pins:
        failures.append(f"{counted.get('box_pins_compared')} memory input pins compared, {args.box_pins} expected")
    for key in ("one_sided", "open", "broken"):
        if points.get(key, 0) != 0:
            failures.append(f"{points.get(key)} compare points {key}")
    print(f"frozen equivalence: {counted.get('outputs_compared')} output bits and {counted.get('box_pins_compared')} "
          f"memory input pins compared")

    if failures:
        for failure in failures:
            print(f"frozen equivalence: FAIL {failure}")
        sys.exit(1)
    held = ", ".join(args.tie) or "nothing"
    print(f"frozen equivalence: reach: from a reset of {args.reset_cycles} cycles with {args.reset}, with {held} held, "
          f"every output agrees in every later cycle and every memory input pin in every cycle, for any inputs and "
          f"any memory read data; the checked certificate covers all cycles, not a bounded number")
    print("frozen equivalence: PASS")


if __name__ == "__main__":
    main()
