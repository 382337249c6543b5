#!/usr/bin/env python3
"""Compare the layouts of two build folders.

Every final DEF, netlist and SPEF and every partition view must be equal
byte for byte, and every final GDS equal once the time stamps of its
BGNLIB and BGNSTR records are blanked. A file missing on either side, an
empty set of files or a GDS that cannot be walked fails.
"""
import argparse
import glob
import hashlib
import os
import struct
import sys

TIME_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR: modification and access times


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {offset}")
        size, kind = struct.unpack(">HH", data[offset:offset + 4])
        if size < 4 or offset + size > len(data):
            raise ValueError(f"{path}: bad record of {size} bytes at byte {offset}")
        record = data[offset:offset + size]
        if kind in TIME_RECORDS:
            record = record[:4] + bytes(size - 4)
        digest.update(record)
        offset += size
        if kind == 0x0400:  # ENDLIB
            ended = True
            digest.update(data[offset:])
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def layout_files(build):
    patterns = ["bkh_*/final/*.def", "bkh_*/final/*.v", "bkh_*/final/*.spef", "bkh_*/final/*.gds", "bkh_*/views/*"]
    names = set()
    for pattern in patterns:
        for path in glob.glob(os.path.join(build, pattern)):
            if os.path.isfile(path):
                names.add(os.path.relpath(path, build))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build_a")
    parser.add_argument("build_b")
    parser.add_argument("--pair", nargs=2, action="append", default=[], metavar=("FILE_A", "FILE_B"),
                        help="compare these two files, relative to each build, instead of the whole layouts")
    args = parser.parse_args()
    if args.pair:
        pairs = [(a, b) for a, b in args.pair]
    else:
        names_a = layout_files(args.build_a)
        names_b = layout_files(args.build_b)
        pairs = [(name, name) for name in sorted(names_a | names_b)]
    if not pairs:
        print("compare_layouts: no layout files found")
        return 1
    failed = 0
    for name_a, name_b in pairs:
        path_a = os.path.join(args.build_a, name_a)
        path_b = os.path.join(args.build_b, name_b)
        label = name_a if name_a == name_b else f"{name_a} against {name_b}"
        if not (os.path.isfile(path_a) and os.path.isfile(path_b)):
            print(f"missing  {label}")
            failed += 1
            continue
        try:
            if name_a.endswith(".gds"):
                same = gds_digest(path_a) == gds_digest(path_b)
                how = "time stamps blanked"
            else:
                with open(path_a, "rb") as file_a, open(path_b, "rb") as file_b:
                    same = file_a.read() == file_b.read()
                how = "byte for byte"
        except ValueError as error:
            print(f"error    {error}")
            failed += 1
            continue
        print(f"{'same' if same else 'differs':8} {label} ({how})")
        failed += 0 if same else 1
    print(f"compare_layouts: {len(pairs) - failed} of {len(pairs)} files equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
