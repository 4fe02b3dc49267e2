#!/usr/bin/env python3
# Net parasitics of two extractions

import argparse
import re
import statistics
import sys

UNITS = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
MAPPED = re.compile(r"\*(\d+)")


class Spef:
    """Name map, units and D_NET blocks of a SPEF file."""

    def __init__(self, path):
        self.path = path
        self.names = {}
        self.header = []
        self.ports = []
        self.nets = {}
        self.cap_unit = self.res_unit = None
        section = "header"
        block = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "*NAME_MAP":
                    section = "names"
                elif words[0] == "*PORTS":
                    section = "ports"
                elif words[0] == "*D_NET":
                    section = "nets"
                    block = [line]
                    self.nets[self.name(words[1])] = block
                elif section == "nets":
                    block.append(line)
                elif section == "names":
                    self.names[words[0]] = words[1]
                elif section == "ports":
                    self.ports.append(line)
                else:
                    self.header.append(line)
                    if words[0] == "*C_UNIT":
                        self.cap_unit = float(words[1]) * UNITS[words[2].upper()]
                    elif words[0] == "*R_UNIT":
                        self.res_unit = float(words[1]) * UNITS[words[2].upper()]
        if self.cap_unit is None or self.res_unit is None or not self.nets:
            raise ValueError(f"{path} has no units or no nets")

    def name(self, token):
        """Net name of a token, without the escapes that the writers differ on."""
        return self.names.get(token, token).replace("\\", "")

    def totals(self, net):
        """Total capacitance in pF and summed resistance in ohms of one net."""
        block = self.nets[net]
        cap = float(block[0].split()[2]) * self.cap_unit
        res = 0.0
        section = None
        for line in block[1:]:
            words = line.split()
            if words[0].startswith("*"):
                section = words[0]
            elif section == "*RES":
                res += float(words[3]) * self.res_unit
        return cap, res


# Correlation of two extractions of one layout

def correlate(arguments):
    flow = Spef(arguments.flow)
    signoff = Spef(arguments.signoff)
    cap_ratios = []
    res_ratios = []
    missing = 0
    for net in flow.nets:
        if net not in signoff.nets:
            missing += 1
            continue
        flow_cap, flow_res = flow.totals(net)
        signoff_cap, signoff_res = signoff.totals(net)
        if flow_cap >= arguments.min_cap:
            cap_ratios.append(signoff_cap / flow_cap)
            if flow_res > 0:
                res_ratios.append(signoff_res / flow_res)
    if missing or not cap_ratios or not res_ratios:
        print(f"FAIL {missing} nets of {arguments.flow} are not in {arguments.signoff}, "
              f"{len(cap_ratios)} nets compared")
        return 1
    for label, ratios in (("capacitance", cap_ratios), ("resistance", res_ratios)):
        deciles = statistics.quantiles(ratios, n=10)
        print(f"{label}: median {statistics.median(ratios):.4f}, tenth {deciles[0]:.4f}, "
              f"ninetieth {deciles[-1]:.4f} over {len(ratios)} nets")
    cap_deciles = statistics.quantiles(cap_ratios, n=10)
    print(f"FIGURE cap_ratio {statistics.median(cap_ratios):.4f}")
    print(f"FIGURE cap_ratio_low {cap_deciles[0]:.4f}")
    print(f"FIGURE cap_ratio_high {cap_deciles[-1]:.4f}")
    print(f"FIGURE res_ratio {statistics.median(res_ratios):.4f}")
    return 0


# Chosen nets of one extraction, scaled

def scale_line(line, section, cap_scale, res_scale):
    words = line.split()
    if section == "*CAP":
        words[-1] = f"{float(words[-1]) * cap_scale:.6g}"
    elif section == "*RES":
        words[-1] = f"{float(words[-1]) * res_scale:.6g}"
    return " ".join(words) + "\n"


def select(arguments):
    spef = Spef(arguments.spef)
    wanted = [line.strip().replace("\\", "") for line in open(arguments.nets) if line.strip()]
    missing = [net for net in wanted if net not in spef.nets]
    if missing:
        print(f"FAIL {len(missing)} nets are not in {arguments.spef}, first {missing[0]}")
        return 1

    # Scale each chosen block and collect the names it refers to
    body = []
    used = set()
    for net in wanted:
        block = spef.nets[net]
        words = block[0].split()
        cap = float(words[2]) * arguments.cap_scale
        body.append(f"*D_NET {words[1]} {cap:.6g}\n")
        section = None
        for line in block[1:]:
            if line.startswith("*"):
                section = line.split()[0]
                body.append(line)
            else:
                body.append(scale_line(line, section, arguments.cap_scale, arguments.res_scale))
        used.update("*" + index for index in MAPPED.findall("".join(block)))

    with open(arguments.out, "w") as handle:
        handle.writelines(spef.header)
        handle.write("\n*NAME_MAP\n")
        for token, name in spef.names.items():
            if token in used:
                handle.write(f"{token} {name}\n")
        handle.write("\n*PORTS\n")
        handle.writelines(spef.ports)
        handle.write("\n")
        handle.writelines(body)
    print(f"wrote {len(wanted)} nets of {arguments.spef} at {arguments.cap_scale:g} times the capacitance and "
          f"{arguments.res_scale:g} times the resistance into {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two extractions of a layout, or scale chosen nets of one")
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("correlate", help="per-net ratio of sign-off's extraction to the flow's")
    compare.add_argument("--flow", required=True)
    compare.add_argument("--signoff", required=True)
    compare.add_argument("--min-cap", type=float, default=0.005, help="smallest net in pF that counts")
    chosen = commands.add_parser("select", help="write the listed nets, scaled, into a SPEF of their own")
    chosen.add_argument("--spef", required=True)
    chosen.add_argument("--nets", required=True, help="file with one net name a line")
    chosen.add_argument("--cap-scale", type=float, required=True)
    chosen.add_argument("--res-scale", type=float, required=True)
    chosen.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return correlate(arguments) if arguments.command == "correlate" else select(arguments)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
