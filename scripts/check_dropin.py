#!/usr/bin/env python3
# Drop-in check of an abstract against a reference abstract

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SUPPLY_USES = ("POWER", "GROUND")
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY", "FOREIGN", "LEQ", "ANTENNAMODEL"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "FIXEDMASK", "SOURCE"}
PORT_SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE"}

# Pins listed one by one before the rest are only counted
SHOWN = 10


class LefError(Exception):
    pass


class Tokens:
    """Words of a LEF file with comments removed, each semicolon a word of its own."""

    def __init__(self, path):
        words = []
        for number, line in enumerate(open(path), 1):
            line = line.split("#", 1)[0]
            words += [(word, number) for word in re.findall(r'"[^"]*"|;|[^\s;]+', line)]
        self.words = words
        self.index = 0

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.words[position][0] if position < len(self.words) else None

    def line(self):
        return self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0

    def take(self):
        if self.index >= len(self.words):
            raise LefError("the file ends inside a block")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def statement(self):
        """Words up to the next semicolon, which is consumed."""
        start = self.line()
        words = []
        while True:
            if self.index >= len(self.words):
                raise LefError(f"statement at line {start} has no semicolon")
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def block(self, name):
        """Skip to the END that closes a named block."""
        while True:
            word = self.take()
            if word == "END" and self.peek() == name:
                self.take()
                return


def number(word, where):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{where}: '{word}' is not a number")


def read_port(tokens, pin):
    """Shapes of one PORT as (layer, kind, coordinates), up to its END."""
    shapes, layer = [], None
    while True:
        line = tokens.line()
        if tokens.peek() == "END":
            tokens.take()
            return shapes
        words = tokens.statement()
        if not words:
            raise LefError(f"pin {pin}: empty statement at line {line}")
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in PORT_SHAPES:
            if not words[1:]:
                raise LefError(f"pin {pin}: {keyword} without coordinates at line {line}")
            if keyword != "VIA" and layer is None:
                raise LefError(f"pin {pin}: {keyword} before any LAYER at line {line}")
            values = words[1:]
            mask = None
            if values[:1] == ["MASK"]:
                mask, values = values[1], values[2:]
            if keyword == "VIA":
                shapes.append(("VIA", values[-1], tuple(words[1:-1])))
                continue
            if keyword == "RECT" and len(values) != 4:
                raise LefError(f"pin {pin}: RECT at line {line} has {len(values)} coordinates")
            if keyword == "PATH":
                values = [value for value in values if value not in ("(", ")")]
            coordinates = tuple(number(value, f"pin {pin} line {line}") for value in values)
            shapes.append((layer if mask is None else f"{layer} MASK {mask}", keyword, coordinates))
        elif keyword in ("CLASS", "WIDTH"):
            continue
        else:
            raise LefError(f"pin {pin}: unparsed statement {keyword} in a PORT at line {line}")


def read_pin(tokens):
    name = tokens.take()
    pin = {"direction": "INPUT", "use": "SIGNAL", "ports": []}
    while True:
        line = tokens.line()
        word = tokens.peek()
        if word == "END":
            tokens.take()
            closing = tokens.take()
            if closing != name:
                raise LefError(f"pin {name}: unparsed PIN block, END {closing} at line {line}")
            return name, pin
        if word == "PORT":
            tokens.take()
            pin["ports"].append(read_port(tokens, name))
            continue
        words = tokens.statement()
        keyword = words[0] if words else ""
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            continue
        else:
            raise LefError(f"pin {name}: unparsed PIN block, statement '{' '.join(words)}' at line {line}")


def read_obstructions(tokens):
    """Count of shapes by layer in an OBS block."""
    counts, layer = {}, None
    while True:
        if tokens.peek() == "END":
            tokens.take()
            return counts
        words = tokens.statement()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] and words[0] in PORT_SHAPES:
            counts[layer] = counts.get(layer, 0) + 1


def read_macro(tokens):
    name = tokens.take()
    macro = {"size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}, "obstructions": {}}
    while True:
        line = tokens.line()
        word = tokens.take()
        if word == "END":
            closing = tokens.take()
            if closing != name:
                raise LefError(f"macro {name}: END {closing} at line {line}")
            return name, macro
        if word == "PIN":
            pin, body = read_pin(tokens)
            if pin in macro["pins"]:
                raise LefError(f"macro {name}: pin {pin} is declared twice")
            macro["pins"][pin] = body
        elif word == "OBS":
            for layer, count in read_obstructions(tokens).items():
                macro["obstructions"][layer] = macro["obstructions"].get(layer, 0) + count
        elif word == "DENSITY":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.take()
        elif word in MACRO_STATEMENTS:
            words = tokens.statement()
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"macro {name}: SIZE at line {line} is not 'SIZE w BY h'")
                macro["size"] = (number(words[0], "SIZE"), number(words[2], "SIZE"))
            elif word == "ORIGIN":
                if len(words) != 2:
                    raise LefError(f"macro {name}: ORIGIN at line {line} is not 'ORIGIN x y'")
                macro["origin"] = (number(words[0], "ORIGIN"), number(words[1], "ORIGIN"))
        else:
            raise LefError(f"macro {name}: unparsed statement {word} at line {line}")


