#!/usr/bin/env python3
import argparse
import math
import random
import sys
import time
from fractions import Fraction

import fp20
from ccu_model import datapath, snorm
from fp20 import fp32_bits, value, value32


def exact_cone(desc, consts):
    d = [value32(desc["center"][i]) - value32(consts["cam"][i]) for i in range(3)]
    r = value32(desc["radius"] & 0x7FFFFFFF)
    k = [snorm(b) for b in desc["axis"]]
    a = sum(Fraction(k[i], 127) * d[i] for i in range(3)) - r
    c = Fraction(snorm(desc["cutoff"]), 127)
    dd = sum(x * x for x in d)
    if a >= 0:
        return c <= 0 or a * a >= c * c * dd
    return c < 0 and a * a <= c * c * dd


def exact_sphere(desc, consts):
    d = [value32(desc["center"][i]) - value32(consts["cam"][i]) for i in range(3)]
    r = value32(desc["radius"] & 0x7FFFFFFF)
    rot = [value(x) for x in consts["rot"]]
    v = [sum(rot[3 * i + j] * d[j] for j in range(3)) for i in range(3)]
    return v, r


class ExactAxis:
    # exact bounds s (v vz -+ t r) / c, compared through squares without a root

    def __init__(self, v, vz, r, scale):
        self.p = v * vz
        self.c = vz * vz - r * r
        self.t2r2 = (v * v + self.c) * r * r
        self.scale = scale

    def lower_at_least(self, q):
        k = self.p - q * self.c / self.scale
        return k >= 0 and k * k >= self.t2r2

    def upper_at_least(self, q):
        k = q * self.c / self.scale - self.p
        return not (k > 0 and k * k > self.t2r2)

    def floor_clamped(self, at_least, half):
        if not at_least(-half):
            return -half
        low, high = -half, half
        while low < high:
            middle = (low + high + 1) // 2
            if at_least(middle):
                low = middle
            else:
                high = middle - 1
        return low


def exact_texels(v, vz, r, scale, size_log):
    axis = ExactAxis(v, vz, r, scale)
    half = 1 << (size_log - 1)
    last = (1 << size_log) - 1
    lo = min(axis.floor_clamped(axis.lower_at_least, half) + half, last)
    hi = min(axis.floor_clamped(axis.upper_at_least, half) + half, last)
    return lo, hi


def check_one(desc, consts, margin_scale):
    faults = []
    result = datapath(desc, consts, margin_scale=margin_scale)

    if result["cone_cull"] and not exact_cone(desc, consts):
        faults.append("cone")
    if result["keep"]:
        return faults

    v, r = exact_sphere(desc, consts)
    znear = value(consts["znear"])
    if v[2] - r < znear:
        faults.append("near")
        return faults

    if Fraction(result["depth"]) < 65535 * znear / (v[2] - r):
        faults.append("depth")

    level = result["level"]
    x0, x1 = exact_texels(v[0], v[2], r, value(consts["scale_x"]), consts["wlog"])
    y0, y1 = exact_texels(v[1], v[2], r, value(consts["scale_y"]), consts["hlog"])
    tx = result["tx"] << level
    ty = result["ty"] << level
    span = (2 << level) - 1
    if not (tx <= x0 and x1 <= tx + span and ty <= y0 and y1 <= ty + span):
        faults.append("rect")
    return faults


def rotation(rng):
    # random rotation from a unit quaternion
    q = [rng.gauss(0, 1) for _ in range(4)]
    n = math.sqrt(sum(x * x for x in q))
    w, x, y, z = (c / n for c in q)
    m = [
        1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w),
        2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w),
        2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y),
    ]
    return [fp20.encode(Fraction(min(max(e, -1.0), 1.0))) for e in m]


def random_consts(rng):
    wlog = rng.randint(1, 12)
    hlog = rng.randint(1, 12)
    tan_half = rng.uniform(0.2, 3.0)
    return {
        "cam": tuple(fp32_bits(rng.uniform(-1000, 1000)) for _ in range(3)),
        "rot": rotation(rng) if rng.random() < 0.8 else [fp20.from_int(x) for x in (1, 0, 0, 0, 1, 0, 0, 0, 1)],
        "znear": fp20.encode(Fraction(2 ** rng.uniform(-8, 2))),
        "scale_x": fp20.encode(Fraction((1 << (wlog - 1)) / tan_half)),
        "scale_y": fp20.encode(Fraction((1 << (hlog - 1)) / tan_half)),
        "wlog": wlog,
        "hlog": hlog,
        "handle": 0,
    }


def world_point(consts, view):
    # inverse of the rounded rotation is near its transpose, which is enough for placing spheres
    rot = [float(value(x)) for x in consts["rot"]]
    cam = [float(value32(c)) for c in consts["cam"]]
    return [cam[j] + sum(rot[3 * i + j] * view[i] for i in range(3)) for j in range(3)]


def descriptor(center, radius, rng):
    return {
        "center": tuple(fp32_bits(c) for c in center),
        "radius": fp32_bits(radius),
        "axis": tuple(rng.randrange(256) for _ in range(3)),
        "cutoff": rng.randrange(256),
        "id": 0,
        "slot": 0,
        "frame_start": 0,
    }


def random_sphere(rng, consts):
    distance = 2 ** rng.uniform(-3, 12)
    view = [rng.uniform(-1.5, 1.5) * distance, rng.uniform(-1.5, 1.5) * distance, distance]
    radius = distance * 2 ** rng.uniform(-14, 0)
    return descriptor(world_point(consts, view), radius, rng)


