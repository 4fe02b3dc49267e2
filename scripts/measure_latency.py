#!/usr/bin/env python3
# Stabilizer and blend latency

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

# Limits of the specification, in cycles at the units' ports
LIMITS = {
    "stabilizer": 10,
    "blend": 8,
}

# Latency of each grade, and the suffix of its figures
GRADES = {
    "released": ({"stabilizer": 6, "blend": 4}, ""),
    "fast": ({"stabilizer": 7, "blend": 5}, "_fast"),
}

LATENCY = re.compile(r"^latency (\w+) (\d+) cycles$", re.M)
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


def read_latency(unit, text):
    """Return the latency that a passing bench log states, or an error message."""
    closing = CLOSING.findall(text)
    if not closing:
        return None, "the log has no closing count"
    passed, failed = (int(value) for value in closing[-1])
    if failed or not passed or "ERROR" in text:
        return None, f"the bench failed ({passed} passed, {failed} failed)"
    found = [(name, int(cycles)) for name, cycles in LATENCY.findall(text)]
    if len(found) != 1 or found[0][0] != unit:
        return None, "the log does not state one latency for the unit"
    return found[0][1], None


def run_bench(unit, grade, build_dir):
    print(f"{unit}: running the unit bench of the {grade} grade", flush=True)
    command = [sys.executable, str(ROOT / "tests/unit/run_unit.py"), unit, "--grade", grade,
               "--build-dir", build_dir]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    log = pathlib.Path(build_dir)
    if not log.is_absolute():
        log = ROOT / log
    log = log / unit / f"{unit}.log"
    if result.returncode != 0 or not log.exists():
        print(result.stdout[-2000:], end="")
        return None
    return log.read_text()


def main():
    parser = argparse.ArgumentParser(description="Measure the stabilizer and blend latencies")
    parser.add_argument("--build-dir", default="build/unit", help="folder for the unit benches")
    parser.add_argument("--grade", choices=list(GRADES), action="append",
                        help="grade to measure (default: both; one only with --logs)")
    parser.add_argument("--logs", help="read the bench logs NAME.log in this folder instead of running")
    args = parser.parse_args()
    grades = args.grade or (["released"] if args.logs else list(GRADES))
    if args.logs and len(grades) != 1:
        print("FAIL --logs reads the logs of one grade")
        return 2

    misses = 0
    checks = 0
    for grade in grades:
        expected, suffix = GRADES[grade]
        for unit, limit in LIMITS.items():
            checks += 1
            if args.logs:
                path = pathlib.Path(args.logs) / f"{unit}.log"
                print(f"{unit}: reading {path}", flush=True)
                text = path.read_text() if path.exists() else None
            else:
                text = run_bench(unit, grade, str(pathlib.Path(args.build_dir) / grade))
            if text is None:
                print(f"{unit}: FAIL, no bench log of the {grade} grade")
                misses += 1
                continue

            cycles, error = read_latency(unit, text)
            if error:
                print(f"{unit}: FAIL in the {grade} grade, {error}")
                misses += 1
                continue

            print(f"FIGURE {unit}_latency_cycles{suffix} {cycles}")
            if cycles > limit:
                print(f"{unit}: FAIL, {cycles} cycles against a limit of {limit} ({grade} grade)")
                misses += 1
            elif cycles != expected[unit]:
                print(f"{unit}: FAIL, {cycles} cycles where the {grade} grade takes {expected[unit]}")
                misses += 1
            else:
                print(f"{unit}: {cycles} cycles in the {grade} grade, limit {limit}")

    print(f"{checks - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
