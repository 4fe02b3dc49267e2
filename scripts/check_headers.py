#!/usr/bin/env python3
# Generator lines of the hand-off files

import argparse
import os
import struct
import sys

MARK = b"generated-by"
HEAD_LINES = 10


def gds_library_name(path):
    with open(path, "rb") as handle:
        while head := handle.read(4):
            length, kind = struct.unpack(">HH", head)
            body = handle.read(length - 4)
            if kind == 0x0206:
                return body.rstrip(b"\0")
            if kind == 0x0502:
                break
    return b""


def main():
    parser = argparse.ArgumentParser(description="Fail on a hand-off file whose head does not name its generator")
    parser.add_argument("folder")
    arguments = parser.parse_args()

    # Look at the head of every file, or at the library name of a GDS
    files = sorted(name for name in os.listdir(arguments.folder) if os.path.isfile(os.path.join(arguments.folder, name)))
    unnamed = []
    for name in files:
        path = os.path.join(arguments.folder, name)
        if name.endswith(".gds"):
            head = gds_library_name(path)
        else:
            with open(path, "rb") as handle:
                head = b"".join(handle.readline() for _ in range(HEAD_LINES))
        line = next((text for text in head.decode("ascii", "replace").splitlines() if MARK.decode() in text), None)
        if line is None:
            unnamed.append(name)
            print(f"FAIL {name} names no generator in its head")
        else:
            print(f"headers: {name}: {line.strip()[:100]}")
    if not files:
        print(f"headers: FAIL no file in {arguments.folder}")
        return 1
    if unnamed:
        print(f"headers: FAIL {len(unnamed)} of {len(files)} files name no generator")
        return 1
    print(f"headers: PASS {len(files)} files name their generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
