#!/usr/bin/env python3
# Patched copy of the design for an ECO

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

# Everything that the design description, the bench and the model name
SOURCES = ["rtl", "tb", "model", "tests/cases", "constraints", "flow/settings.tcl", "doc/specification.rst"]


def fail(message):
    sys.exit(f"eco copy: FAIL {message}")


# Extract the copied files of the release commit, which the patch was made against
def extract_sources(commit, out, copied):
    for name in copied:
        target = out / name
        if target.is_dir():
            shutil.rmtree(target)
        elif target.exists():
            target.unlink()
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, *copied], stdout=subprocess.PIPE,
                             stderr=subprocess.PIPE, text=False)
    if archive.returncode != 0:
        fail(f"cannot extract {', '.join(copied)} of {commit}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(out)], input=archive.stdout, check=True)
    missing = [name for name in copied if not (out / name).exists()]
    if missing:
        fail(f"{commit} lacks {', '.join(missing)}")
    print(f"eco copy: extracted {', '.join(copied)} of {commit} into {out}", flush=True)


# Apply the patch without fuzz, so that a patch made against other sources stops here
def apply_patch(out, patch):
    for dry_run in (True, False):
        command = ["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out), "-i", str(patch.resolve())]
        if dry_run:
            command.append("--dry-run")
        # Give patch no terminal, which it would ask for a file name it cannot find
        result = subprocess.run(command, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply:\n{result.stdout}")
    print(f"eco copy: applied {patch}", flush=True)
    for line in result.stdout.splitlines():
        print(f"eco copy:   {line}")


# Point every path of the design description into the copy
def relocate(value, prefix):
    if isinstance(value, str):
        if (ROOT / prefix / value).exists():
            return f"{prefix}/{value}"
        return value
    if isinstance(value, list):
        return [relocate(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, prefix) for key, item in value.items()}
    return value


def write_description(out, name):
    # The build folder may be a link, so the path is taken as written
    prefix = pathlib.Path(os.path.relpath(os.path.abspath(out), ROOT)).as_posix()
    description = json.loads((out / name).read_text())
    relocated = relocate(description, prefix)
    (out / name).write_text(json.dumps(relocated, indent=2) + "\n")

    # Check that nothing still names the frozen sources
    def paths(value):
        if isinstance(value, str):
            if "/" in value or value.endswith((".sv", ".v", ".py", ".rst", ".tcl", ".sdc")):
                yield value
        elif isinstance(value, list):
            for item in value:
                yield from paths(item)
        elif isinstance(value, dict):
            for item in value.values():
                yield from paths(item)

    outside = [path for path in paths(relocated) if not path.startswith(prefix + "/")]
    if outside:
        fail(f"the copy's {name} still names {', '.join(outside)}")
    print(f"eco copy: wrote {out / name} with every path under {prefix}/", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Extract a release's design, apply an ECO patch and relocate design.json")
    parser.add_argument("--commit", required=True, help="release commit that the patch applies to")
    parser.add_argument("--patch", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--description", default="design.json",
                        help="design description that the copy takes, such as a grade's")
    parser.add_argument("--extra", action="append", default=[],
                        help="further file that the description or the sign-off configuration names")
    args = parser.parse_args()

    if not args.patch.is_file():
        fail(f"no patch {args.patch}")
    out = args.out
    if not pathlib.Path(os.path.abspath(out)).is_relative_to(ROOT):
        fail(f"{out} is not inside the project")
    out.mkdir(parents=True, exist_ok=True)
    extract_sources(args.commit, out, SOURCES + [args.description] + args.extra)
    apply_patch(out, args.patch)
    write_description(out, args.description)


if __name__ == "__main__":
    main()
