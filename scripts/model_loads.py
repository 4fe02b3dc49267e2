#!/usr/bin/env python3
# Early input loads of the timing models

import argparse
import bisect
import math
import os
import re
import sys

from model_harness import read_constraints

FRACTIONS = [round(0.05 * step, 2) for step in range(1, 21)]
HEADER = "generated-by: scripts/model_loads.py"
UNITS = {"PF": 1.0, "FF": 1e-3}


def read_input_nets(spef, ports, complete=True):
    """Header lines, name map and the nets of the named input ports of a SPEF file."""
    header, names, nets = [], {}, {}
    section, current = "header", None
    with open(spef) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "header":
                header.append(line)
                continue
            if section == "names" and len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                names[words[0]] = words[1]
                continue
            if line.startswith("*D_NET"):
                section, current = "nets", [line]
                continue
            if current is not None:
                current.append(line)
                if line.startswith("*END"):
                    port = next((entry.split()[1] for entry in current if entry.split()[:1] == ["*P"]
                                 and entry.split()[2] == "I"), None)
                    if port in ports:
                        nets[port] = current
                    current = None
    missing = sorted(set(ports) - set(nets))
    if missing and complete:
        raise ValueError(f"{len(missing)} input nets are not in {spef}, first {missing[0]}")
    return header, names, nets


def capacitance_unit(header):
    for line in header:
        words = line.split()
        if words[:1] == ["*C_UNIT"] and len(words) == 3 and words[2].upper() in UNITS:
            return float(words[1]) * UNITS[words[2].upper()]
    raise ValueError("no capacitance unit in the SPEF header")


def lumped_inputs(sdc):
    """Ports with a budget, less the clock and the held ports."""
    constraints = read_constraints(sdc)
    skip = {constraints["clock_port"], *constraints["held"]}
    return sorted(port for port, budget in constraints["budgets"].items() if port not in skip)


def write_lumped(spef, sdc, folder):
    """Copies of the input nets with their resistance taken out and their capacitance scaled."""
    ports = lumped_inputs(sdc)
    header, names, nets = read_input_nets(spef, ports, complete=False)
    if not nets:
        raise ValueError(f"no input nets with a budget in {spef}")
    used = sorted({token for net in nets.values() for line in net for token in re.findall(r"\*\d+", line)},
                  key=lambda token: int(token[1:]))
    os.makedirs(folder, exist_ok=True)
    for fraction in FRACTIONS:
        lines = []
        for line in header:
            words = line.split()
            if words[:1] == ["*C_UNIT"]:
                line = f"*C_UNIT {float(words[1]) * fraction:.6g} {words[2]}\n"
            elif words[:1] == ["*R_UNIT"]:
                line = f"*R_UNIT {float(words[1]) * 1e-6:.6g} {words[2]}\n"
            lines.append(line)
        lines.append("*NAME_MAP\n")
        lines += [f"{token} {names[token]}\n" for token in used if token in names]
        lines.append("\n")
        for net in nets.values():
            lines += net + ["\n"]
        with open(f"{folder}/lumped_{fraction:.2f}.spef", "w") as handle:
            handle.write("".join(lines))
    print(f"model loads: {len(nets)} input nets lumped at {len(FRACTIONS)} fractions in {folder}")


