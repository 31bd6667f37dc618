Estimator arithmetic
====================

This chapter fixes every number that the estimator computes, so that the
reference model in ``model/`` and the RTL agree bit for bit. All values are
integers. ``>>`` on a signed value is an arithmetic shift (it rounds towards
minus infinity), ``clamp(v, lo, hi)`` limits ``v`` to the closed range, and
``bitlen(v)`` is the number of bits of a positive integer (``bitlen(1) = 1``).

Lines, rows and pixels
----------------------

Lines are numbered ``n = 0, 1, 2 ...`` from the first line accepted after a core
reset or a BIST run. Each seam has a left strip ``L[n][x]`` and a right strip
``Rt[n][x]`` of 64 pixels (``x = 0 .. 63``), 12 bits each. The left strip is the
reference; the right strip is the one we warp.

The estimator works on 8-bit luminance. At level 0 that is the upper eight bits
of the pixel, ``p >> 4``.

Pyramid
-------

Both strips get two further levels. The filter is the binomial kernel
``k = [1, 4, 6, 4, 1]`` (sum 16), applied along the row first and then across
rows, with 2:1 decimation in both directions. Each pass rounds back to 8 bits.

Level-1 row ``m`` is centred on line ``2m``; level-2 row ``j`` is centred on
level-1 row ``2j``. Across a row, output pixel ``k`` is centred on input pixel
``2k``, and input indices outside the row are clamped to its first or last
pixel.

==========================  ====================================================
step                        value
==========================  ====================================================
level-0 row partial         ``H0[n][k] = (sum_i k[i] * (p[n][clamp(2k+i-2, 0, 63)] >> 4) + 8) >> 4``, ``k = 0 .. 31``
level-1 row                 ``P1[m][k] = (sum_i k[i] * H0[2m+i-2][k] + 8) >> 4``
level-1 row partial         ``H1[m][k] = (sum_i k[i] * P1[m][clamp(2k+i-2, 0, 31)] + 8) >> 4``, ``k = 0 .. 15``
level-2 row                 ``P2[j][k] = (sum_i k[i] * H1[2j+i-2][k] + 8) >> 4``
==========================  ====================================================

Row ``m`` of level 1 can be built once line ``2m + 2`` has arrived, and row ``j``
of level 2 once line ``4j + 6`` has. The builder therefore builds level-1 row
``m = (n - 2) / 2`` after each even line ``n``, and level-2 row
``j = (m - 2) / 2`` after each even level-1 row ``m``. The newest rows after
line ``n`` are ``M1 = floor((n - 2) / 2)`` and ``M2 = floor((n - 6) / 4)``.

Windows
-------

Each level has one window. Its columns cover the whole strip at that level; its
rows are placed against the newest row built at the level, so that every row
that the warp or the reference gradient can read has been built.

=====  ==========  ============================  =================================
level  size        reference rows (after line n)  rows read at any displacement
=====  ==========  ============================  =================================
0      64 x 16     ``n - 23 .. n - 8``           lines ``n - 30 .. n``
1      32 x 8      ``M1 - 11 .. M1 - 4``         level-1 rows ``M1 - 15 .. M1``
2      16 x 4      ``M2 - 5 .. M2 - 2``          level-2 rows ``M2 - 7 .. M2``
=====  ==========  ============================  =================================

The oldest line under any row read for line ``n`` is ``n - 43`` (level 2 at
``n = 4j + 9``, row ``M2 - 7``, whose filter reaches back to line
``4 (M2 - 7) - 6``). This sets the first-lines rule: a line is estimated only
when at least 44 lines are in since the last reset or BIST run, that is for
``n >= 43``.

The table of rows read per phase of ``n mod 4`` follows from the formulas and
is printed by ``model/seam_model.py --rows``.

Displacement
------------

