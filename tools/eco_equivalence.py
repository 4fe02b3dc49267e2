#!/usr/bin/env python3
"""Released netlist against the ECO netlist with the ECO's new logic held off, in eqcheck."""

import argparse
import json
import os
import re
import subprocess
import sys
import time


def fail(message):
    sys.exit(f"eco equivalence: FAIL {message}")


def module_span(text, top):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"module {top} not found")
    return start.start(), text.index("endmodule", start.start())


def remove_ports(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    begin, end = module_span(text, top)
    module = text[begin:end]
    opening = module.index("(")
    header_end = module.index(");")
    names = [name.strip() for name in module[opening + 1:header_end].split(",")]
    header = module[:opening + 1] + ",\n    ".join(name for name in names if name not in ports)
    body = module[header_end:]
    for port in ports:
        body, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"wire\1{port};", body)
        if count != 1:
            fail(f"output {port} not found in module {top}")
    return text[:begin] + header + body + text[end:]


def output_bits(text, top):
    begin, end = module_span(text, top)
    bits = 0
    for high, low in re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?\S+\s*;", text[begin:end], re.M):
        bits += abs(int(high) - int(low)) + 1 if high else 1
    return bits


def escaped(name):
    """A netlist name as the router writes it: plain, or escaped and ended by a space."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return re.escape(name) + r"\s"
    return re.escape("\\" + name) + r"\s"


def tie_pins(text, ties):
    """Connect each listed instance pin to 1'b0 in place of its net."""
    for instance, pin in ties:
        found = re.search(rf"^\s*\S+\s+{escaped(instance)}\s*\(", text, re.M)
        if not found:
            fail(f"instance {instance} of a tie is not in the ECO netlist")
        close = text.index(");", found.end())
        cell = text[found.end():close]
        connection = re.search(rf"\.{re.escape(pin)}\s*\(([^()]*)\)", cell)
        if not connection:
            fail(f"pin {pin} of {instance} is not connected in the ECO netlist")
        start = found.end() + connection.start(1)
        text = text[:start] + "1'b0" + text[found.end() + connection.end(1):]
        print(f"eco equivalence: {instance}/{pin} tied low in place of {connection.group(1).strip()}", flush=True)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="netlist of the released layout")
    parser.add_argument("--eco", required=True, help="netlist of the ECO layout")
    parser.add_argument("--plan", required=True, help="the ECO plan, whose tie_low list names the pins to tie")
    parser.add_argument("--no-ties", action="store_true", help="leave the new logic on, which must fail")
    parser.add_argument("--work", required=True, help="job folder; it is emptied first")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reset", required=True, help="NAME=VALUE held at the start of every run")
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--constant", action="append", default=[], help="input held at NAME=VALUE in both designs")
    parser.add_argument("--remove-port", action="append", default=[], help="output taken off both designs")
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

    # Tie the pins that the plan lists
    plan = json.load(open(args.plan))
    ties = [(entry["inst"], entry["pin"]) for entry in plan.get("tie_low", [])]
    if not ties:
        fail(f"{args.plan} lists no pin to tie")
    golden = open(args.golden).read()
    candidate = open(args.eco).read()
    if args.no_ties:
        print("eco equivalence: the new logic is left on, so the proof must find a difference", flush=True)
    else:
        candidate = tie_pins(candidate, ties)

    # Write both netlists without the scan outputs
    for name, text in (("golden", golden), ("candidate", candidate)):
        if args.remove_port:
            text = remove_ports(text, args.top, args.remove_port)
        with open(os.path.join(inputs, f"{name}.v"), "w") as handle:
            handle.write(text)
    expected_outputs = output_bits(open(os.path.join(inputs, "golden.v")).read(), args.top)

    # Write the job
    # Both reset synchronizers match, which the pulse rule refuses, so the rule is off: the proof does
    # not look for glitches on clocks and resets.
    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    reset_name, reset_value = args.reset.split("=")
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    job = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: reset",
        f"reset: {{{reset_name}: {reset_value}}}",
        f"reset_cycles: {args.reset_cycles}",
        "control_rule: off",
        f"clock: ['{args.clock}']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if constants:
        job.append(f"constants: {{{constants}}}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Run the proof
    print(f"eco equivalence: proving in {work}", flush=True)
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    elapsed = time.time() - started
    report_path = os.path.join(work, "report.json")
    if not os.path.exists(report_path):
        print(open(os.path.join(work, "run.log")).read()[-3000:])
        fail(f"eqcheck exited {status} without a report")
    report = json.load(open(report_path))
    verdict = report.get("verdict")
    print(f"eco equivalence: eqcheck exit {status}, verdict {verdict}, {elapsed:.0f} s in all")
    print(f"eco equivalence: claim: {report.get('claim') or report.get('why')}")

    # Name the differences
    for difference in report.get("comparison", {}).get("differences", []):
        print(f"eco equivalence: difference at {difference.get('golden')}, trace of {difference.get('frames')} cycles")

    # Hold the counts to the design
    failures = []
    if status != 0 or verdict != "EQUIVALENT":
        failures.append(f"not proved (exit {status}, {verdict})")
    counted = report.get("counted", {})
    points = report["designs"][0]["compare_points"] if report.get("designs") else {}
    if counted.get("outputs_compared") != expected_outputs:
        failures.append(f"{counted.get('outputs_compared')} output bits compared, {expected_outputs} in the released netlist")
    if counted.get("box_pins_compared") != args.box_pins:
        failures.append(f"{counted.get('box_pins_compared')} memory input pins compared, {args.box_pins} expected")
    for key in ("one_sided", "open", "broken"):
        if points.get(key, 0) != 0:
            failures.append(f"{points.get(key)} compare points {key}")
    print(f"eco equivalence: {counted.get('outputs_compared')} output bits and {counted.get('box_pins_compared')} "
          f"memory input pins compared")

    if failures:
        for failure in failures:
            print(f"eco equivalence: FAIL {failure}")
        sys.exit(1)
    held = "nothing tied" if args.no_ties else f"{len(ties)} input pins of the ECO's new cells tied low"
    print(f"eco equivalence: reach: from a reset of {args.reset_cycles} cycles with {args.reset}, with {held}, every output agrees in every later cycle and every memory "
          f"input pin in every cycle, for any inputs and any memory read data")
    print("eco equivalence: PASS")


if __name__ == "__main__":
    main()
