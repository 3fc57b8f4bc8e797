Quetta-CCU arithmetic
=====================

The cull datapath (``ccu_datapath``) turns one descriptor and the constant
bank of its frame into six results: the cone-test decision, a keep flag, and
the pyramid level, footprint texel and nearest depth that the depth test
uses. After the camera subtraction every value is held in a 20-bit
floating-point format, and every operation is one of a few correctly rounded
primitives. The operations, their order and their operands are fixed here, so
the RTL and the reference model agree bit for bit on every input. Each
culling decision carries a margin, derived below, which keeps it
conservative: wherever exact arithmetic on the same inputs keeps a cluster,
the rounded datapath keeps it too.

Number format
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19
     - sign s
   * - 18:11
     - exponent e, bias 127
   * - 10:0
     - fraction f

A value with e from 1 to 254 is (-1)^s * 2^(e-127) * 1.f, so the significand
has 12 bits. Exponent 0 is zero, whatever the fraction. Zero is produced only
as +0 (all bits 0), and exponent 255 is never produced. The register block
stores ``ROTij``, ``ZNEAR``, ``SCALE_X`` and ``SCALE_Y`` through ``round20``,
so the datapath never sees exponent 255.

Primitives
----------

Each primitive is computed as if exact and rounded once to the nearest
12-bit significand, ties to even. A rounded magnitude below 2^-126 becomes
+0. A rounded exponent above 254 saturates to the largest magnitude
(e = 254, f = all ones) with the result's sign. Inputs with exponent 0 are
zero.

.. list-table::
   :header-rows: 1

   * - primitive
     - result
   * - ``add(a, b)``
     - a + b; ``sub(a, b)`` is ``add(a, -b)``
   * - ``mul(a, b)``
     - a * b
   * - ``recip(x)``
     - 1 / x; ``recip(0)`` is the largest positive magnitude
   * - ``sqrt(x)``
     - square root of x; 0 for x <= 0
   * - ``round20(p)``
     - an FP32 value p in the 20-bit format
   * - ``sub32to20(p, q)``
     - p - q of two FP32 values, exact, rounded once

An FP32 input with exponent 255 (infinity or NaN) reads as the largest
finite FP32 magnitude with its sign, and an FP32 denormal reads as zero.
Comparisons are exact on the represented values. ``floor`` of a 20-bit value
is exact. ``|x|`` clears the sign bit of a nonzero x, and ``max`` and ``min``
select by exact comparison. Multiplication by a power of two is written as
``mul`` and is exact unless it flushes or saturates.

Hardware implements each ``add`` and ``mul`` in two pipeline stages. ``recip``
and ``sqrt`` are table-seeded in stages of their own and return the correctly
rounded result, which is proved exhaustively over the 2^12 significand and
exponent-parity inputs.

Inputs
------

.. list-table::
   :header-rows: 1

   * - symbol
     - source
     - form in the datapath
   * - cx, cy, cz
     - descriptor sphere center, FP32
     - FP32
   * - ``radius``
     - descriptor sphere radius, FP32
     - FP32 with the sign bit cleared
   * - kx, ky, kz, kc
     - descriptor cone axis and cutoff, SNORM8 byte k
     - the integer k as a 20-bit value (exact), with -128 read as -127
   * - camx, camy, camz
     - ``CAM_X`` to ``CAM_Z``
     - FP32
   * - R00 to R22
     - ``ROT00`` to ``ROT22``
     - 20-bit
   * - zf
     - ``ZNEAR``
     - 20-bit
   * - sx, sy
     - ``SCALE_X``, ``SCALE_Y``
     - 20-bit
   * - wlog, hlog
     - ``PYRAMID`` size fields
     - integers, 0 until the first ``PYRAMID`` write, else 1 to 12

The cone axis and cutoff stand for k/127. The datapath uses the integers and
compares 127 times both sides of the cone condition, which avoids rounding
k/127.

View space has x to the right, y growing with the texel row and z forward,
so a point in front of the camera has positive z. No axis is flipped. A
renderer whose image rows grow with the other y direction negates ``ROT10``
to ``ROT12``.

Operations
----------

