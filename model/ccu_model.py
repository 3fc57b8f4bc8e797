from fractions import Fraction
from math import floor

import fp20
from fp20 import add, sub, mul, recip, sqrt, absolute, value

ONE_PLUS_2M10 = fp20.encode(1 + Fraction(1, 1 << 10))
ONE_PLUS_2M9 = fp20.encode(1 + Fraction(1, 1 << 9))
TWO_M8 = fp20.encode(Fraction(1, 1 << 8))
TWO_P16 = fp20.encode(Fraction(1 << 16))
C127 = fp20.from_int(127)


def snorm(byte):
    k = byte - 256 if byte & 0x80 else byte
    return max(k, -127)


def decode_descriptor(word):
    return {
        "center": tuple((word >> (32 * i)) & 0xFFFFFFFF for i in range(3)),
        "radius": (word >> 96) & 0xFFFFFFFF,
        "axis": tuple((word >> (128 + 8 * i)) & 0xFF for i in range(3)),
        "cutoff": (word >> 152) & 0xFF,
        "id": (word >> 160) & 0xFFFFFFFF,
        "slot": (word >> 192) & 0xFF,
        "frame_start": (word >> 200) & 1,
    }


def encode_descriptor(fields):
    word = 0
    for i in range(3):
        word |= fields["center"][i] << (32 * i)
        word |= fields["axis"][i] << (128 + 8 * i)
    word |= fields["radius"] << 96
    word |= fields["cutoff"] << 152
    word |= fields["id"] << 160
    word |= fields["slot"] << 192
    word |= fields.get("frame_start", 0) << 200
    return word


def margin_constants(scale):
    if scale == 1:
        return TWO_M8, ONE_PLUS_2M10, ONE_PLUS_2M9, TWO_M8
    s = Fraction(scale)
    return (
        fp20.encode(s / 256),
        fp20.encode(1 + s / 1024),
        fp20.encode(1 + s / 512),
        fp20.encode(s / 256),
    )


def axis_bounds(v, vz, rw, c, c_inv, scale, margin, trace, name):
    h2 = mul(v, v)
    t2 = add(h2, c)
    t = sqrt(t2)
    p = mul(v, vz)
    q = mul(t, rw)
    n_lo = sub(p, q)
    n_hi = add(p, q)
    inv_scaled = mul(c_inv, scale)
    lo = mul(n_lo, inv_scaled)
    hi = mul(n_hi, inv_scaled)

    # widen by a fraction of the larger bound
    m = absolute(lo) if value(absolute(lo)) >= value(absolute(hi)) else absolute(hi)
    widen = mul(m, margin)
    lo_w = sub(lo, widen)
    hi_w = add(hi, widen)
    if trace is not None:
        trace[name + "_lo"] = lo_w
        trace[name + "_hi"] = hi_w
    return lo_w, hi_w


def texel_range(lo_w, hi_w, size_log):
    half = 1 << (size_log - 1)
    last = (1 << size_log) - 1
    result = []
    for bound in (lo_w, hi_w):
        x = value(bound)
        x = min(max(x, -half), half)
        result.append(min(floor(x) + half, last))
    return result