def near_plane_sphere(rng, consts):
    # nearest point just beyond the near plane, where v.z - r cancels
    znear = float(value(consts["znear"]))
    radius = znear * 2 ** rng.uniform(-4, 10)
    gap = znear + rng.choice([1, -1]) * (radius + znear) * 2 ** rng.uniform(-16, -4)
    view = [rng.uniform(-0.5, 0.5) * radius, rng.uniform(-0.5, 0.5) * radius, radius + gap]
    return descriptor(world_point(consts, view), radius, rng)


def tangent_sphere(rng, consts):
    # one tangent plane close to a texel edge or the screen center, where the bound cancels
    wlog = consts["wlog"]
    scale = float(value(consts["scale_x"]))
    edge = rng.randint(-(1 << (wlog - 1)), 1 << (wlog - 1))
    slope = edge / scale
    distance = 2 ** rng.uniform(0, 8)
    radius = distance * 2 ** rng.uniform(-10, -1)
    offset = radius * math.sqrt(1 + slope * slope) * (1 + rng.uniform(-1, 1) * 2 ** -12)
    vx = slope * distance + rng.choice([1, -1]) * offset
    view = [vx, rng.uniform(-0.5, 0.5) * distance, distance]
    return descriptor(world_point(consts, view), radius, rng)


def cone_edge_sphere(rng, consts):
    # a = c |d| to within a small fraction of |d|, so the cone margin decides
    desc = random_sphere(rng, consts)
    d = [float(value32(desc["center"][i]) - value32(consts["cam"][i])) for i in range(3)]
    length = math.sqrt(sum(x * x for x in d))
    for _ in range(20):
        desc["axis"] = tuple(rng.randrange(256) for _ in range(3))
        desc["cutoff"] = rng.randrange(256)
        k = [snorm(b) / 127 for b in desc["axis"]]
        c = snorm(desc["cutoff"]) / 127
        radius = sum(k[i] * d[i] for i in range(3)) - c * length
        radius += rng.choice([1, -1]) * length * 2 ** rng.uniform(-16, -4)
        if radius > 0:
            break
    desc["radius"] = fp32_bits(abs(radius))
    return desc


def far_camera_sphere(rng, consts):
    # camera and center far from the origin and close together
    base = rng.uniform(1e5, 1e6) * rng.choice([1, -1])
    consts = dict(consts)
    consts["cam"] = tuple(fp32_bits(base + rng.uniform(-1, 1)) for _ in range(3))
    view = [rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(0.5, 4)]
    return descriptor(world_point(consts, view), rng.uniform(0.01, 0.4), rng), consts


def review_case():
    consts = {
        "cam": (0, 0, 0),
        "rot": [fp20.from_int(x) for x in (1, 0, 0, 0, 1, 0, 0, 0, 1)],
        "znear": fp20.encode(Fraction(1, 4)),
        "scale_x": fp20.from_int(512),
        "scale_y": fp20.from_int(512),
        "wlog": 10,
        "hlog": 10,
        "handle": 0,
    }
    center = (0, 0, fp32_bits(2 + 3 * 2 ** -12))
    desc = {"center": center, "radius": fp32_bits(1.5), "axis": (0, 0, 0x81), "cutoff": 0x7F,
            "id": 0, "slot": 0, "frame_start": 0}
    return desc, consts


def samples(count, seed):
    rng = random.Random(seed)
    yield ("review", *review_case())
    kinds = ["random", "near", "tangent", "cone", "far"]
    for n in range(count):
        kind = kinds[n % len(kinds)]
        consts = random_consts(rng)
        if kind == "random":
            yield kind, random_sphere(rng, consts), consts
        elif kind == "near":
            yield kind, near_plane_sphere(rng, consts), consts
        elif kind == "tangent":
            yield kind, tangent_sphere(rng, consts), consts
        elif kind == "cone":
            yield kind, cone_edge_sphere(rng, consts), consts
        else:
            desc, consts = far_camera_sphere(rng, consts)
            yield kind, desc, consts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin-scale", type=float, default=1.0)
    args = parser.parse_args()

    start = time.time()
    totals = {}
    faults = {}
    examples = []
    failed = 0
    for kind, desc, consts in samples(args.samples, args.seed):
        totals[kind] = totals.get(kind, 0) + 1
        found = check_one(desc, consts, args.margin_scale)
        failed += bool(found)
        for fault in found:
            faults[fault] = faults.get(fault, 0) + 1
            if len(examples) < 5:
                examples.append((kind, fault, desc, consts))

    checked = sum(totals.values())
    print(f"checked {checked} inputs ({', '.join(f'{k} {n}' for k, n in totals.items())}) "
          f"with margin scale {args.margin_scale:g} in {time.time() - start:.1f} s")
    for kind, fault, desc, consts in examples:
        print(f"violation: {fault} decision culls where exact arithmetic keeps ({kind} input)")
        print(f"  center {[hex(x) for x in desc['center']]} radius {desc['radius']:#010x} "
              f"axis {desc['axis']} cutoff {desc['cutoff']}")
        print(f"  camera {[hex(x) for x in consts['cam']]} znear {consts['znear']:#07x} "
              f"rot {[hex(x) for x in consts['rot']]}")
    for decision in ("cone", "near", "depth", "rect"):
        print(f"{decision}: {faults.get(decision, 0)} violations")
    print(f"rounding: {checked - failed} passed, {failed} failed")
    return 1 if failed or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