The operations below are listed in dependency order. Each is one primitive,
and its operands and the grouping of every sum are exactly as written. The
constants are 2^-8, 2^16, 127,
1 + 2^-10 (bits ``0x3F802``) and 1 + 2^-9 (bits ``0x3F804``).

Camera subtraction and widened radius:

.. list-table::
   :header-rows: 1

   * - step
     - operation
   * - 1
     - dx = sub32to20(cx, camx), dy = sub32to20(cy, camy), dz = sub32to20(cz, camz)
   * - 2
     - r = round20(radius)
   * - 3
     - e1 = add(\|dx\|, \|dy\|), e2 = add(\|dz\|, r)
   * - 4
     - e = add(e1, e2)
   * - 5
     - g = mul(e, 2^-8)
   * - 6
     - rw = add(r, g)

Cone test. A cluster faces away from the camera when a >= c \|d\|, with
a = dot(d, axis) - r and c the cutoff. Multiplied by 127 this reads
dot(d, k) - 127 r >= kc \|d\|. The signs of both sides are tested first, and
the remaining cases compare squares:

.. list-table::
   :header-rows: 1

   * - step
     - operation
   * - 7
     - px = mul(kx, dx), py = mul(ky, dy), pz = mul(kz, dz)
   * - 8
     - s = add(add(px, py), pz)
   * - 9
     - a = sub(s, mul(rw, 127))
   * - 10
     - dd = add(add(mul(dx, dx), mul(dy, dy)), mul(dz, dz))
   * - 11
     - cd = mul(mul(kc, kc), dd), a2 = mul(a, a)
   * - 12
     - if the sign bit of a is 0, cone_cull = (kc <= 0) or (a2 >= cd);
       otherwise cone_cull = (kc < 0) and (a2 <= cd)

View transform and near plane:

.. list-table::
   :header-rows: 1

   * - step
     - operation
   * - 13
     - vi = add(add(mul(Ri0, dx), mul(Ri1, dy)), mul(Ri2, dz)) for i = 0, 1, 2,
       giving vx, vy, vz
   * - 14
     - zn = sub(vz, rw)
   * - 15
     - near_keep = zn < mul(zf, 1 + 2^-10)

Nearest depth:

.. list-table::
   :header-rows: 1

   * - step
     - operation
   * - 16
     - w = mul(zf, recip(zn))
   * - 17
     - y = mul(mul(w, 1 + 2^-9), 2^16)
   * - 18
     - depth = min(65535, max(0, floor(y) + 1))

Tangent bounds. The sphere's horizontal extent on the screen is
[tan(theta - alpha), tan(theta + alpha)], where theta is the direction of its
center in the xz plane and alpha its angular radius. Multiplying numerator
and denominator of the usual tangent form by the conjugate gives
(vx vz -+ t r) / (vz^2 - r^2) with t = sqrt(vx^2 + vz^2 - r^2). This form
shares one reciprocal between both axes and both bounds, and vz^2 - r^2 is
taken as (vz - r)(vz + r) so that it does not cancel.

.. list-table::
   :header-rows: 1

   * - step
     - operation
   * - 19
     - zs = add(vz, rw)
   * - 20
     - c = mul(zn, zs)
   * - 21
     - ci = recip(c)

Then, for the x axis with (vh, S) = (vx, sx) and for the y axis with
(vh, S) = (vy, sy):

.. list-table::
   :header-rows: 1

   * - step
     - operation
   * - 22
     - t = sqrt(add(mul(vh, vh), c))
   * - 23
     - p = mul(vh, vz), q = mul(t, rw)
   * - 24
     - nlo = sub(p, q), nhi = add(p, q)
   * - 25
     - cs = mul(ci, S)
   * - 26
     - lo = mul(nlo, cs), hi = mul(nhi, cs)
   * - 27
     - m = max(\|lo\|, \|hi\|), b = mul(m, 2^-8)
   * - 28
     - lo_w = sub(lo, b), hi_w = add(hi, b)

Texel rectangle. With H = 2^(wlog-1) and W = 2^wlog for x, and
H = 2^(hlog-1) and W = 2^hlog for y, each widened bound is clamped to the
screen and converted to a level-0 texel index:

