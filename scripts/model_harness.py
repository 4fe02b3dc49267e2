#!/usr/bin/env python3
# Port harness of the timing models

import argparse
import csv
import re
import sys

# Largest difference of a harness slack between the model and the flat block, in ns, by check and by
# side. A model is optimistic where it reads more slack than the flat block.
# The model's early input loads are fitted to the constraints' driving cell, so hold agrees closely.
# Its late loads are whole wires, which the chip's driver charges at once while the wire's resistance
# shields the far end in the flat block, so setup reads up to about 0.16 ns pessimistic on the
# longest west input wires at the slow corner.
TOLERANCES = {
    ("setup", "optimistic"): 0.010,
    ("setup", "pessimistic"): 0.200,
    ("hold", "optimistic"): 0.010,
    ("hold", "pessimistic"): 0.010,
}

FLOP = "sg13g2_dfrbp_1"
BUFFER = re.compile(r"sg13g2_buf_\d+$")
HEADER = "generated-by: scripts/model_harness.py"


def read_ports(netlist):
    """Ports of the block's module as (direction, name, (msb, lsb) or None), in declaration order."""
    ports = []
    with open(netlist) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("wire", "endmodule") or len(words) > 1 and words[1] == "(":
                break
            if words[0] not in ("input", "output", "inout"):
                continue
            width = re.match(r"\[(\d+):(\d+)\]", words[1])
            names = words[2:] if width else words[1:]
            for name in " ".join(names).replace(",", " ").split():
                ports.append((words[0], name, (int(width.group(1)), int(width.group(2))) if width else None))
    if not ports:
        raise ValueError(f"no port declarations at the head of {netlist}")
    return ports


def bits(port):
    direction, name, width = port
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_constraints(sdc):
    """Clock, uncertainty, derates, held ports, port budgets and the asynchronous bounds of a written SDC."""
    text = open(sdc).read().replace("\\\n", " ")
    found = {"budgets": {}, "held": {}, "bounded": {}, "derates": [], "uncertainty": {}, "drivers": {}}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        target = [braced or plain for braced, plain in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]", line)]
        if command == "create_clock":
            found["period"] = float(words[words.index("-period") + 1])
            found["clock_port"] = target[0]
        elif command == "set_clock_uncertainty":
            found["uncertainty"][words[1].lstrip("-")] = float(words[2])
        elif command == "set_timing_derate" and "[" not in line:
            found["derates"].append(" ".join(words))
        elif command == "set_case_analysis":
            found["held"][target[0]] = words[1]
        elif command in ("set_input_delay", "set_output_delay"):
            sides = [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]
            for port in target[0].split():
                for side in sides:
                    found["budgets"].setdefault(port, {})[side] = float(words[1])
        elif command == "set_driving_cell":
            cell = words[words.index("-lib_cell") + 1]
            for port in target[0].split():
                found["drivers"][port] = cell
        elif command == "set_max_delay" and "-from" in words:
            found["bounded"][target[0]] = max_delay_value(line)
    if "period" not in found:
        raise ValueError(f"no clock in {sdc}")
    return found


def max_delay_value(line):
    return float(next(word for word in line.split()[1:] if re.fullmatch(r"[0-9.]+", word)))


