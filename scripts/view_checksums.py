#!/usr/bin/env python3
"""Writes or checks SHA-256 sums of hand-off views, with the dates that GDS and SPEF carry left out."""

import argparse
import hashlib
import os
import re
import struct
import sys

# record types whose 24 data bytes are a modification and an access date
GDS_DATED = {0x0102, 0x0502}


def gds_content(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        if kind in GDS_DATED:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == 0x0400:
            break
    return bytes(data)


def spef_content(path):
    text = open(path, "rb").read()
    return re.sub(rb"^\*DATE .*$", b"*DATE", text, count=1, flags=re.M)


def digest(path):
    if path.endswith(".gds"):
        content = gds_content(path)
    elif path.endswith(".spef"):
        content = spef_content(path)
    else:
        content = open(path, "rb").read()
    return hashlib.sha256(content).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", nargs="+", metavar="FILE", help="files or folders whose sums are printed")
    parser.add_argument("--check", metavar="RECORD", help="a record that --write printed")
    parser.add_argument("--root", default=".", help="folder that the record's paths start from")
    args = parser.parse_args()

    if args.write:
        files = []
        for path in args.write:
            if os.path.isdir(path):
                files += sorted(os.path.join(folder, name) for folder, _, names in os.walk(path) for name in names)
            else:
                files.append(path)
        for path in files:
            print(f"{digest(path)}  {os.path.normpath(path)}")
        return 0

    if not args.check:
        parser.error("give --write or --check")
    entries = []
    for line in open(args.check):
        if line.startswith("#") or not line.strip():
            continue
        match = re.match(r"^([0-9a-f]{64})  (\S+)$", line.rstrip("\n"))
        if not match:
            print(f"FAIL views: unread line in {args.check}: {line.rstrip()}")
            return 1
        entries.append(match.groups())
    if not entries:
        print(f"FAIL views: {args.check} lists no file")
        return 1
    failed = 0
    for expected, name in entries:
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            print(f"FAIL views: {path} is missing")
            failed += 1
            continue
        try:
            found = digest(path)
        except ValueError as error:
            print(f"FAIL views: {error}")
            failed += 1
            continue
        if found != expected:
            print(f"FAIL views: {path} is {found[:16]}, recorded {expected[:16]}")
            failed += 1
        else:
            print(f"views: {path} {found[:16]} as recorded")
    print(f"views: {len(entries) - failed} of {len(entries)} files as recorded in {args.check}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