.. list-table::
   :header-rows: 1

   * - step
     - operation
   * - 29
     - X0 = min(floor(min(max(lo_w, -H), H)) + H, W - 1), and X1 likewise from
       hi_w; Y0 and Y1 likewise for y
   * - 30
     - level L is the smallest integer from 0 to min(wlog, hlog) - 1 for
       which (X1 >> L) - (X0 >> L) <= 1 and (Y1 >> L) - (Y0 >> L) <= 1;
       when there is none, no level is usable
   * - 31
     - tx = min(X0 >> L, 2^(wlog-L) - 2), ty = min(Y0 >> L, 2^(hlog-L) - 2)

The clamp in step 31 moves a footprint whose left column or top row is the
last one of the level by one texel inward, so tx + 1 and ty + 1 always lie
inside level L. The footprint still covers the rectangle, because the
rectangle spans at most two texels at level L.

Step 29 clamps a sphere that lies wholly off the screen to the nearest edge
column or row, and the depth test then uses those edge texels. This is
the same rule that exact arithmetic on the clamped rectangle gives, so it
stays conservative.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - output
     - value
   * - ``out_cone_cull``
     - cone_cull of step 12, for every cluster
   * - ``out_keep``
     - 1 when near_keep (step 15) is true or no level is usable (step 30)
   * - ``out_level``
     - L, or 0 when ``out_keep`` is 1
   * - ``out_tx``, ``out_ty``
     - tx and ty, or 0 when ``out_keep`` is 1
   * - ``out_depth``
     - depth of step 18, or 0 when ``out_keep`` is 1

The depth test culls a cluster that is neither cone-culled nor kept exactly
when ``out_depth`` is less than the smallest of the four texels
(tx + i, ty + j), i and j in {0, 1}, at level L. A texel holds the farthest
depth beneath it in reverse Z, so the footprint stands for every level-0
texel from (tx 2^L, ty 2^L) to ((tx + 2) 2^L - 1, (ty + 2) 2^L - 1).

Error bounds and margins
------------------------

Let u = 2^-12, the largest relative error of one rounding, and
L1 = \|dx\| + \|dy\| + \|dz\|. The exact decisions are those of the same
formulas evaluated without rounding on the represented inputs: the FP32
center, camera and radius, the SNORM8 values k/127, and the 20-bit constants
as stored. Each margin is larger than the sum of the rounding errors that
reach its decision. The bounds hold over the input range of the next
section, where no primitive flushes or saturates a value that matters and
first-order terms in u dominate.

.. list-table::
   :header-rows: 1

   * - decision
     - error to cover
     - margin
     - what the margin gives
   * - widened radius rw
     - view center error at most 6.95 u L1, radius rounding u r
     - 2^-8 (L1 + r), steps 3 to 6
     - rw >= r (1 + 13.9 u) + 15.9 u L1
   * - cone test (scaled by 127)
     - at most 9.1 u L1 + u rw, in units of 127
     - the same widened radius
     - slack of at least 6 u L1
   * - near plane
     - 2 u zf
     - threshold zf (1 + 2^-10)
     - vz - r >= zf whenever the depth test is reached
   * - nearest depth
     - 3 u of the depth
     - factor 1 + 2^-9, then floor plus one
     - out_depth >= 65535 zf / (vz - r)
   * - rectangle bounds
     - 11 u m of each bound, m the larger bound magnitude
     - 2^-8 m, steps 27 and 28
     - slack of at least 3.8 u m

Widened radius. The rounded center differs from the exact one by at most
u \|dx\|, u \|dy\| and u \|dz\|. Each view component then adds the rounding
of three products and two sums, and because every \|Rij\| is at most 1 the
component's error is at most 4 u L1, or 6.95 u L1 as a vector. The sphere of
center (vx, vy, vz) and radius rw therefore contains the exact view-space
sphere, so the near-plane test, the depth and the tangent bounds are computed
on a sphere that encloses the exact one, and each of them only has to cover
its own later roundings.

Cone test. Relative to the exact 127 (a - c \|d\|), the rounded a carries the
rounding of d and of the three products and two sums (4.01 u L1), its own
rounding, and the rounding of 127 rw. The squared comparison carries u in a2
and 5 u in cd, which is 3 u of \|kc\| \|d\| after the square root. The widened
radius subtracts 127 (rw - r), which exceeds the total by at least 6 u L1.
Rounding keeps the sign of a nonzero result, so step 12 takes the same sign
case as exact arithmetic on s - 127 rw.

