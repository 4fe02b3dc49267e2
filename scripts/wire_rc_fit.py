#!/usr/bin/env python3
# Wire values fitted to an extraction

import argparse
import glob
import math
import re
import statistics
import sys
from collections import defaultdict

import numpy

CORNERS = ("slow", "fast")
TRIALS = ("base", "horizontal", "vertical")


def read_spef(path):
    """Total capacitance (pF), summed resistance (ohm) and load instances of every net."""
    names = {}
    nets = {}
    c_unit = None
    r_unit = None
    section = None
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                if c_unit is None or r_unit is None:
                    raise ValueError(f"{path}:{number}: net before the units")
                fields = line.split()
                if len(fields) != 3:
                    raise ValueError(f"{path}:{number}: net line not understood")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                current = {"c": float(fields[2]) * c_unit, "r": 0.0, "loads": []}
                nets[name] = current
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                current = None
            elif re.match(r"^\*[A-Z]", line) and not line.startswith(("*I ", "*P ", "*N ")):
                section = None
            elif section == "names" and line.strip():
                fields = line.split()
                if len(fields) != 2:
                    raise ValueError(f"{path}:{number}: name map line not understood")
                names[fields[0]] = fields[1]
            elif section == "conn" and line.startswith("*I"):
                fields = line.split()
                instance = fields[1].rsplit(":", 1)[0]
                if fields[2] == "I":
                    current["loads"].append(names.get(instance, instance).replace("\\", ""))
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) < 4:
                    raise ValueError(f"{path}:{number}: resistor line not understood")
                current["r"] += float(fields[3]) * r_unit
    if not nets:
        raise ValueError(f"{path} holds no nets")
    return nets


def net_class(name, net):
    """Trunk for the clock nets between tree cells, leaf for those at registers, else signal."""
    if not (name.startswith("clknet_") or name == "clk"):
        return "signal"
    if net["loads"] and all(load.startswith("clkbuf_") for load in net["loads"]):
        return "trunk"
    return "leaf"


def read_values(path):
    """Values in force by corner and name, with each layer's direction."""
    values = defaultdict(dict)
    with open(path) as handle:
        if handle.readline().split() != ["corner", "name", "direction", "resistance", "capacitance"]:
            raise ValueError(f"{path} has no wire value header")
        for line in handle:
            corner, name, direction, resistance, capacitance = line.split()
            values[corner][name] = (direction, float(resistance), float(capacitance))
    for corner in CORNERS:
        if "signal" not in values[corner] or len(values[corner]) < 2:
            raise ValueError(f"{path} lacks the {corner} corner's values")
    return values


def split(rows, key):
    """Per-net estimate split into its horizontal, vertical and fixed parts."""
    base = numpy.array([row[key]["base"] for row in rows])
    horizontal = numpy.array([row[key]["horizontal"] for row in rows]) - base
    vertical = numpy.array([row[key]["vertical"] for row in rows]) - base
    return base, horizontal, vertical, base - horizontal - vertical


def weights(rows, key, by_capacitance):
    """Weight of each net in the fit: one, or its extracted capacitance for resistance if asked."""
    if key == "r" and by_capacitance:
        return numpy.array([row["extracted_c"] for row in rows])
    return numpy.ones(len(rows))


def spread(ratios):
    """Standard deviation of the log ratio, and its 5th, 50th and 95th percentiles."""
    logs = [math.log(value) for value in ratios if value > 0]
    if len(ratios) < 2:
        return 0.0, min(ratios), statistics.median(ratios), max(ratios)
    quantiles = statistics.quantiles(ratios, n=20)
    return statistics.pstdev(logs), quantiles[0], statistics.median(ratios), quantiles[-1]