def read_rows(path):
    """{(port, edge): {kind: [(parameter, port arrival, port slew, sink arrival, slack)]}} of the session's table."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            port, kind, parameter, edge, *values = line.rstrip("\n").split("\t")
            try:
                numbers = [float(parameter), *map(float, values)]
            except ValueError:
                raise ValueError(f"unread row in {path}: {line.strip()}")
            rows.setdefault((port, edge), {}).setdefault(kind, []).append(tuple(numbers))
    if not rows:
        raise ValueError(f"no rows in {path}")
    return rows


def interpolate(points, x):
    """Straight-line interpolation in sorted (x, y) points, extended along the end segments."""
    index = min(max(bisect.bisect_left([point[0] for point in points], x), 1), len(points) - 1)
    (x0, y0), (x1, y1) = points[index - 1], points[index]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def fit_fraction(kinds):
    """Fraction of the wire's capacitance at which the model's hold slack meets the flat block's.

    The model adds the lumped driver's delay to the slack that its check tables give at the lumped
    driver's slew. Returns the fraction and the model's hold error at the whole wire and at the fraction.
    """
    ideal = sorted((row[0], row[4]) for row in kinds["ideal"])
    flat = kinds["drive"][0][4]
    if not math.isfinite(flat):
        return None
    model = []
    for fraction, port_arrival, slew, sink_arrival, slack in sorted(kinds["lumped"]):
        model.append((fraction, sink_arrival - port_arrival + interpolate(ideal, slew) - flat))
    whole = model[-1][1]
    if whole <= 0:
        return 1.0, whole, whole
    if model[0][1] > 0:
        return model[0][0], whole, model[0][1]
    for (fraction0, error0), (fraction1, error1) in zip(model, model[1:]):
        if error0 <= 0 < error1:
            return fraction0 + (fraction1 - fraction0) * -error0 / (error1 - error0), whole, 0.0
    raise ValueError("the hold error does not grow with the load")


def write_fitted(spef, table, raw, out):
    rows = read_rows(table)
    ports = sorted({port for port, edge in rows})
    header, names, nets = read_input_nets(spef, ports)
    unit = capacitance_unit(header)
    wire = {port: float(nets[port][0].split()[2]) * unit for port in ports}

    # Fit each input and edge
    fitted = {}
    print(f"{'input':<20} {'edge':<5} {'wire pF':>8} {'fraction':>8} {'hold error whole, ns':>20} {'fitted, ns':>10}")
    for (port, edge), kinds in sorted(rows.items()):
        missing = {"ideal", "drive", "lumped"} - set(kinds)
        if missing:
            raise ValueError(f"{port} {edge} has no {', '.join(sorted(missing))} rows")
        found = fit_fraction(kinds)
        if found is None:
            print(f"{port:<20} {edge:<5} no hold path")
            continue
        fraction, whole, left = found
        fitted[port, edge] = fraction
        print(f"{port:<20} {edge:<5} {wire[port]:8.4f} {fraction:8.3f} {whole:+20.4f} {left:+10.4f}")

    # Lower the minimum of each fitted pin's capacitance range by the wire capacitance left out
    text = open(raw).read()
    if not re.search(r"capacitive_load_unit \(1, ?pF\)", text):
        raise ValueError(f"{raw} does not give capacitance in pF")
    changed = 0
    for (port, edge), fraction in fitted.items():
        if fraction >= 1.0:
            continue
        start = text.find(f'pin("{port}")')
        if start < 0:
            raise ValueError(f"no pin {port} in {raw}")
        pattern = re.compile(rf"{edge}_capacitance_range \(([0-9.eE+-]+), ([0-9.eE+-]+)\);")
        found = pattern.search(text, start)
        if not found or text.find("pin(", start + 1, found.start()) >= 0:
            raise ValueError(f"pin {port} has no {edge} capacitance range in {raw}")
        whole = float(found.group(2))
        early = max(whole - (1.0 - fraction) * wire[port], 0.0)
        text = text[:found.start()] + f"{edge}_capacitance_range ({early:.6f}, {found.group(2)});" + text[found.end():]
        changed += 1
    first, _, rest = text.partition("\n")
    with open(out, "w") as handle:
        handle.write(f"{first}\n/* {HEADER}, early capacitance of {changed} input edges */\n{rest}")
    print(f"model loads: {changed} of {len(fitted)} input edges take a smaller early load, written to {out}")


def main():
    parser = argparse.ArgumentParser(description="Fit the early load of each model input to the flat block's hold")
    commands = parser.add_subparsers(dest="command", required=True)
    lumped = commands.add_parser("lumped", help="write lumped copies of the input nets")
    lumped.add_argument("--spef", required=True)
    lumped.add_argument("--sdc", required=True, help="constraints that the model is written from")
    lumped.add_argument("--out", required=True, help="folder of the copies")
    fit = commands.add_parser("fit", help="write the model with the fitted early loads")
    fit.add_argument("--spef", required=True)
    fit.add_argument("--table", required=True, help="rows that flow/timing_model.tcl wrote")
    fit.add_argument("--lib", required=True, help="model as the router wrote it")
    fit.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "lumped":
            write_lumped(arguments.spef, arguments.sdc, arguments.out)
        else:
            write_fitted(arguments.spef, arguments.table, arguments.lib, arguments.out)
    except (ValueError, OSError, KeyError) as error:
        print(f"model loads: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
