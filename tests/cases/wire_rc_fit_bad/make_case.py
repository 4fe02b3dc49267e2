#!/usr/bin/env python3
# Wire fit case with a net missing from the extraction

import argparse
import pathlib

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "xdn"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 data_q
*2 clknet_0_clk
*3 clknet_1_0_clk
"""

# Nets with their driver, loads and cells
NETS = [
    ("*1", "u_source:Q", ["u_sink:D"], "sg13g2_dfrbpq_1"),
    ("*2", "clkbuf_0_clk:X", ["clkbuf_1_0_clk:A"], "sg13g2_buf_8"),
    ("*3", "clkbuf_1_0_clk:X", ["u_source:CLK", "u_sink:CLK"], "sg13g2_dfrbpq_1"),
]

# Capacitance (pF) and resistance (ohm) of each net in each file; None leaves the net out
FILES = {
    "estimate_base_func_{corner}.spef": [(0.010, 100), (0.020, 50), (0.005, 30)],
    "estimate_horizontal_func_{corner}.spef": [(0.016, 160), (0.028, 70), (0.008, 48)],
    "estimate_vertical_func_{corner}.spef": [(0.014, 140), (0.032, 80), (0.007, 42)],
}
EXTRACTED = {
    "slow_1p08V_125C.spef": [(0.011, 130), (0.019, 60), None],
    "fast_1p32V_m40C.spef": [(0.009, 130), (0.016, 60), (0.004, 50)],
}


def spef(values):
    text = HEADER
    for (key, driver, loads, cell), value in zip(NETS, values):
        if value is None:
            continue
        capacitance, resistance = value
        text += f"\n*D_NET {key} {capacitance}\n*CONN\n*I {driver} O *D {cell}\n"
        text += "".join(f"*I {load} I *D {cell}\n" for load in loads)
        text += f"*CAP\n1 {loads[0]} {capacitance}\n*RES\n1 {driver} {loads[0]} {resistance}\n*END\n"
    return text


def main():
    parser = argparse.ArgumentParser(description="Write the bad wire fit case")
    parser.add_argument("folder")
    folder = pathlib.Path(parser.parse_args().folder)

    # Write the estimate and its values in force
    (folder / "extracted").mkdir(parents=True, exist_ok=True)
    rows = ["corner\tname\tdirection\tresistance\tcapacitance"]
    for corner in ("slow", "fast"):
        rows += [f"{corner}\tMetal2\tvertical\t2.53519E-03\t1.69121E-04",
                 f"{corner}\tMetal3\thorizontal\t1.54329E-03\t1.82832E-04",
                 f"{corner}\tsignal\tboth\t2.07259E-03\t1.73072E-04"]
        for name, values in FILES.items():
            (folder / name.format(corner=corner)).write_text(spef(values))
    (folder / "estimate.tsv").write_text("\n".join(rows) + "\n")

    # Write the extraction, whose slow file lacks the leaf net
    for name, values in EXTRACTED.items():
        (folder / "extracted" / name).write_text(spef(values))
    print(f"wire fit case: written to {folder}")


if __name__ == "__main__":
    main()
