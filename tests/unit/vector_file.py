# Vector file steps of the unit benches

import argparse
import pathlib


def vector_arguments(curve_entries=None):
    """Parse --out and --seed, and --curve-entries where it has a default."""
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    if curve_entries is not None:
        parser.add_argument("--curve-entries", type=int, default=curve_entries)
    return parser.parse_args()


def idle_gap(rng, share):
    """Draw one to three idle cycles before an input, with the given chance."""
    return rng.choice([1, 2, 3]) if rng.random() < share else 0


def write_lines(out, lines):
    path = pathlib.Path(out)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return path
