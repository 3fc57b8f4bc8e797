#!/usr/bin/env python3
import argparse
import os
import sys

parser = argparse.ArgumentParser(description="PYRAMID after reset, and a bank committed without a PYRAMID write")
parser.add_argument("model", help="folder of the reference model")
args = parser.parse_args()

sys.path.insert(0, os.path.abspath(args.model))
import ccu_model  # noqa: E402
from fp20 import fp32_bits  # noqa: E402

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL: {message}")


def descriptor(unit, center, radius, slot, frame_start=0, cluster_id=1):
    fields = {
        "center": tuple(fp32_bits(c) for c in center),
        "radius": fp32_bits(radius),
        "axis": (0, 0, 0),
        "cutoff": 0x7F,
        "id": cluster_id,
        "slot": slot,
        "frame_start": frame_start,
    }
    unit.descriptor(ccu_model.encode_descriptor(fields))
    return unit.last_result


# every texel is nearer than any sphere, so a depth test culls
unit = ccu_model.Unit(lambda *texel: 65535, draw_slots=16)

# after reset
data, error = unit.read(0x13C)
check(error == 0 and data == 0, f"PYRAMID of the shadow bank after reset reads {data:08x}, expected 0")

# camera at the origin, identity rotation, ZNEAR 0.1, SCALE 512, no PYRAMID write
writes = [(0x100, 0.0), (0x104, 0.0), (0x108, 0.0)]
writes += [(0x10C + 4 * (3 * row + column), 1.0 if row == column else 0.0) for row in range(3) for column in range(3)]
writes += [(0x130, 0.1), (0x134, 512.0), (0x138, 512.0)]
for address, number in writes:
    check(unit.write(address, fp32_bits(number)) == 0, f"write of {address:03x} refused")
for slot in range(16):
    check(unit.write(0x200 + 4 * slot, 4096) == 0, f"capacity write of slot {slot} refused")
check(unit.write(0x008, 1) == 0, "COMMIT refused")

result = descriptor(unit, (0.0, 0.0, 0.0), 1.0, slot=0, frame_start=1, cluster_id=1)
check(result == "append", f"frame start at the camera gave {result}, expected append")
data, error = unit.read(0x13C)
check(error == 0 and data == 0, f"PYRAMID of the other bank after the swap reads {data:08x}, expected 0")

result = descriptor(unit, (0.0, 0.0, 10.0), 0.5, slot=1, cluster_id=2)
check(result == "append", f"sphere at (0, 0, 10) of radius 0.5 gave {result}, expected append")
check(not unit.tiles_used, f"tiles fetched with no usable level: {sorted(unit.tiles_used)}")

if failures:
    print(f"model check failed: {len(failures)} of its items")
    sys.exit(1)
print("model check passed")
