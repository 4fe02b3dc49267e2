#!/usr/bin/env python3
# Clock skew and insertion delay

import argparse
import re
import sys
from collections import defaultdict


def clock_slew_limit(sdc_paths):
    """The tightest set_max_transition -clock_path in the constraints, or None."""
    limits = []
    for path in sdc_paths:
        for line in open(path):
            line = line.split("#")[0]
            if "set_max_transition" in line and "-clock_path" in line:
                limits.append(float(re.search(r"set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)", line).group(1)))
    return min(limits) if limits else None


def main():
    parser = argparse.ArgumentParser(description="Skew, insertion delay and slew of the clock tree at each corner")
    parser.add_argument("--pins", required=True, help="table of clock_pins.tcl")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--max-skew", type=float, default=None, help="fail where the registers' spread is over this, ns")
    parser.add_argument("--pin-pair", type=float, default=0.010,
                        help="largest difference between a memory's functional and test clock pin, ns")
    arguments = parser.parse_args()

    # Read the pin times
    rows = defaultdict(list)
    with open(arguments.pins) as table:
        header = table.readline().split()
        if header != ["scene", "kind", "pin", "early_ns", "late_ns", "slew_ns"]:
            print(f"FAIL {arguments.pins} has no clock pin header")
            return 1
        for line in table:
            scene, kind, pin, early, late, slew = line.rstrip("\n").split("\t")
            rows[scene].append((kind, pin, float(early), float(late), float(slew)))
    if not rows:
        print(f"FAIL {arguments.pins} holds no pins")
        return 1

    failures = 0
    limit = clock_slew_limit(arguments.sdc)
    print(f"{'scene':<11} {'registers':>9} {'mean':>7} {'min':>7} {'max':>7} {'skew':>7} "
          f"{'gated':>7} {'free':>7} {'memory':>15} {'slew':>7}")
    for scene, pins in sorted(rows.items()):
        registers = [(kind, (early + late) / 2) for kind, pin, early, late, slew in pins
                     if kind in ("register", "gated_register")]
        times = [time for kind, time in registers]
        mean = sum(times) / len(times)
        gated = [time for kind, time in registers if kind == "gated_register"]
        free = [time for kind, time in registers if kind == "register"]
        memories = [(early + late) / 2 for kind, pin, early, late, slew in pins if kind == "memory"]
        worst_slew = max(slew for kind, pin, early, late, slew in pins)
        worst_pin = max(pins, key=lambda row: row[4])[1]
        spread = max(times) - min(times)
        gated_text = f"{sum(gated) / len(gated) - mean:+.3f}" if gated else "none"
        free_text = f"{sum(free) / len(free) - mean:+.3f}" if free else "none"
        memory_text = f"{min(memories) - mean:+.3f}/{max(memories) - mean:+.3f}" if memories else "none"
        print(f"{scene:<11} {len(times):>9} {mean:7.3f} {min(times):7.3f} {max(times):7.3f} {spread:7.3f} "
              f"{gated_text:>7} {free_text:>7} {memory_text:>15} {1000 * worst_slew:6.0f}p")
        print(f"FIGURE clock_insertion_ns {scene} {mean:.3f}")
        print(f"FIGURE clock_skew_ns {scene} {spread:.3f}")
        print(f"FIGURE clock_slew_ps {scene} {1000 * worst_slew:.0f} at {worst_pin}")
        if arguments.max_skew is not None and spread > arguments.max_skew:
            print(f"FAIL {scene}: the registers' clock arrivals spread over {spread:.3f} ns, more than {arguments.max_skew} ns")
            failures += 1
        if limit is not None:
            over = [(pin, slew) for kind, pin, early, late, slew in pins if slew > limit]
            for pin, slew in over[:10]:
                print(f"FAIL {scene}: clock slew {1000 * slew:.0f} ps at {pin}, over the limit of {1000 * limit:.0f} ps")
            failures += len(over)

    # Compare each memory's test clock pin with its functional clock pin
    # The Liberty times the read data from the functional pin, so the test pin must see the same edge.
    for scene, pins in sorted(rows.items()):
        memory = {pin: (early, late) for kind, pin, early, late, slew in pins if kind == "memory"}
        functional = [pin for pin in memory if re.search(r"/[A-Z]_CLK$", pin)]
        if not functional:
            print(f"FAIL {scene}: no memory clock pin on the clock network")
            failures += 1
        worst = 0.0
        for pin in sorted(functional):
            test_pin = re.sub(r"/([A-Z])_CLK$", r"/\1_BIST_CLK", pin)
            if test_pin not in memory:
                print(f"FAIL {scene}: {test_pin} is not on the clock network of {pin}")
                failures += 1
                continue
            difference = max(abs(memory[pin][0] - memory[test_pin][0]), abs(memory[pin][1] - memory[test_pin][1]))
            worst = max(worst, difference)
            if difference > arguments.pin_pair:
                print(f"FAIL {scene}: {test_pin} is {1000 * difference:.1f} ps from {pin}, over "
                      f"{1000 * arguments.pin_pair:.0f} ps")
                failures += 1
        print(f"FIGURE memory_clock_pin_difference_ps {scene} {1000 * worst:.1f} over {len(functional)} pairs")

    if limit is None:
        print("The constraints set no clock-path slew limit (set_max_transition -clock_path), so slews are reported only.")
    if failures:
        print(f"Clock report failed: {failures} failures")
        return 1
    print("Clock report passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