def datapath(desc, consts, margin_scale=1, trace=None):
    widen_radius, widen_near, widen_depth, widen_rect = margin_constants(margin_scale)

    # camera subtraction and radius
    d = [fp20.sub32to20(desc["center"][i], consts["cam"][i]) for i in range(3)]
    r = fp20.round20(desc["radius"] & 0x7FFFFFFF)

    # radius widened for the rounding of d, r and v
    extent = add(add(absolute(d[0]), absolute(d[1])), add(absolute(d[2]), r))
    rw = add(r, mul(extent, widen_radius))

    # cone test, scaled by 127
    k = [fp20.from_int(snorm(b)) for b in desc["axis"]]
    kc_int = snorm(desc["cutoff"])
    kc = fp20.from_int(kc_int)
    s = add(add(mul(k[0], d[0]), mul(k[1], d[1])), mul(k[2], d[2]))
    a = sub(s, mul(rw, C127))
    dd = add(add(mul(d[0], d[0]), mul(d[1], d[1])), mul(d[2], d[2]))
    cd = mul(mul(kc, kc), dd)
    a2 = mul(a, a)
    if fp20.sign(a) == 0:
        cone_cull = kc_int <= 0 or value(a2) >= value(cd)
    else:
        cone_cull = kc_int < 0 and value(a2) <= value(cd)

    # view transform
    rot = consts["rot"]
    v = [add(add(mul(rot[3 * i], d[0]), mul(rot[3 * i + 1], d[1])), mul(rot[3 * i + 2], d[2]))
         for i in range(3)]
    vx, vy, vz = v

    # near plane
    zn = sub(vz, rw)
    near_keep = value(zn) < value(mul(consts["znear"], widen_near))

    # nearest depth, rounded up
    w = mul(consts["znear"], recip(zn))
    y = value(mul(mul(w, widen_depth), TWO_P16))
    depth = min(65535, max(0, floor(y) + 1))

    # tangent bounds
    zs = add(vz, rw)
    c = mul(zn, zs)
    c_inv = recip(c)
    x_lo, x_hi = axis_bounds(vx, vz, rw, c, c_inv, consts["scale_x"], widen_rect, trace, "x")
    y_lo, y_hi = axis_bounds(vy, vz, rw, c, c_inv, consts["scale_y"], widen_rect, trace, "y")

    # texel rectangle at level 0
    wlog = consts["wlog"]
    hlog = consts["hlog"]
    x0, x1 = texel_range(x_lo, x_hi, wlog)
    y0, y1 = texel_range(y_lo, y_hi, hlog)

    # smallest level with a 2x2 footprint
    level = None
    for candidate in range(min(wlog, hlog)):
        if (x1 >> candidate) - (x0 >> candidate) <= 1 and (y1 >> candidate) - (y0 >> candidate) <= 1:
            level = candidate
            break

    if trace is not None:
        trace.update(d=d, r=r, rw=rw, v=v, zn=zn, rect=(x0, x1, y0, y1))

    keep = near_keep or level is None
    if keep:
        return {"cone_cull": int(cone_cull), "keep": 1, "level": 0, "tx": 0, "ty": 0, "depth": 0}
    tx = min(x0 >> level, (1 << (wlog - level)) - 2)
    ty = min(y0 >> level, (1 << (hlog - level)) - 2)
    return {"cone_cull": int(cone_cull), "keep": 0, "level": level, "tx": tx, "ty": ty, "depth": depth}


ID_CODE = 0xCC01
COUNTERS = {
    0x010: "range",
    0x014: "full",
    0x018: "stray",
    0x01C: "nocommit",
    0x020: "cone",
    0x024: "depth",
    0x028: "append",
    0x02C: "frames",
}
ROUNDED_REGISTERS = {0x10C + 4 * i: ("rot", i) for i in range(9)}
ROUNDED_REGISTERS.update({0x130: ("znear", None), 0x134: ("scale_x", None), 0x138: ("scale_y", None)})


class Bank:
    def __init__(self, draw_slots):
        self.cam = [0, 0, 0]
        self.rot = [0] * 9
        self.znear = 0
        self.scale_x = 0
        self.scale_y = 0
        self.handle = 0
        self.wlog = 1
        self.hlog = 1
        self.capacity = [0] * draw_slots

    def consts(self):
        return {
            "cam": tuple(self.cam),
            "rot": list(self.rot),
            "znear": self.znear,
            "scale_x": self.scale_x,
            "scale_y": self.scale_y,
            "handle": self.handle,
            "wlog": self.wlog,
            "hlog": self.hlog,
        }


def tile_address(handle, level, column, row):
    return handle << 24 | level << 20 | row << 10 | column