def read_lef(path, macro_name):
    tokens = Tokens(path)
    macros = {}
    try:
        while tokens.peek() is not None:
            word = tokens.take()
            if word == "MACRO":
                name, macro = read_macro(tokens)
                macros[name] = macro
            elif word == "END" and tokens.peek() == "LIBRARY":
                break
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                tokens.block(word)
            elif word in NAMED_BLOCKS:
                tokens.block(tokens.take())
            elif word == "BEGINEXT":
                while tokens.take() != "ENDEXT":
                    pass
            else:
                tokens.statement()
    except IndexError:
        raise LefError(f"a statement is cut short near line {tokens.line()}")
    if macro_name not in macros:
        raise LefError(f"no MACRO {macro_name} (found {', '.join(sorted(macros)) or 'none'})")
    macro = macros[macro_name]
    if macro["size"] is None:
        raise LefError(f"macro {macro_name} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"macro {macro_name} has no PIN")
    return macro


def text(values):
    return " ".join(f"{value.normalize():f}" if isinstance(value, Decimal) else str(value) for value in values)


def size_text(size):
    return f"{text(size[:1])} BY {text(size[1:])}"


def describe(ports):
    return "; ".join(" ".join(f"{layer} {kind} {text(coordinates)}" for layer, kind, coordinates in port) for port in ports)


def normal(ports):
    return sorted(tuple(sorted(port)) for port in ports)


def straps(name, pin, faults):
    """{(layer, direction): {centre line: [widths]}} and {(layer, direction): [extents]} of a supply pin."""
    lines, extents = {}, {}
    for port in pin["ports"]:
        for layer, kind, coordinates in port:
            if kind != "RECT":
                faults.append(f"supply pin {name} has a {kind} on {layer}, which has no strap centre line")
                continue
            x0, y0, x1, y1 = coordinates
            x0, x1, y0, y1 = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
            if x1 - x0 == y1 - y0:
                faults.append(f"supply pin {name} has a square on {layer} at {text(coordinates)}, which has no strap direction")
                continue
            if y1 - y0 > x1 - x0:
                key, centre, width, extent = (layer, "vertical"), (x0 + x1) / 2, x1 - x0, (y0, y1)
            else:
                key, centre, width, extent = (layer, "horizontal"), (y0 + y1) / 2, y1 - y0, (x0, x1)
            lines.setdefault(key, {}).setdefault(centre, []).append(width)
            extents.setdefault(key, set()).add(extent)
    return lines, extents


def compare_outline(candidate, reference):
    faults = []
    if candidate["size"] != reference["size"]:
        faults.append(f"outline: SIZE {size_text(candidate['size'])} is not {size_text(reference['size'])}")
    if candidate["origin"] != reference["origin"]:
        faults.append(f"outline: ORIGIN {text(candidate['origin'])} is not {text(reference['origin'])}")
    return faults


def compare_signals(candidate, reference):
    faults = []
    names = sorted(set(candidate["pins"]) | set(reference["pins"]))
    signals = [name for name in names
               if (reference["pins"].get(name) or candidate["pins"][name])["use"] not in SUPPLY_USES]
    if not signals:
        faults.append("signal pins: neither abstract has a signal pin")
    for name in signals:
        if name not in candidate["pins"]:
            faults.append(f"pin {name} is missing from the candidate")
            continue
        if name not in reference["pins"]:
            faults.append(f"pin {name} is not in the reference")
            continue
        have, want = candidate["pins"][name], reference["pins"][name]
        if (have["direction"], have["use"]) != (want["direction"], want["use"]):
            faults.append(f"pin {name} is {have['direction']} {have['use']}, not {want['direction']} {want['use']}")
        if normal(have["ports"]) != normal(want["ports"]):
            faults.append(f"pin {name} shapes differ: {describe(normal(have['ports']))} against {describe(normal(want['ports']))}")
    return signals, faults


def compare_supplies(candidate, reference):
    faults, notes = [], []
    names = sorted(name for name in set(candidate["pins"]) | set(reference["pins"])
                   if (reference["pins"].get(name) or candidate["pins"][name])["use"] in SUPPLY_USES)
    if not names:
        faults.append("supply: the reference has no POWER or GROUND pin")
    for name in names:
        if name not in candidate["pins"] or name not in reference["pins"]:
            faults.append(f"supply pin {name} is missing from the {'candidate' if name in reference['pins'] else 'reference'}")
            continue
        have, want = candidate["pins"][name], reference["pins"][name]
        if (have["direction"], have["use"]) != (want["direction"], want["use"]):
            faults.append(f"supply pin {name} is {have['direction']} {have['use']}, not {want['direction']} {want['use']}")
        have_lines, have_extents = straps(name, have, faults)
        want_lines, want_extents = straps(name, want, faults)
        if not want_lines:
            faults.append(f"supply pin {name} has no strap in the reference")
        for key in sorted(set(have_lines) | set(want_lines)):
            layer, direction = key
            label = f"{name} {layer} {direction} straps"
            extra = sorted(set(have_lines.get(key, {})) - set(want_lines.get(key, {})))
            lost = sorted(set(want_lines.get(key, {})) - set(have_lines.get(key, {})))
            if extra or lost:
                sides = [f"{text(lines[:SHOWN])}{' and more' if len(lines) > SHOWN else ''} only in the {role}"
                         for lines, role in ((extra, "candidate"), (lost, "reference")) if lines]
                faults.append(f"{label}: centre lines {', '.join(sides)}")
                continue
            have_widths = sorted({width for widths in have_lines[key].values() for width in widths})
            want_widths = sorted({width for widths in want_lines[key].values() for width in widths})
            segments = (sum(map(len, have_lines[key].values())), sum(map(len, want_lines[key].values())))
            line = f"{label}: {len(want_lines[key])} centre lines equal, width {text(want_widths)} -> {text(have_widths)} um"
            if segments[0] != segments[1]:
                line += f", {segments[0]} shapes against {segments[1]}"
            if have_extents[key] != want_extents[key]:
                line += ", strap ends differ"
            notes.append(line)
    return names, faults, notes


def main():
    parser = argparse.ArgumentParser(description="Check that an abstract LEF is a drop-in for a reference abstract")
    parser.add_argument("--candidate", required=True, help="abstract under test")
    parser.add_argument("--reference", required=True, help="abstract that the candidate must replace")
    parser.add_argument("--macro", default="xdn")
    arguments = parser.parse_args()

    # Read both abstracts
    macros = {}
    for role in ("reference", "candidate"):
        path = getattr(arguments, role)
        print(f"drop-in check: reading the {role} {path}", flush=True)
        try:
            macros[role] = read_lef(path, arguments.macro)
        except (OSError, LefError, IndexError) as error:
            print(f"drop-in check: FAIL cannot read the {role} {path}: {error}")
            return 1
        macro = macros[role]
        print(f"drop-in check: {role} macro {arguments.macro}, SIZE {size_text(macro['size'])}, {len(macro['pins'])} pins")
    candidate, reference = macros["candidate"], macros["reference"]
    failed = 0

    # Outline
    faults = compare_outline(candidate, reference)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"drop-in check: {'FAIL' if faults else 'PASS'} outline, SIZE {size_text(reference['size'])} "
          f"at ORIGIN {text(reference['origin'])}")
    failed += len(faults)

    # Signal pins
    signals, faults = compare_signals(candidate, reference)
    for fault in faults[:SHOWN]:
        print(f"FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"FAIL and {len(faults) - SHOWN} more signal pin faults")
    print(f"drop-in check: {'FAIL' if faults else 'PASS'} signal pins, {len(faults)} faults in {len(signals)} pins")
    failed += len(faults)

    # Supply strap centre lines
    supplies, faults, notes = compare_supplies(candidate, reference)
    for note in notes:
        print(f"drop-in check: {note}")
    for fault in faults[:SHOWN]:
        print(f"FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"FAIL and {len(faults) - SHOWN} more supply faults")
    print(f"drop-in check: {'FAIL' if faults else 'PASS'} supply strap centre lines of {' '.join(supplies) or 'no pin'}")
    failed += len(faults)

    # Obstructions, counted only
    layers = sorted(set(candidate["obstructions"]) | set(reference["obstructions"]), key=str)
    differ = [f"{layer} {candidate['obstructions'].get(layer, 0)} against {reference['obstructions'].get(layer, 0)}"
              for layer in layers if candidate["obstructions"].get(layer, 0) != reference["obstructions"].get(layer, 0)]
    print(f"drop-in check: obstructions not compared, shape counts "
          f"{'differ on ' + ', '.join(differ) if differ else 'equal on every layer'}")

    if failed:
        print(f"drop-in check: FAIL {failed} faults, {arguments.candidate} is not a drop-in for {arguments.reference}")
        return 1
    print(f"drop-in check: PASS {arguments.candidate} is a drop-in for {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
