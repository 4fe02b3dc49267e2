#!/usr/bin/env python3
# Stream handshake bench runner

import argparse
import json
import os
import random
import sys
import time

from bench_build import ROOT, run

sys.path.insert(0, str(ROOT / "model"))
import gen_cases  # noqa: E402

BENCH = "tests/unit/stream_handshake_tb.sv"
TOP = "stream_handshake_tb"
MODELS = [
    "tb/models/sg13g2_slgcp_1.sv",
    "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
    "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
]
RUNS = {
    "queued": ["+src=always", "+sink=always"],
    "sink_pattern": ["+src=always", "+sink=pattern"],
    "both_patterns": ["+src=pattern", "+sink=pattern"],
}
PERIOD_NS = {"": 8.695, "XDN_GRADE_FAST": 7.692}


def handshake_beats():
    """Four tiles with every stall of the input that the interface defines."""
    rng = random.Random(21)
    beats = gen_cases.setup_beats()
    beats += gen_cases.scene_tile(rng, 0x5101, 0, no_ref=True, left=200, top=200)

    # Add stray beats and a dropped packet while the first tile is in flight
    beats += [(0, 0, 0x0123), (0, 0, 0x0456), (0, 1, 0x0789)]
    beats += [(1, 0, 0x7ABC), (1, 0, 0x1234), (1, 1, 0x0042)]
    beats += gen_cases.scene_tile(rng, 0x5102, 1, left=200, top=200)

    # Add a configuration packet that waits until no tile is in flight
    beats += gen_cases.config_beats(0x010, [12] * 10)

    # Cut a current window short with the next header, which waits while the window is padded
    clean = gen_cases.clean_scene(2, 200, 200)
    beats += gen_cases.header_beats(0x5103) + gen_cases.window_beats(gen_cases.noisy(clean, rng, scale=0.25))
    beats += gen_cases.window_beats(gen_cases.noisy(clean, rng), 5000, last=False)
    beats += gen_cases.scene_tile(rng, 0x5104, 3, left=200, top=200)
    return beats


def write_case(folder):
    folder.mkdir(parents=True, exist_ok=True)
    beats = handshake_beats()
    segments = gen_cases.expected_output(beats)
    for name, lines in (("stimulus.hex", [gen_cases.beat_line(beat) for beat in beats]),
                        ("expected.hex", [gen_cases.beat_line(beat) for beat in segments[0]])):
        (folder / name).write_text("\n".join(lines + [gen_cases.END_LINE]) + "\n")
    print(f"handshake: case of {len(beats)} input beats and {len(segments[0])} output beats", flush=True)


def build(build_dir, defines, replacements, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    sources = list(design["files"])
    for original, copy in replacements:
        if original not in sources or not (ROOT / copy).is_file():
            print(f"handshake: cannot put {copy} in place of {original}")
            return False
        sources[sources.index(original)] = copy
        print(f"handshake: {copy} in place of {original}", flush=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-DFUNCTIONAL",
               *[f"-D{name}" for name in defines], "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "-j", str(jobs), "--top-module", TOP,
               "-Mdir", build_dir / "obj", "-o", TOP, *sources, *MODELS, BENCH]
    result = run(command, build_dir / "build.log")
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print("handshake: build failed")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Run the stream handshake bench on the block")
    parser.add_argument("--build-dir", default="build/handshake")
    parser.add_argument("--define", action="append", default=[], help="RTL define, such as the speed grade's")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="build COPY in place of the design file FILE")
    parser.add_argument("--runs", nargs="+", choices=list(RUNS), default=list(RUNS))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    build_dir = ROOT / arguments.build_dir
    build_dir.mkdir(parents=True, exist_ok=True)
    grade = " ".join(arguments.define) or "released"
    period = PERIOD_NS.get(" ".join(arguments.define), PERIOD_NS[""])
    started = time.time()

    # Write the case from the model
    case = build_dir / "case"
    write_case(case)

    # Build the bench
    print(f"handshake: building ({grade})", flush=True)
    replacements = [tuple(pair.split("=", 1)) for pair in arguments.replace]
    if not build(build_dir, arguments.define, replacements, arguments.jobs):
        return 1

    # Run it
    failed = 0
    for name in arguments.runs:
        log = build_dir / f"{name}.log"
        result = run([build_dir / "obj" / TOP, f"+case={case}", *RUNS[name], f"+period_ns={period}",
                      "+verilator+rand+reset+2", "+verilator+seed+1"], log)
        lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
        passed = result.returncode == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line or "%Error" in line
                                                                             for line in lines)
        summary = next((line for line in lines if "BENCH FAIL" in line or "%Error" in line),
                       next((line for line in lines if "input waited" in line), "no summary line"))
        if not passed:
            failed += 1
        print(f"handshake {grade} {name}: {'PASS' if passed else 'FAIL'} {summary}", flush=True)
    print(f"handshake {grade}: {time.time() - started:.0f} s")
    print(f"handshake: {len(arguments.runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    sys.exit(main())