class Unit:
    # texel(epoch, handle, level, x, y) gives the pyramid as the L1 serves it

    def __init__(self, texel, draw_slots=32):
        self.texel = texel
        self.draw_slots = draw_slots
        self.banks = [Bank(draw_slots), Bank(draw_slots)]
        self.active = 0
        self.locked = False
        self.counts = [0] * draw_slots
        self.snapshot = [0] * draw_slots
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.epoch = 0
        self.dispatch = []
        self.tiles_used = set()
        self.last_result = None

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

    # registers

    def shadow(self):
        return self.banks[1 - self.active]

    def status(self):
        # after a drain no cluster of the shadow bank is in flight, so it is never busy
        return self.active | int(self.locked) << 1 | int(not self.locked) << 3

    def decode(self, address):
        address &= 0xFFC
        if address in (0x000, 0x004, 0x008) or address in COUNTERS:
            return address, None
        if 0x100 <= address <= 0x13C:
            return address, None
        for base in (0x200, 0x400, 0x600):
            if base <= address < base + 4 * self.draw_slots:
                return base, (address - base) // 4
        return None, None

    def read(self, address):
        register, slot = self.decode(address)
        if register is None:
            return 0, 1
        bank = self.shadow()
        if register == 0x000:
            return ID_CODE << 16 | self.draw_slots, 0
        if register == 0x004:
            return self.status(), 0
        if register == 0x008:
            return 0, 0
        if register in COUNTERS:
            return self.counters[COUNTERS[register]], 0
        if register in (0x100, 0x104, 0x108):
            return bank.cam[(register - 0x100) // 4], 0
        if register in ROUNDED_REGISTERS:
            name, index = ROUNDED_REGISTERS[register]
            stored = bank.rot[index] if name == "rot" else getattr(bank, name)
            return fp20.to_fp32_bits(stored), 0
        if register == 0x13C:
            return bank.handle | bank.wlog << 16 | bank.hlog << 20, 0
        if register == 0x200:
            return bank.capacity[slot], 0
        if register == 0x400:
            return self.counts[slot], 0
        return self.snapshot[slot], 0

    def write(self, address, data):
        register, slot = self.decode(address)
        if register is None:
            return 1
        if register == 0x008:
            if data & 1:
                self.locked = True
            return 0
        shadow_register = 0x100 <= register <= 0x13C or register == 0x200
        if not shadow_register:
            return 0
        if self.locked:
            return 1
        bank = self.shadow()
        if register in (0x100, 0x104, 0x108):
            bank.cam[(register - 0x100) // 4] = data
        elif register in ROUNDED_REGISTERS:
            name, index = ROUNDED_REGISTERS[register]
            if name == "rot":
                bank.rot[index] = fp20.round20(data)
            else:
                setattr(bank, name, fp20.round20(data))
        elif register == 0x13C:
            bank.handle = data & 0xFFFF
            bank.wlog = min(max((data >> 16) & 0xF, 1), 12)
            bank.hlog = min(max((data >> 20) & 0xF, 1), 12)
        else:
            bank.capacity[slot] = data & 0xFFFF
        return 0

    # clusters

    def footprint_min(self, consts, level, tx, ty):
        texels = []
        for j in (0, 1):
            for i in (0, 1):
                x = tx + i
                y = ty + j
                self.tiles_used.add((self.epoch, tile_address(consts["handle"], level, x >> 3, y >> 3)))
                texels.append(self.texel(self.epoch, consts["handle"], level, x, y))
        return min(texels)

    def descriptor(self, word):
        fields = decode_descriptor(word)
        frame_start = fields["frame_start"] == 1

        # intake
        if frame_start:
            if self.locked:
                self.active = 1 - self.active
                self.locked = False
            else:
                self.count("nocommit")
        bank = self.banks[self.active]
        in_range = fields["slot"] < self.draw_slots
        if not in_range and not frame_start:
            self.count("range")
            self.last_result = "range"
            return
        survive = in_range
        result = "marker"

        # cone and depth tests
        if in_range:
            consts = bank.consts()
            out = datapath(fields, consts)
            if out["cone_cull"]:
                survive = False
                result = "cone"
                if not frame_start:
                    self.count("cone")
            elif not out["keep"] and out["depth"] < self.footprint_min(consts, out["level"], out["tx"], out["ty"]):
                survive = False
                result = "depth"
                if not frame_start:
                    self.count("depth")

        # append
        if frame_start:
            self.snapshot = list(self.counts)
            self.counts = [0] * self.draw_slots
            self.count("frames")
        if survive:
            slot = fields["slot"]
            if self.counts[slot] == bank.capacity[slot]:
                self.count("full")
                result = "full"
            else:
                self.dispatch.append(fields["id"] | slot << 32 | self.counts[slot] << 40)
                self.counts[slot] += 1
                self.count("append")
                result = "append"
        self.last_result = result
