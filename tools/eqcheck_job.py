#!/usr/bin/env python3
"""Equivalence job for eqcheck: a netlist against the RTL."""

import argparse
import os
import re
import shutil
import subprocess
import sys

DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def remove_ports(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"eqcheck job: module {top} not found in the netlist")
    end = text.index("endmodule", start.start())
    module = text[start.start():end]
    opening = module.index("(")
    header_end = module.index(");")
    names = [name.strip() for name in module[opening + 1:header_end].split(",")]
    header = module[:opening + 1] + ",\n    ".join(name for name in names if name not in ports)
    body = module[header_end:]
    for port in ports:
        body, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"wire\1{port};", body)
        if count != 1:
            sys.exit(f"eqcheck job: output {port} not found in module {top}")
    return text[:start.start()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the --stages folder of the synthesis run")
    parser.add_argument("--work", required=True, help="job folder; it is emptied first")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held during the proof")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--no-control-rule", action="store_true", help="leave pulses on clocks and resets unchecked")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--define", action="append", default=[], help="macro defined for the RTL")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # Work in a real folder with the inputs one level below
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    print(f"eqcheck job: writing {work}")

    # Write the reference from the RTL
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings"), "--threads", str(args.threads)]
    for lib in args.lib:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    for name in args.define:
        command += ["-D", name]
    command += args.sources
    print("eqcheck job: " + " ".join(command))
    subprocess.run(command, check=True)

    findings = open(os.path.join(inputs, "ref.findings")).read().split("\n")
    kinds = {line.split()[0] for line in findings if line.strip() and not line.startswith("#")}
    golden_x = "dont_care" if kinds & DONT_CARE_KINDS else "free"
    print(f"eqcheck job: findings {', '.join(sorted(kinds)) or 'none'}, golden_x {golden_x}")

    # Copy the netlist without the removed ports, and the synthesis stages
    text = open(args.netlist).read()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"), symlinks=False)

    # Write the job
    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    constants = ", ".join(f"{name}: {value}" for name, value in (c.split("=") for c in args.constant))
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if constants:
        job.append(f"constants: {{{constants}}}")
    if args.no_control_rule:
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    print(f"eqcheck job: run 'eqcheck --config job.yaml' in {work}")


if __name__ == "__main__":
    main()
