#!/usr/bin/env python3
# GDS library name

import argparse
import struct
import sys

LIBNAME = 0x0206
BGNSTR = 0x0502


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with a new library name, which carries its generator")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--name", required=True)
    arguments = parser.parse_args()

    # Rewrite the header records up to the first structure, then copy the rest unchanged
    name = arguments.name.encode("ascii")
    name += b"\0" * (len(name) % 2)
    renamed = False
    with open(arguments.source, "rb") as source, open(arguments.target, "wb") as target:
        while True:
            head = source.read(4)
            if len(head) < 4:
                print(f"name gds: FAIL {arguments.source} ends before its first structure")
                return 1
            length, kind = struct.unpack(">HH", head)
            body = source.read(length - 4)
            if kind == LIBNAME:
                target.write(struct.pack(">HH", len(name) + 4, LIBNAME) + name)
                renamed = True
                continue
            target.write(head + body)
            if kind == BGNSTR:
                break
        while chunk := source.read(1 << 24):
            target.write(chunk)
    if not renamed:
        print(f"name gds: FAIL no library name in {arguments.source}")
        return 1
    print(f"name gds: {arguments.target} named '{arguments.name}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