The seam's displacement is ``(dx, dy)``, signed 16-bit with eight fraction bits
(1/256 pixel), at level-0 scale. ``dx`` runs along the row and ``dy`` across
lines. At level ``L`` the displacement in that level's pixels is
``dxL = dx >> L`` and ``dyL = dy >> L``, still with eight fraction bits. Their
integer and interpolation parts are::

    ix = dxL >> 8        fx = (dxL >> 2) & 63
    iy = dyL >> 8        fy = (dyL >> 2) & 63

The displacement is held within ``dx`` in ``[-4096, 4095]`` (-16 to +15.996
pixels) and ``dy`` in ``[-1792, 1792]`` (-7 to +7 lines).

Warp
----

Window pixel ``(x, r)`` (column ``x``, absolute row ``r``) samples the right
strip at ``(x + ix + fx/64, r + iy + fy/64)`` by bilinear interpolation::

    w00 = (64 - fx) * (64 - fy)      w01 = fx * (64 - fy)
    w10 = (64 - fx) * fy             w11 = fx * fy
    S   = w00 * Q[r+iy][x+ix]   + w01 * Q[r+iy][x+ix+1]
        + w10 * Q[r+iy+1][x+ix] + w11 * Q[r+iy+1][x+ix+1]

``Q`` is the right strip's 12-bit pixels at level 0, and its 8-bit pyramid rows
at levels 1 and 2. The sample is valid when ``0 <= x + ix`` and
``x + ix + (1 if fx > 0 else 0) <= W - 1``, with ``W`` the width at the level
(64, 32, 16). A column outside the strip is read as zero, which only happens
where its weight is zero or the sample is invalid. Invalid samples are left out
of every sum.

Gain and offset
---------------

Each seam has a gain ``g`` (unsigned 16-bit, 4096 is 1.0) and an offset ``o``
(signed 16-bit, in 12-bit pixel units), applied to the warped right strip::

    level 0:  I12 = (S + 2048) >> 12
              C12 = clamp(((g * I12) >> 12) + o, 0, 4095)
              W9  = C12 >> 3
    level 1, 2:
              I9  = (S + 1024) >> 11
              W9  = clamp(((g * I9) >> 12) + (o >> 3), 0, 511)

``W9`` is the corrected warped value in half steps of the 8-bit luminance.

Derivatives
-----------

With ``R8`` the reference at the level (``L[r][x] >> 4`` at level 0, the
pyramid row at levels 1 and 2)::

    Ix = R8[r][min(x+1, W-1)] - R8[r][max(x-1, 0)]
    Iy = R8[r+1][x] - R8[r-1][x]
    It = W9 - 2 * R8[r][x]

``Ix`` and ``Iy`` are central differences, twice the gradient, and ``It`` is
twice the temporal difference, so all three carry the same scale and fit a
10-bit signed register (``It`` needs the tenth bit). The rows ``r - 1`` and
``r + 1`` of the gradient are always inside the rows listed above.

Window sums
-----------

The weight is ``2^s`` with ``s = sx + sy``, ``sx = 1`` for columns
``W/4 <= x < 3W/4`` and ``sy = 1`` for window rows ``H/4 <= j < 3H/4`` (``j``
counts rows within the window from 0), else 0. Over the valid samples::

    Sxx = sum (Ix * Ix) << s        Sxt = sum (Ix * It) << s
    Sxy = sum (Ix * Iy) << s        Syt = sum (Iy * It) << s
    Syy = sum (Iy * Iy) << s

Each sum is 32-bit signed, and none can overflow: the largest, ``Sxt``, is
below ``255 * 511 * 4 * 1024 < 2^29``.

Solver
------

The constant ``ALPHA = 4096`` is added to the diagonal. The solver works in
block floating point: one shift ``k`` scales every input so that the diagonal
fits 15 bits::

    A  = Sxx + ALPHA        C = Syy + ALPHA        E = Sxy
    Bx = -Sxt               By = -Syt
    k  = max(0, bitlen(max(A, C)) - 15)
    a  = A >> k             c = C >> k             e = E >> k
    bx = clamp(Bx >> k, -2^17, 2^17 - 1)
    by = clamp(By >> k, -2^17, 2^17 - 1)
    det = a * c - e * e