Near plane. When zn >= zf (1 + 2^-10), the enclosing sphere satisfies
vz - rw >= zn (1 - u) > zf, and so does the exact sphere. Every later step
therefore sees c > 0 and zs > 0.

Nearest depth. The exact depth zf / (vz - r) is at most zf / (vz - rw), which
is at most w (1 - u)^-3 for the rounded w of step 16. The factor 1 + 2^-9
and the rounding of step 17 leave at least w (1 + 6.9 u), which exceeds it.
Scaling by 2^16 is exact, and floor plus one exceeds 65536 times the value,
so ``out_depth`` is never below the exact UNORM16 depth.

Rectangle bounds. With P = vh vz and Q = t rw taken exactly, the exact bounds
are S (P -+ Q) / c, and the larger magnitude m equals S (\|P\| + Q) / c.
The rounding of c (3 u, because vz - rw and vz + rw are each rounded once),
of ci, cs and the final product give a relative error of 7 u. The numerators
carry at most u \|P\| + 4 u Q, because t carries 3 u. Together each bound is
within 11 u m of its exact value, and m itself within 11 u m. Widening by
2^-8 m and rounding once more keeps lo_w below and hi_w above the exact
bounds. The margin scales with the bound's own magnitude, so it is small
near the screen center and reaches 2 texels at the edge of a 1024-texel
level 0.

The widened radius dominates for small clusters. It adds about
2^-8 L1 S / vz texels on each side, which is 2 to 3.5 texels with S = 512,
so a cluster covering one texel is usually tested at level 2 or 3.

The case center (0, 0, 2 + 3 * 2^-12) with the camera at the origin,
radius 1.5 and zf = 0.25 shows why one ulp at the end is not enough. dz
rounds up to 2 + 2^-10, and a depth from the rounded values alone is
32705 against an exact 32719.6. With the widened radius the datapath gives
33681.

Input range
-----------

The bounds above hold when all of the following are true:

- The camera and center coordinates lie within +-2^31 and the radius is at
  most 2^32.
- The largest of \|dx\|, \|dy\|, \|dz\| and r is either 0 or at least
  2^-40.
- Every rotation entry has magnitude at most 1.
- zf lies from 2^-16 to 2^16, and sx and sy from 2^-4 to 2^16.

Outside this range every output is still defined exactly by the operations
above and the flush and saturation rules, and the RTL and the model still
agree bit for bit. The decisions are then not guaranteed to be
conservative.

Pipeline and size
-----------------

Each add and multiply takes two stages, and ``recip`` and ``sqrt`` three. The
camera subtraction takes two stages, the cone test stages 1 to 16 (the
widened radius is ready at stage 9), the view transform stages 3 to 8 beside
it, the projection and depth stages 9 to 27 and the rectangle stages 28 to 32,
so the datapath is 32 stages deep. The cone result and the depth finish early
and wait in delay registers.

.. list-table::
   :header-rows: 1

   * - unit
     - primitives
     - cells at synthesis (16 slots)
   * - camera subtraction
     - 3 FP32 subtractions rounded to 20 bits, ``round20`` of the radius
     - 3,579
   * - cone test and widened radius
     - 5 full multiplies, 5 by small integers or constants, 9 adds
     - 9,854
   * - view transform
     - 9 multiplies, 6 adds
     - 8,235
   * - projection and depth
     - 14 full multiplies, 5 by constants, 12 adds, 2 ``sqrt``, 2 ``recip``
     - 18,704
   * - rectangle
     - clamps, floors, level choice and footprint
     - 1,978

Checking
--------

``model/fp20.py`` computes each primitive with exact rational arithmetic
and rounds once. ``model/ccu_model.py`` follows the operation list above.
``model/check_rounding.py`` runs random and edge inputs within the input
range (the case above, near-plane cancellation, tangent planes on texel
edges and at the screen center, cone decisions within a few ulps, and a
camera far from the origin) and compares each rounded decision with the
exact one. The exact tangent bounds are irrational, so they are compared
with rational bounds through their squares. Any rounded cull where the exact
decision keeps fails the check. With ``--margin-scale 0``, which drops all
four margins, the same run must report violations.