def write_harness(ports, constraints, directory):
    """A top with a flop on the chip side of every timed port, and its constraints."""
    clock = constraints["clock_port"]
    held = constraints["held"]
    lines = [f"// {HEADER}", "module xdn_harness (harness_clk, " + ", ".join([clock, *held]) + ");",
             "  input harness_clk;", f"  input {clock};"]
    lines += [f"  input {name};" for name in held]
    for direction, name, width in ports:
        if name not in held and name != clock:
            lines.append(f"  wire [{width[0]}:{width[1]}] {name};" if width else f"  wire {name};")

    timed = []
    for port in ports:
        direction, name, width = port
        if name == clock or name in held:
            continue
        for bit in bits(port):
            label = re.sub(r"\W", "_", bit).strip("_")
            if direction == "output":
                lines.append(f"  {FLOP} capture_{label} (.CLK(harness_clk), .D({bit}));")
                timed.append((bit, direction, f"capture_{label}", f"capture_{label}:D"))
                continue

            # Drive each input through the constraints' driving cell
            driver = constraints["drivers"].get(bit)
            if driver is None:
                lines.append(f"  {FLOP} launch_{label} (.CLK(harness_clk), .Q({bit}));")
                timed.append((bit, direction, f"launch_{label}", f"launch_{label}:Q"))
            elif BUFFER.match(driver):
                lines.append(f"  wire launch_{label}_q;")
                lines.append(f"  {FLOP} launch_{label} (.CLK(harness_clk), .Q(launch_{label}_q));")
                lines.append(f"  {driver} drive_{label} (.A(launch_{label}_q), .X({bit}));")
                timed.append((bit, direction, f"launch_{label}", f"drive_{label}:X"))
            else:
                raise ValueError(f"port {bit} is driven by {driver}, which is no buffer")
    connections = ", ".join(f".{name}({name})" for direction, name, width in ports)
    lines += [f"  xdn u_xdn ({connections});", "endmodule", ""]
    with open(f"{directory}/harness.v", "w") as handle:
        handle.write("\n".join(lines))

    # Clock the harness flops on an ideal clock of the same period, late or early by each port's budget
    # from the mean clock arrival at the block's registers, which the session measures first.
    period = constraints["period"]
    sdc = [f"# {HEADER}",
           f"create_clock -name clk -period {period} [get_ports {clock}]",
           f"create_clock -name harness -period {period} [get_ports harness_clk]",
           "set_propagated_clock [get_clocks clk]"]
    for side, value in sorted(constraints["uncertainty"].items()):
        sdc.append(f"set_clock_uncertainty -{side} {value} [all_clocks]")
    sdc += constraints["derates"]
    for name, value in held.items():
        sdc.append(f"set_case_analysis {value} [get_ports {name}]")
    for bit, direction, instance, joint in timed:
        budget = constraints["budgets"].get(bit)
        if budget is None:
            raise ValueError(f"port {bit} has no budget in the constraints")
        pin = f"[get_pins {instance}/CLK]"
        if direction == "input":
            late, early = budget.get("max", 0.0), budget.get("min", 0.0)
        else:
            late, early = -budget.get("min", 0.0), -budget.get("max", 0.0)
        sdc.append(f"set_clock_latency -max [expr {{$block_latency {late:+}}}] {pin}")
        sdc.append(f"set_clock_latency -min [expr {{$block_latency {early:+}}}] {pin}")
        # Time an asynchronous bound against the clock's arrival at the block's registers
        # A Liberty model can only express the bound as a setup check at its clock pin, which counts the
        # block's clock insertion delay, so the harness counts it in both views.
        if bit in constraints["bounded"]:
            sdc.append(f"set_max_delay {constraints['bounded'][bit]} -from {pin} -to [all_registers]")
            sdc.append(f"set_false_path -hold -from {pin}")
    with open(f"{directory}/harness.sdc", "w") as handle:
        handle.write("\n".join(sdc) + "\n")

    with open(f"{directory}/ports.tsv", "w") as handle:
        handle.write("".join(f"{bit}\t{direction}\t{instance}\n" for bit, direction, instance, joint in timed))
    return timed


def write_port_parasitics(spef, timed, path):
    """The block's port nets as harness nets, joined to the harness flops instead of the block's ports."""
    # Read at the block's level, a port net's wires start at a port that the harness drives through its own
    # net, so the reader cannot join them to the driver and drops their delay. The harness reads these nets
    # again at its own level, with coupling to other nets taken to ground.
    pins = {bit: joint for bit, direction, instance, joint in timed}
    names, header, nets = {}, [], []
    divider = None
    section, current = "header", None
    with open(spef) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "header":
                if line.startswith("*DIVIDER") and len(words) == 2:
                    divider = words[1]
                if not line.startswith(("*DESIGN ", "*NAME_MAP")):
                    header.append(line)
                continue
            if section == "names" and words and words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
                names[words[0]] = words[1]
                continue
            if line.startswith("*D_NET"):
                section, current = "nets", [line]
                continue
            if current is not None:
                current.append(line)
                if line.startswith("*END"):
                    if any(entry.startswith("*P ") for entry in current):
                        nets.append(current)
                    current = None
    if not nets:
        raise ValueError(f"no port nets in {spef}")
    if divider is None:
        raise ValueError(f"no hierarchy divider in the header of {spef}")

    def node(name, net, port):
        base, _, suffix = name.partition(":")
        if name == port:
            return pins.get(port, port)
        if base == net:
            return f"{port}:{suffix}"
        if base in names:
            return f"u_xdn{divider}{names[base]}:{suffix}" if suffix else f"u_xdn{divider}{names[base]}"
        raise ValueError(f"node {name} of port net {port} is not in the name map")

    def own(first, second, net, port, connected):
        for name in (first, second):
            if name == port or name.partition(":")[0] == net or name in connected:
                return name
        raise ValueError(f"coupling {first} {second} of port net {port} has neither node on the net")

    lines = [*header, '*DESIGN "xdn_harness"\n', "\n"]
    for block in nets:
        net, total = block[0].split()[1:3]
        port = next(entry.split()[1] for entry in block if entry.startswith("*P "))
        connected = {entry.split()[1] for entry in block if entry.startswith("*I ")}
        section = None
        for entry in block:
            words = entry.split()
            if entry.startswith(("*D_NET", "*CONN", "*CAP", "*RES", "*END")):
                section = words[0]
                lines.append(f"*D_NET {port} {total}\n" if section == "*D_NET" else entry)
            elif section == "*CONN" and words[0] == "*P":
                if port in pins:
                    lines.append(f"*I {pins[port]} {'O' if words[2] == 'I' else 'I'}\n")
                else:
                    lines.append(entry)
            elif section == "*CONN" and words[0] == "*I":
                lines.append(f"*I {node(words[1], net, port)} {words[2]}\n")
            elif section == "*CAP" and len(words) == 3:
                lines.append(f"{words[0]} {node(words[1], net, port)} {words[2]}\n")
            elif section == "*CAP" and len(words) == 4:
                # Take a coupling to ground at whichever of its two nodes lies on this net
                ground = own(words[1], words[2], net, port, connected)
                lines.append(f"{words[0]} {node(ground, net, port)} {words[3]}\n")
            elif section == "*RES" and len(words) == 4:
                lines.append(f"{words[0]} {node(words[1], net, port)} {node(words[2], net, port)} {words[3]}\n")
            elif words:
                raise ValueError(f"unread line in port net {port}: {entry.strip()}")
        lines.append("\n")
    with open(path, "w") as handle:
        handle.write("".join(lines))
    return len(nets)