In a window that holds only an edge the shift can take the smaller diagonal
term to zero, and in a window with an edge on the diagonal the truncation can
leave ``a * c`` no larger than ``e * e``. Where ``det <= 0`` we therefore solve
with each diagonal term one larger and a negative ``e`` one nearer to zero. A
window with ``det > 0`` is solved as it is::

    if det <= 0:
        a   = a + 1
        c   = c + 1
        e   = e + 1   if e < 0
        det = a * c - e * e
    nx  = c * bx - e * by
    ny  = a * by - e * bx

After this ``det`` is positive in every window. The weights are never
negative, so ``Sxy^2 <= Sxx * Syy``, and the corrected terms keep
``a > A / 2^k``, ``c > C / 2^k`` and ``|e| <= floor(|E| / 2^k)``, which gives
``a * c > A * C / 4^k > Sxy^2 / 4^k >= e * e``. A corrected ``det`` is at most
``a + c + 2|e| + 1`` in the terms before the correction, so it stays below
``2^17``.

The reciprocal of ``det`` comes from a seeded table and one Newton step, on a
16-bit mantissa::

    p   = bitlen(det) - 1
    m   = det >> (p - 15)   if p >= 15,   else det << (15 - p)
    r0  = SEED[(m >> 9) & 63]
    SEED[i] = floor(2^31 / (32768 + 512 * i + 256))
    t   = 2^31 - m * r0
    r1  = r0 + ((r0 * t) >> 31)

``r1`` is about ``2^31 / m``. The step, in 1/256 pixel of the level, and the
update at level-0 scale are::

    sx_step = clamp((nx * r1) >> (p + 8), -512, 512)
    sy_step = clamp((ny * r1) >> (p + 8), -512, 512)
    dx = clamp(dx + (sx_step << L), -4096, 4095)
    dy = clamp(dy + (sy_step << L), -1792, 1792)

The step is limited to two pixels of the level, which keeps a bad iteration
from throwing the next one out of the window.

Iterations
----------

Each estimated line runs level 2, then level 1, then level 0, with exactly three
iterations at each level and no early exit. The first iteration of a line
starts from the seam's final displacement of the previous estimated line (warm
start); the first estimated line after a reset or BIST run starts from the
seam's ``INIT_DISPLACEMENT`` register.

Blend
-----

After the last level-0 iteration the engine warps the window's centre line,
``c = n - 16`` (window row 7), at the final displacement, with level-0 rows of
12 bits. For each column::

    f = x + (1 if x >= 32 else 0)                 (0 .. 31, 33 .. 64)
    B12 = (L[c][x] * (64 - f) + C12 * f + 32) >> 6     if the sample is valid
    B12 = L[c][x]                                      otherwise

``B12`` goes out as the blended strip: column 0 is the left strip's pixel and
column 63 the corrected right strip's.

Gain-offset tracker
-------------------

The same centre line then updates the seam's gain and offset, with an LMS step
over the valid columns. ``g`` and ``o`` are the values used for the blend::

    e   = L[c][x] - C12                 (signed 13-bit)
    Se  = sum e
    Sew = sum e * (I12 >> 4)
    o'  = clamp(o + (Se >> 7), -32768, 32767)
    g'  = clamp(g + (Sew >> 14), 0, 65535)

With 64 valid columns the offset moves by half the mean error per line, and the
gain by a quarter of the error for mid-grey pixels and at most the whole error
for full-scale ones, which keeps the loop stable.

Record
------

The record of seam ``s`` and line ``n`` is ``{o, g, dy, dx}`` (``dx`` in bits
15:0): the final displacement of the line and the gain and offset used for its
blend, before the tracker's update.
