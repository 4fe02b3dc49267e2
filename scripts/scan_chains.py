#!/usr/bin/env python3
# Scan chain description

import argparse
import os
import re
import sys

from scan_bench import REPEATER, read_netlist


def trace_flops(cells, assigns, index):
    """Flops of one chain from scan_in to scan_out, and whether the chain inverts its data."""
    driver = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in ("Q", "X", "Y"):
                driver[net] = (master, name, pins)
    aliases = {left: right for left, right in assigns}
    flops, inversions, seen = [], 0, set()
    net = f"scan_out[{index}]"
    while True:
        net = aliases.get(net, net)
        if net == f"scan_in[{index}]":
            break
        if net in seen or net not in driver:
            raise ValueError(f"chain {index} breaks at net {net} after {len(flops)} flops")
        seen.add(net)
        master, name, pins = driver[net]
        if "SCD" in pins:
            flops.append(name.lstrip("\\"))
            net = pins["SCD"]
        elif REPEATER.match(master):
            inversions += master.startswith("sg13g2_inv")
            net = pins["A"]
        else:
            raise ValueError(f"chain {index} passes {master} {name} after {len(flops)} flops")
    return flops[::-1], inversions % 2


def read_shift_mode(path):
    """Clock port, period and held ports of the shift mode's written constraints."""
    text = open(path).read().replace("\\\n", " ")
    clock = re.search(r"create_clock\s.*-period\s+([0-9.]+)\s+\[get_ports \{?([^}\]\s]+)\}?\]", text)
    if not clock:
        raise ValueError(f"no clock in {path}")
    held = dict((port, value) for value, port in
                re.findall(r"set_case_analysis\s+(\S+)\s+\[get_ports \{?([^}\]\s]+)\}?\]", text))
    for port in ("scan_en", "test_mode"):
        if held.get(port) != "1":
            raise ValueError(f"{path} does not hold {port} at 1")
    return clock.group(2), float(clock.group(1)), held


def main():
    parser = argparse.ArgumentParser(description="Write the scan chains and the shift protocol of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True, help="written constraints of the shift mode")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Trace every chain
    print(f"scan chains: reading {arguments.netlist}", flush=True)
    cells, ports, assigns = read_netlist(arguments.netlist)
    try:
        chains = [trace_flops(cells, assigns, index) for index in range(arguments.chains)]
        clock, period, held = read_shift_mode(arguments.sdc)
    except (ValueError, OSError) as error:
        print(f"scan chains: FAIL {error}")
        return 1
    longest = max(len(flops) for flops, inverted in chains)
    chained = {name for flops, inverted in chains for name in flops}
    if sum(len(flops) for flops, inverted in chains) != len(chained):
        print("scan chains: FAIL a flop sits in more than one chain")
        return 1
    loose = sorted(name.lstrip("\\") for master, name, pins in cells if "SCD" in pins and name.lstrip("\\") not in chained)
    if loose:
        print(f"scan chains: FAIL {len(loose)} scan flops are in no chain, first {loose[0]}")
        return 1

    # Write the description
    netlist = os.path.basename(arguments.netlist)
    lines = [
        f"# generated-by: scripts/scan_chains.py from {netlist} and {os.path.basename(arguments.sdc)}",
        "# Scan chains of xdn",
        "",
        "[protocol]",
        f"clock           {clock}, rising edge, at most {1000.0 / period:g} MHz ({period:g} ns)",
        f"test_mode       {held['test_mode']} throughout, which opens every clock gate and lets rst_n drive every reset pin",
        "rst_n           1 throughout, changed only while the clock is stopped",
        f"shift           scan_en {held['scan_en']}, one rising edge of {clock} per bit, scan_in[i] set up before the edge",
        f"capture         scan_en {1 - int(held['scan_en'])} for one rising edge of {clock}, test_mode held",
        f"load            {longest} shift edges fill the longest chain; a shorter chain takes its first bits as don't-care",
        "unload          scan_out[i] shows the chain's last flop; the next load shifts it out",
        f"chains          {len(chains)}",
        "",
    ]
    for index, (flops, inverted) in enumerate(chains):
        print(f"scan chains: chain {index} of {len(flops)} flops{', inverted' if inverted else ''}")
        lines += [f"[chain {index}]",
                  f"scan_in         scan_in[{index}]",
                  f"scan_out        scan_out[{index}]",
                  f"length          {len(flops)}",
                  f"inverted        {'yes' if inverted else 'no'}",
                  "# position from scan_in, flop instance"]
        lines += [f"{position} {name}" for position, name in enumerate(flops, 1)]
        lines.append("")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"scan chains: {sum(len(flops) for flops, inverted in chains)} flops in {len(chains)} chains, "
          f"shift at most {1000.0 / period:g} MHz, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
