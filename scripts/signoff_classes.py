#!/usr/bin/env python3
# Violation classes of a sign-off run

import argparse
import json
import re
import sys

SLACK = re.compile(r"(-?\d+(?:\.\d+)?) ns \(at least (-?\d+(?:\.\d+)?)\), (\S+) to (\S+)")
LIMIT = re.compile(r"(\d+) pins over; worst (\S+) (-?\d+(?:\.\d+)?)(?: (\w+))? \(at most (\d+(?:\.\d+)?)\)")
DROP = re.compile(r"(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (.+)")
NOT_GIVEN = "not given"


class Unreadable(Exception):
    pass


def check(report, name):
    checks = report.get("checks")
    if not isinstance(checks, dict) or name not in checks:
        raise Unreadable(f"no {name} section")
    return checks[name]


def items(report, name, pattern):
    found = [item for item in check(report, name).get("items", []) if re.fullmatch(pattern, item["name"])]
    if not found:
        raise Unreadable(f"no {name} item matches {pattern}")
    return found


def read(item, pattern):
    match = pattern.fullmatch(item["text"])
    if not match:
        raise Unreadable(f"cannot read {item['name']}: {item['text']}")
    return match


def count(report, name, item_name, pattern):
    item = items(report, name, re.escape(item_name))[0]
    match = re.fullmatch(pattern, item["text"])
    if not match:
        raise Unreadable(f"cannot read {name} {item_name}: {item['text']}")
    return int(match.group(1))


def figure(report, name):
    figures = report.get("figures")
    if not isinstance(figures, dict) or name not in figures:
        raise Unreadable(f"no figure {name}")
    return figures[name]


def literal(text):
    return f"``{text}``"


# Worst slack over the checks of one side, cross-checked against the run's own figure
def slack_class(report, label, checks, modes, corner, figures):
    pattern = rf"({'|'.join(checks)})/({'|'.join(modes)})/{corner}_\w+"
    rows = [(float(read(item, SLACK).group(1)), item) for item in items(report, "slack", pattern)]
    slack, item = min(rows, key=lambda row: row[0])
    start, end = read(item, SLACK).group(3, 4)
    recorded = min(figure(report, name) for name in figures)
    if abs(recorded - slack) > 0.001:
        raise Unreadable(f"{label}: item {item['name']} gives {slack} ns, the figures {recorded} ns")
    status = "fail" if any(row[1]["status"] != "pass" for row in rows) else "pass"
    return [label, status, NOT_GIVEN, f"{slack:+.3f} ns",
            f"{item['name']}, {literal(start)} to {literal(end)}"]


# Pins over a limit in the worst mode and corner, and the pin nearest its limit
def limit_class(report, label, kind):
    rows = []
    for item in items(report, "electrical", rf"{kind}/\w+/\w+"):
        match = read(item, LIMIT)
        over, pin, value, unit, bound = match.groups()
        rows.append((int(over), float(value) / float(bound), item, pin, value, unit or "", bound))
    most = max(rows, key=lambda row: row[0])
    worst = max(rows, key=lambda row: row[1])
    over, share, item, pin, value, unit, bound = worst
    status = "fail" if any(row[2]["status"] != "pass" for row in rows) else "pass"
    unit = f" {unit}" if unit else ""
    return [label, status, str(most[0]), f"{value}{unit} of {bound}{unit}",
            f"{item['name']}, {literal(pin)}"]


def classes(report):
    table = []

    # Timing
    table.append(slack_class(report, "setup, func, slow", ["setup", "output_setup", "recovery"], ["func"], "slow",
                             ["setup_slack_func_slow_1p08V_125C_ns"]))
    table.append(slack_class(report, "setup, shift, slow", ["setup", "output_setup", "recovery"], ["shift"], "slow",
                             ["setup_slack_shift_slow_1p08V_125C_ns"]))
    table.append(slack_class(report, "hold, slow", ["hold", "output_hold", "removal"], ["func", "shift"], "slow",
                             ["hold_slack_func_slow_1p08V_125C_ns", "hold_slack_shift_slow_1p08V_125C_ns"]))
    table.append(slack_class(report, "hold, fast", ["hold", "output_hold", "removal"], ["func", "shift"], "fast",
                             ["hold_slack_func_fast_1p32V_m40C_ns", "hold_slack_shift_fast_1p32V_m40C_ns"]))

    # Electrical limits
    table.append(limit_class(report, "slew", "slew"))
    table.append(limit_class(report, "capacitance", "capacitance"))
    table.append(limit_class(report, "fanout", "fanout"))

    # Routing and physical checks
    routing = count(report, "routing", "rules", r"(\d+) violations")
    shorts = count(report, "routing", "shorts", r"(\d+) shorts")
    opens = count(report, "routing", "opens", r"(\d+) of \d+ signal nets open")
    table.append(["routing DRC", check(report, "routing")["status"], str(routing), NOT_GIVEN,
                  f"{shorts} shorts, {opens} open nets"])
    drc = check(report, "drc")
    markers = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if markers is None:
        raise Unreadable("no drc_violations figure in the drc section")
    rules = count(report, "drc", "deck", r"ran (\d+) KLayout rules; markers in \S+")
    table.append(["sign-off DRC", drc["status"], str(markers), NOT_GIVEN, f"{rules} deck rules"])
    antenna = count(report, "antenna", "nets", r"(\d+) nets break an antenna rule")
    table.append(["antenna", check(report, "antenna")["status"], str(antenna), NOT_GIVEN, ""])
    faults = [count(report, "lvs", "opens", r"(\d+) opens"), count(report, "lvs", "shorts", r"(\d+) shorts"),
              count(report, "lvs", "ports", r"(\d+) port faults"),
              count(report, "lvs", "devices", r"(\d+) devices or device layers .*")]
    table.append(["LVS", check(report, "lvs")["status"], str(sum(faults)), NOT_GIVEN,
                  "{} opens, {} shorts, {} port faults, {} stray devices".format(*faults)])

    # Static IR drop by rail
    for item in items(report, "ir", r"drop/\w+"):
        percent, bound, millivolts, place = read(item, DROP).groups()
        table.append([f"IR drop, {item['name'].split('/')[1]}", item["status"], NOT_GIVEN,
                      f"{percent} % of {bound} %, {millivolts} mV", literal(place)])
    return table


def notes(report):
    found = []
    for name in ("routing", "drc", "antenna", "lvs", "ir"):
        found += [f"{name}: {note}" for note in check(report, name).get("notes", [])]
    return found


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description="Count and worst figure of each violation class of a sign-off run")
    parser.add_argument("report", help="report.json of a sign-off run")
    arguments = parser.parse_args()

    # Read the report
    print(f"signoff classes: reading {arguments.report}", file=sys.stderr)
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        table = classes(report)
        remarks = notes(report)
    except (OSError, json.JSONDecodeError, Unreadable) as error:
        print(f"FAIL {error}")
        return 1
    except (AttributeError, KeyError, TypeError, ValueError, ZeroDivisionError) as error:
        print(f"FAIL {arguments.report} is malformed: {type(error).__name__} {error}")
        return 1

    # Write the table and the report's own notes
    print(f"Sign-off verdict {report.get('verdict', 'not given')}, report version {report.get('version', 'not given')}.")
    print()
    print(rst_table(["class", "status", "count", "worst", "where"], table))
    if remarks:
        print()
        print("The report notes:")
        print()
    for remark in remarks:
        print(f"- {remark}")
    print(f"signoff classes: {len(table)} classes read", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
