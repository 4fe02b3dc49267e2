# Unit bench build and run steps

import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
SINGLE_PORT_MODEL = "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"
TWO_PORT_MODEL = "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"
PACKAGE = "tests/unit/unit_bench_pkg.sv"
GRADE_PACKAGE = "rtl/xdn_grade_pkg.sv"


def run(command, log=None):
    print("+", " ".join(str(part) for part in command), flush=True)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if log is not None:
        log.write_text(result.stdout)
    return result


def build_bench(name, top, build, sources, jobs, options=()):
    """Compile a bench and the common package into build/obj/TOP; return False on failure."""
    print(f"{name}: building", flush=True)
    command = ["verilator", "--binary", "--timing", "--assert", *options, "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "-j", str(jobs),
               "--top-module", top, "-Mdir", build / "obj", "-o", top, PACKAGE, GRADE_PACKAGE, *sources]
    result = run(command, build / "build.log")
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(f"{name}: build failed")
        return False
    return True