def read_slacks(path):
    """{port: {setup, hold}} and the header values of a session's table."""
    slacks, header = {}, {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if not row:
                continue
            if row[0].startswith("#"):
                key, _, value = row[0].lstrip("# ").partition(" ")
                header[key] = value
                continue
            port, setup, hold = row
            slacks[port] = {"setup": None if setup == "none" else float(setup),
                            "hold": None if hold == "none" else float(hold)}
    return slacks, header


def compare(flat_path, model_path):
    flat, flat_header = read_slacks(flat_path)
    model, model_header = read_slacks(model_path)
    corner = flat_header.get("corner", "?")
    print(f"model harness: {corner} corner, {len(flat)} ports, block latency {flat_header.get('latency', '?')} ns")
    if not flat or set(flat) != set(model):
        print(f"FAIL the two sessions timed different ports: {sorted(set(flat) ^ set(model))[:5]}")
        return 1

    failures = 0
    worst = {key: (0.0, "") for key in TOLERANCES}
    for port in sorted(flat):
        for check in ("setup", "hold"):
            a, b = flat[port][check], model[port][check]
            if a is None and b is None:
                continue
            if a is None or b is None:
                print(f"FAIL {port} {check}: flat {a}, model {b}, one view has no path")
                failures += 1
                continue
            difference = b - a
            side = "optimistic" if difference > 0 else "pessimistic"
            if abs(difference) > abs(worst[check, side][0]):
                worst[check, side] = (difference, port)
            if abs(difference) > TOLERANCES[check, side]:
                print(f"FAIL {port} {check}: flat {a:.4f} ns, model {b:.4f} ns, {side} by {abs(difference):.4f} ns, "
                      f"tolerance {TOLERANCES[check, side]:.3f} ns")
                failures += 1
    untimed = [port for port in flat if flat[port]["setup"] is None and flat[port]["hold"] is None]
    if untimed:
        print(f"model harness: no path in either view through {len(untimed)} ports, first {untimed[0]}")
    for (check, side), (difference, port) in worst.items():
        print(f"model harness: worst {side} {check}, model less flat, {difference:+.4f} ns at {port or 'no port'}, "
              f"tolerance {TOLERANCES[check, side]:.3f} ns")
    if failures:
        print(f"model harness: FAIL {failures} differences at the {corner} corner")
        return 1
    print(f"model harness: PASS at the {corner} corner")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the port harness, or compare its slacks between the model and the block")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--netlist", required=True)
    write.add_argument("--sdc", required=True, help="written functional constraints of the block")
    write.add_argument("--spef", required=True, action="append", metavar="CORNER=FILE",
                       help="parasitics of the block at one corner, given once for each corner")
    write.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--flat", required=True)
    check.add_argument("--model", required=True)
    arguments = parser.parse_args()

    if arguments.command == "write":
        try:
            ports = read_ports(arguments.netlist)
            timed = write_harness(ports, read_constraints(arguments.sdc), arguments.out)
            nets = {}
            for entry in arguments.spef:
                corner, _, spef = entry.partition("=")
                if not corner or not spef:
                    raise ValueError(f"--spef {entry} is not CORNER=FILE")
                nets[corner] = write_port_parasitics(spef, timed, f"{arguments.out}/ports_{corner}.spef")
        except (ValueError, OSError) as error:
            print(f"model harness: FAIL {error}")
            return 1
        counts = ", ".join(f"{count} at {corner}" for corner, count in nets.items())
        print(f"model harness: {len(timed)} harness flops and port nets {counts} in {arguments.out}")
        return 0
    return compare(arguments.flat, arguments.model)


if __name__ == "__main__":
    sys.exit(main())
