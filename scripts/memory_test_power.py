#!/usr/bin/env python3
# Memory test power beside the workload's

import argparse
import json
import re
import sys
import tomllib

TOTAL = re.compile(r"(\d+(?:\.\d+)?) mW on the run (\S+), mode (\w+), corner (\S+)")
DROP = re.compile(r"(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (\S+) "
                  r"\((-?\d+(?:\.\d+)?), (-?\d+(?:\.\d+)?)\)")
RAILS = ("VDD", "VSS")

# The report prints the total to two decimals
TOTAL_TOLERANCE_MW = 0.006


class Unreadable(Exception):
    pass


def check(report, name):
    checks = report.get("checks")
    if not isinstance(checks, dict) or name not in checks:
        raise Unreadable(f"no {name} section")
    section = checks[name]
    if section.get("status") != "pass":
        raise Unreadable(f"the {name} check did not pass: {section.get('status')}")
    return section


def item(section, name, label):
    found = [entry for entry in section.get("items", []) if entry.get("name") == name]
    if len(found) != 1:
        raise Unreadable(f"{label}: {len(found)} items named {name}")
    return found[0]["text"]


def figure(section, name, label):
    value = section.get("figures", {}).get(name, {}).get("value")
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{label}: no figure {name}")
    return float(value)


def read_run(path, label, expected_run):
    print(f"memory test power: reading the {label} run, {path}", file=sys.stderr)
    with open(path) as handle:
        report = json.load(handle)
    figures = {}

    # Power and the run that gave it
    power = check(report, "power")
    text = item(power, "total", label)
    match = TOTAL.fullmatch(text)
    if not match:
        raise Unreadable(f"{label}: cannot read the total: {text}")
    total, run, mode, corner = match.groups()
    if run != expected_run:
        raise Unreadable(f"{label}: power comes from the run {run}, not from {expected_run}")
    figures["power"] = figure(power, "power_mw", label)
    figures["macro"] = figure(power, "macro_power_mw", label)
    if abs(figures["power"] - float(total)) > TOTAL_TOLERANCE_MW:
        raise Unreadable(f"{label}: the total item gives {total} mW, the figure {figures['power']:.3f} mW")
    figures["run"], figures["mode"], figures["corner"] = run, mode, corner

    # Static drop of each rail
    ir = check(report, "ir")
    for rail in RAILS:
        text = item(ir, f"drop/{rail}", label)
        match = DROP.fullmatch(text)
        if not match:
            raise Unreadable(f"{label}: cannot read the drop of {rail}: {text}")
        percent, limit, millivolts, place = match.group(1, 2, 3, 4)
        figures[rail] = (float(percent), float(millivolts), float(limit), place)
    worst = max(figures[rail][0] for rail in RAILS)
    if abs(worst - figure(ir, "ir_drop_pct", label)) > 0.001:
        raise Unreadable(f"{label}: the rails' worst drop {worst} % differs from the figure ir_drop_pct")
    return figures


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def larger(workload, memory_test):
    if memory_test > workload:
        return "memory test"
    if workload > memory_test:
        return "workload"
    return "equal"


def main():
    parser = argparse.ArgumentParser(description="Power and IR drop of the memory test beside the workload's")
    parser.add_argument("--workload", required=True, help="report.json of the workload's power and IR run")
    parser.add_argument("--memory-test", required=True, help="report.json of the memory test's power and IR run")
    parser.add_argument("--memory-test-run", default="+memory_test_only", help="run that the memory test's power names")
    parser.add_argument("--config", default="signoff/xdn.toml", help="configuration whose power_run names the workload")
    arguments = parser.parse_args()

    try:
        # Find the workload's run in the configuration
        with open(arguments.config, "rb") as handle:
            workload_run = tomllib.load(handle).get("vars", {}).get("power_run")
        if not workload_run:
            raise Unreadable(f"{arguments.config} gives no power_run")
        if workload_run == arguments.memory_test_run:
            raise Unreadable(f"{arguments.config} names the memory test as the workload")

        # Read both runs
        workload = read_run(arguments.workload, "workload", workload_run)
        memory_test = read_run(arguments.memory_test, "memory test", arguments.memory_test_run)
        for key in ("mode", "corner"):
            if workload[key] != memory_test[key]:
                raise Unreadable(f"the runs differ in {key}: {workload[key]} and {memory_test[key]}")
    except (OSError, json.JSONDecodeError, tomllib.TOMLDecodeError, Unreadable) as error:
        print(f"FAIL {error}")
        return 1
    except (AttributeError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL malformed report: {type(error).__name__} {error}")
        return 1

    # Tabulate the figures
    rows = [["total power, mW", f"{workload['power']:.2f}", f"{memory_test['power']:.2f}",
             larger(workload["power"], memory_test["power"])],
            ["macro power, mW", f"{workload['macro']:.2f}", f"{memory_test['macro']:.2f}",
             larger(workload["macro"], memory_test["macro"])]]
    for rail in RAILS:
        rows.append([f"IR drop {rail}, % (mV)",
                     f"{workload[rail][0]:.3f} ({workload[rail][1]:.2f})",
                     f"{memory_test[rail][0]:.3f} ({memory_test[rail][1]:.2f})",
                     larger(workload[rail][0], memory_test[rail][0])])
    print(f"Power at mode {workload['mode']}, corner {workload['corner']}; workload run {workload['run']}, "
          f"memory test run {memory_test['run']}.")
    print()
    print(rst_table(["figure", "workload", "memory test", "larger"], rows))
    print()

    # Give the drop at the larger power
    top = memory_test if memory_test["power"] >= workload["power"] else workload
    name = "memory test" if top is memory_test else "workload"
    for rail in RAILS:
        percent, millivolts, limit, place = top[rail]
        print(f"At the larger power ({name}, {top['power']:.2f} mW) {rail} drops {percent:.3f} % "
              f"({millivolts:.2f} mV, at most {limit:g} %) at {place}.")
    print("PASS memory test power: both runs read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
