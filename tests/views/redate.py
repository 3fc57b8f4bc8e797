#!/usr/bin/env python3
"""Gives copies of a GDS and a SPEF other dates, in place, and nothing else."""

import re
import struct
import sys


def redate_gds(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    changed = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if kind in (0x0102, 0x0502):
            data[offset + 4:offset + length] = struct.pack(">12H", 1999, 12, 31, 23, 59, 58, 1999, 12, 31, 23, 59, 59)
            changed += 1
        if kind == 0x0400 or length < 4:
            break
        offset += length
    open(path, "wb").write(bytes(data))
    return changed


def redate_spef(path):
    text = open(path, "rb").read()
    text, count = re.subn(rb"^\*DATE .*$", b'*DATE "23:59:59 Friday December 31, 1999"', text, count=1, flags=re.M)
    open(path, "wb").write(text)
    return count


def main():
    gds, spef = sys.argv[1:3]
    gds_dates = redate_gds(gds)
    spef_dates = redate_spef(spef)
    print(f"redate: {gds_dates} GDS records and {spef_dates} SPEF date lines changed")
    return 0 if gds_dates and spef_dates else 1


if __name__ == "__main__":
    sys.exit(main())
