#!/usr/bin/env python3
# Scan shift bench of a netlist

import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

REPEATER = re.compile(r"^sg13g2_(buf|dlygate|inv)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
EXTRA_CYCLES = 256


def read_netlist(path):
    """Cells as (master, name, {pin: net}), the port declarations and the assigns of the top module."""
    text = re.sub(r"//.*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells, ports, assigns = [], [], []
    for statement in text[text.index("module"):].split(";"):
        statement = " ".join(statement.split())
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            for name in re.sub(r"\[\d+:\d+\]", "", " ".join(words[1:])).replace(",", " ").split():
                ports.append((words[0], name, (int(width.group(1)), int(width.group(2))) if width else None))
        elif words[0] == "assign":
            left, right = statement[len("assign"):].split("=")
            assigns.append((left.strip(), right.strip()))
        elif words[0] not in ("module", "wire", "endmodule", "inout", "reg"):
            match = INSTANCE.match(statement)
            if match:
                pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
                cells.append((match.group(1), match.group(2), pins))
    return cells, ports, assigns


def trace_chains(cells, assigns, chains):
    """Length and inversion count of each chain, traced from scan_out back to scan_in."""
    driver = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in ("Q", "X", "Y"):
                driver[net] = (master, name, pins)
    aliases = {left: right for left, right in assigns}
    results = []
    for index in range(chains):
        net = f"scan_out[{index}]"
        length = inversions = 0
        seen = set()
        while True:
            net = aliases.get(net, net)
            if net == f"scan_in[{index}]":
                break
            if net in seen or net not in driver:
                raise ValueError(f"chain {index} breaks at net {net} after {length} flops")
            seen.add(net)
            master, name, pins = driver[net]
            if "SCD" in pins:
                length += 1
                net = pins["SCD"]
            elif REPEATER.match(master):
                inversions += master.startswith("sg13g2_inv")
                net = pins["A"]
            else:
                raise ValueError(f"chain {index} passes {master} {name} after {length} flops")
        results.append((length, inversions % 2))
    return results


def write_bench(path, ports, chain_results, seed):
    """A bench that shifts random bits through every chain and checks each scan output."""
    generator = random.Random(seed)
    cycles = max(length for length, inverted in chain_results) + EXTRA_CYCLES
    connections = []
    for direction, name, width in ports:
        if direction == "output":
            connections.append(f"    .{name}({name})")
        elif name in ("clk", "rst_n", "scan_en", "test_mode", "scan_in"):
            connections.append(f"    .{name}({name})")
        else:
            connections.append(f"    .{name}('0)")
    outputs = [f"  wire [{w[0]}:{w[1]}] {n};" if w else f"  wire {n};" for d, n, w in ports if d == "output"]
    lines = [
        "// Scan shift bench",
        "",
        "module scan_tb;",
        "",
        "  logic clk = 1'b0;",
        "  logic rst_n = 1'b1;",
        "  logic scan_en = 1'b1;",
        "  logic test_mode = 1'b1;",
        f"  logic [{len(chain_results) - 1}:0] scan_in = '0;",
        *outputs,
        f"  logic [{cycles - 1}:0] pattern [{len(chain_results)}];",
        f"  int length [{len(chain_results)}];",
        f"  bit inverted [{len(chain_results)}];",
        "  int errors = 0;",
        "  int checked = 0;",
        "",
        "  xdn dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  initial begin",
    ]
    for index, (length, inverted) in enumerate(chain_results):
        bits = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"    pattern[{index}] = {cycles}'b{bits};")
        lines.append(f"    length[{index}] = {length};")
        lines.append(f"    inverted[{index}] = {inverted};")
    lines += [
        "",
        "    // Open the clock gates' latches with a low clock phase",
        "    #40;",
        "",
        "    // Shift and compare each output with the bit that entered its chain length edges before",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      for (int chain = 0; chain < {len(chain_results)}; chain++) begin",
        f"        scan_in[chain] = pattern[chain][{cycles - 1} - cycle];",
        "      end",
        "      #20 clk = 1'b1;",
        "      #10;",
        f"      for (int chain = 0; chain < {len(chain_results)}; chain++) begin",
        "        if (cycle >= length[chain] - 1) begin",
        f"          if (scan_out[chain] !== (pattern[chain][{cycles - 1} - (cycle - length[chain] + 1)] ^ inverted[chain])) begin",
        "            if (errors < 20) $display(\"SCAN MISMATCH chain %0d cycle %0d: got %b\", chain, cycle, scan_out[chain]);",
        "            errors++;",
        "          end",
        "          checked++;",
        "        end",
        "        else if (cycle == length[chain] - 2 && scan_out[chain] !== 1'bx) begin",
        "          $display(\"SCAN MISMATCH chain %0d is shorter than %0d flops: %b after %0d edges\", chain, length[chain], scan_out[chain], cycle + 1);",
        "          errors++;",
        "        end",
        "      end",
        "      #10 clk = 1'b0;",
        "    end",
        "",
        "    $display(\"SCAN CHECKED %0d bits, %0d mismatches\", checked, errors);",
        "    if (errors == 0) $display(\"SCAN PASS\");",
        "    else $error(\"SCAN FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return cycles


def write_cell_models(path, liberty):
    """Cell models from the Liberty functions, with registers on nonblocking assignments."""
    # Registers update after every clock buffer has settled, so a tree of zero-delay buffers
    # shifts each bit by exactly one flop per edge.
    script = f"read_liberty -ignore_miss_func -ignore_miss_data_latch {liberty}; write_verilog -noattr {path}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    text = open(path).read()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    kept = [m for m in modules if not re.match(r"module sg13g2_s?lgcp_1\b", m)]
    with open(path, "w") as models:
        models.write("".join(kept))


def main():
    parser = argparse.ArgumentParser(description="Write a scan shift bench and cell models for a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="standard cell Liberty for the cell models")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    print(f"scan bench: reading {arguments.netlist}", flush=True)
    cells, ports, assigns = read_netlist(arguments.netlist)
    try:
        results = trace_chains(cells, assigns, arguments.chains)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    for index, (length, inverted) in enumerate(results):
        print(f"scan bench: chain {index} of {length} flops{', inverted' if inverted else ''}")
    cycles = write_bench(os.path.join(arguments.build, "scan_tb.sv"), ports, results, arguments.seed)
    write_cell_models(os.path.join(arguments.build, "cells.v"), arguments.liberty)
    print(f"scan bench: {cycles} shift cycles, bench and cell models in {arguments.build}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