def main():
    parser = argparse.ArgumentParser(description="Fit the placement estimate's wire values to an extraction")
    parser.add_argument("--estimate", required=True, help="prefix of the estimate's files (wire_estimate.tcl)")
    parser.add_argument("--extracted", required=True, help="folder of the extraction's slow_*.spef and fast_*.spef")
    parser.add_argument("--mode", default="func", help="mode whose estimate is read")
    parser.add_argument("--weight-resistance", action="store_true",
                        help="weight each net's resistance by its extracted capacitance")
    parser.add_argument("--run", help="name of the run, for the settings' comment")
    parser.add_argument("--write", help="settings file whose wire_rc block is replaced by the fit")
    arguments = parser.parse_args()

    # Read the values in force, the estimates and the extraction
    try:
        values = read_values(f"{arguments.estimate}.tsv")
        estimates = {}
        extracted = {}
        for corner in CORNERS:
            for trial in TRIALS:
                path = f"{arguments.estimate}_{trial}_{arguments.mode}_{corner}.spef"
                print(f"wire fit: reading {path}", flush=True)
                estimates[corner, trial] = read_spef(path)
            found = sorted(glob.glob(f"{arguments.extracted}/{corner}_*.spef"))
            if len(found) != 1:
                raise ValueError(f"{arguments.extracted} holds {len(found)} {corner} extractions, not one")
            print(f"wire fit: reading {found[0]}", flush=True)
            extracted[corner] = read_spef(found[0])
    except (ValueError, OSError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    failures = 0
    fitted = {}
    for corner in CORNERS:
        # Pair every estimated net with its extraction
        base = estimates[corner, "base"]
        rows = defaultdict(list)
        missing = [name for name in base if name not in extracted[corner]]
        if missing:
            print(f"FAIL {corner}: {len(missing)} estimated nets are not in the extraction, first {missing[0]}")
            failures += 1
            continue
        for name, net in base.items():
            if net["c"] <= 0:
                continue
            row = {"c": {}, "r": {}, "extracted_c": extracted[corner][name]["c"],
                   "extracted_r": extracted[corner][name]["r"]}
            for trial in TRIALS:
                if name not in estimates[corner, trial]:
                    print(f"FAIL {corner}: {name} has no {trial} estimate")
                    return 1
                row["c"][trial] = estimates[corner, trial][name]["c"]
                row["r"][trial] = estimates[corner, trial][name]["r"]
            rows[net_class(name, net)].append(row)
        for name in ("signal", "trunk", "leaf"):
            if not rows[name]:
                print(f"FAIL {corner}: no {name} nets in the estimate")
                failures += 1
        if failures:
            continue

        # Fit the signal value over the signal nets, one factor for both directions
        # The factor applies to the part of the estimate that follows the value, and the rest stays.
        # Unweighted, the vias of the many short nets raise the resistance, which then reads long
        # signal wires up to three times too high and the clock nets at the registers a fifth low.
        # --weight-resistance weights each net by its extracted capacitance, which matches the long
        # wires and reads those clock nets at half their extracted resistance.
        factors = {}
        for key in ("c", "r"):
            estimate, horizontal, vertical, fixed = split(rows["signal"], key)
            target = numpy.array([row[f"extracted_{key}"] for row in rows["signal"]])
            weight = weights(rows["signal"], key, arguments.weight_resistance)
            moving = (weight * (horizontal + vertical)).sum()
            if moving <= 0:
                print(f"FAIL {corner}: the signal estimate does not follow the signal {key} value")
                failures += 1
                continue
            factors["signal", key] = (weight * (target - fixed)).sum() / moving

        # Fit the layer values over the trunk nets, one factor for each direction
        # The estimate prices a trunk's horizontal run by the horizontal layers and its vertical run by the
        # vertical ones, in fixed shares, so only the two directions can be told apart.
        for key in ("c", "r"):
            estimate, horizontal, vertical, fixed = split(rows["trunk"], key)
            target = numpy.array([row[f"extracted_{key}"] for row in rows["trunk"]])
            if horizontal.sum() <= 0 or vertical.sum() <= 0:
                print(f"FAIL {corner}: the trunk estimate does not follow the layer {key} values")
                failures += 1
                continue
            scale = numpy.sqrt(weights(rows["trunk"], key, arguments.weight_resistance))
            solution, *_ = numpy.linalg.lstsq(numpy.vstack([horizontal * scale, vertical * scale]).T,
                                              (target - fixed) * scale, rcond=None)
            if min(solution) <= 0:
                print(f"FAIL {corner}: trunk {key} fit gave a factor of {min(solution):.3f}")
                failures += 1
                continue
            factors["horizontal", key], factors["vertical", key] = solution
        if failures:
            continue

        # Report each class against the extraction, as estimated and as the fit would estimate it
        print()
        print(f"{corner}: extracted over estimated, per net (log spread, p5, median, p95) and in total")
        if arguments.weight_resistance:
            print("  resistance weighted by extracted capacitance")
        print(f"  {'class':<7} {'':>3} {'nets':>6} {'estimate now':>31} {'total':>6}  {'fitted estimate':>31} {'total':>6}")
        for name in ("signal", "trunk", "leaf"):
            for key in ("c", "r"):
                estimate, horizontal, vertical, fixed = split(rows[name], key)
                if name == "trunk":
                    predicted = (fixed + factors["horizontal", key] * horizontal
                                 + factors["vertical", key] * vertical)
                else:
                    predicted = fixed + factors["signal", key] * (horizontal + vertical)
                target = numpy.array([row[f"extracted_{key}"] for row in rows[name]])
                keep = (estimate > 0) & (predicted > 0) & (target > 0)
                now = spread(list(target[keep] / estimate[keep]))
                after = spread(list(target[keep] / predicted[keep]))
                weight = weights(rows[name], key, arguments.weight_resistance)
                print(f"  {name:<7} {key.upper():>3} {int(keep.sum()):6d} "
                      f"{now[0]:7.3f} {now[1]:7.3f} {now[2]:7.3f} {now[3]:7.3f} "
                      f"{(weight * target).sum() / (weight * estimate).sum():6.3f}  "
                      f"{after[0]:7.3f} {after[1]:7.3f} {after[2]:7.3f} {after[3]:7.3f} "
                      f"{(weight * target).sum() / (weight * predicted).sum():6.3f}")

        # Scale the values in force by the factors
        new = {}
        for name, (direction, resistance, capacitance) in sorted(values[corner].items()):
            group = "signal" if name == "signal" else direction
            new[name] = (resistance * factors[group, "r"], capacitance * factors[group, "c"])
            print(f"FIT {corner} {name:<7} resistance {new[name][0]:.5e} capacitance {new[name][1]:.5e}"
                  f"  (x{factors[group, 'r']:.3f}, x{factors[group, 'c']:.3f})")
        fitted[corner] = new

    if failures:
        print(f"Wire fit failed: {failures} problems")
        return 1

    # Replace the settings' block
    if arguments.write:
        lines = ["set wire_rc {"]
        for corner in CORNERS:
            lines.append(f"    {corner} {{")
            for name, (resistance, capacitance) in fitted[corner].items():
                lines.append(f"        {name} {{{resistance:.5e} {capacitance:.5e}}}")
            lines.append("    }")
        lines.append("}")
        header = f"# Generated by scripts/wire_rc_fit.py from {arguments.run or 'an unnamed run'}\n"
        block = re.compile(r"^(# Generated by scripts/wire_rc_fit\.py[^\n]*\n)?set wire_rc \{(\}|\n.*?^\})\n", re.M | re.S)
        text, count = block.subn(lambda match: header + "\n".join(lines) + "\n", open(arguments.write).read(), count=1)
        if count != 1:
            print(f"FAIL {arguments.write} has no wire_rc block")
            return 1
        open(arguments.write, "w").write(text)
        print(f"wire fit: wrote the wire_rc block of {arguments.write}")
    print("Wire fit passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
