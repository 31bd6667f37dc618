#!/usr/bin/env python3
"""Bit-exact line-level model of the seam aligner."""

import argparse
import collections
import math
import os
import sys

import scenes

SEAMS = 5
KERNEL = (1, 4, 6, 4, 1)
ALPHA = 4096
FILL_LINES = 44
CENTRE_DELAY = 16
ITERATIONS = 3
LEVELS = (2, 1, 0)
WIDTH = (64, 32, 16)
HEIGHT = (16, 8, 4)
DX_RANGE = (-4096, 4095)
DY_RANGE = (-1792, 1792)
STEP_LIMIT = 512
BX_RANGE = (-(1 << 17), (1 << 17) - 1)
SEED = tuple((1 << 31) // (32768 + 512 * i + 256) for i in range(64))

# window placement against the newest row of each level, and the rows each
# level keeps (32 lines less the slot that the next line may be written into,
# 16 level-1 rows, 8 level-2 rows)
REFERENCE_TOP = (-23, -11, -5)
ROWS_KEPT = (31, 16, 8)
OLDEST_LINE = FILL_LINES - 1


class ModelError(Exception):
    pass


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def newest_row(level, n):
    return (n, (n - 2) // 2, (n - 6) // 4)[level]


def lines_under(level, row):
    return ((row, row), (2 * row - 2, 2 * row + 2), (4 * row - 6, 4 * row + 6))[level]


def split(value):
    """Integer row or column and 1/64 interpolation fraction of an 8.8 value."""
    return value >> 8, (value >> 2) & 63


def row_filter(values, width):
    last = len(values) - 1
    return [(sum(KERNEL[i] * values[clamp(2 * k + i - 2, 0, last)] for i in range(5)) + 8) >> 4
            for k in range(width)]


def column_filter(rows):
    return [(sum(KERNEL[i] * rows[i][k] for i in range(5)) + 8) >> 4 for k in range(len(rows[0]))]


def bits16(value):
    return value & 0xFFFF


class SeamMemory:
    """True line data and pyramid rows of one seam since the last reset.

    Rows are kept by number, not by memory slot. Every read checks that the row
    has been built by the builder's schedule, that it is one of the rows still
    held at its level, and that no line under it is older than n - 43, so a
    design that reads a stale slot will mismatch the model.
    """

    def __init__(self):
        self.left = []
        self.right = []
        self.left8 = []
        self.partial = ([], [])
        self.level1 = ({}, {})
        self.partial1 = ({}, {})
        self.level2 = ({}, {})

    def add_line(self, left, right):
        n = len(self.left)
        self.left.append(left)
        self.right.append(right)
        self.left8.append([p >> 4 for p in left])
        for side, pixels in enumerate((left, right)):
            self.partial[side].append(row_filter([p >> 4 for p in pixels], 32))

        # level-1 row m after even line n, level-2 row j after even row m
        if n % 2:
            return
        m = (n - 2) // 2
        if m < 1:
            return
        for side in (0, 1):
            rows = self.partial[side][2 * m - 2:2 * m + 3]
            self.level1[side][m] = column_filter(rows)
            self.partial1[side][m] = row_filter(self.level1[side][m], 16)
        if m % 2:
            return
        j = (m - 2) // 2
        for side in (0, 1):
            source = self.partial1[side]
            if all(row in source for row in range(2 * j - 2, 2 * j + 3)):
                self.level2[side][j] = column_filter([source[row] for row in range(2 * j - 2, 2 * j + 3)])

    def check(self, level, row, n, side):
        newest = newest_row(level, n)
        first, last = lines_under(level, row)
        if not newest - ROWS_KEPT[level] < row <= newest:
            raise ModelError(f'line {n}: level {level} row {row} is not held (newest {newest})')
        if first < n - OLDEST_LINE or last > n:
            raise ModelError(f'line {n}: level {level} row {row} rests on lines {first}..{last}')
        built = (0 <= row < len(self.left), row in self.level1[side], row in self.level2[side])[level]
        if not built:
            raise ModelError(f'line {n}: level {level} row {row} side {side} was never built')

    def reference(self, level, row, n):
        """8-bit reference row (left strip) of a level."""
        self.check(level, row, n, 0)
        return (self.left8, self.level1[0], self.level2[0])[level][row]

    def warp_source(self, level, row, n):
        """Right-strip row that the warp reads: 12-bit at level 0, 8-bit above."""
        self.check(level, row, n, 1)
        return (self.right, self.level1[1], self.level2[1])[level][row]

    def left_pixels(self, row, n):
        self.check(0, row, n, 0)
        return self.left[row]


def bilinear_weights(fx, fy):
    return (64 - fx) * (64 - fy), fx * (64 - fy), (64 - fx) * fy, fx * fy


def window_sums(memory, n, level, dx, dy, gain, offset, events):
    width = WIDTH[level]
    height = HEIGHT[level]
    top = newest_row(level, n) + REFERENCE_TOP[level]
    ix, fx = split(dx >> level)
    iy, fy = split(dy >> level)
    w00, w01, w10, w11 = bilinear_weights(fx, fy)
    reach = 1 if fx > 0 else 0
    sxx = sxy = syy = sxt = syt = 0
    valid = 0

    for j in range(height):
        r = top + j
        above = memory.reference(level, r - 1, n)
        centre = memory.reference(level, r, n)
        below = memory.reference(level, r + 1, n)
        upper = memory.warp_source(level, r + iy, n)
        lower = memory.warp_source(level, r + iy + 1, n)
        sy = 1 if height // 4 <= j < 3 * height // 4 else 0

        for x in range(width):
            column = x + ix
            if column < 0 or column + reach > width - 1:
                events['invalid sample'] += 1
                continue
            valid += 1

            # the column right of the strip carries zero weight here
            if column + 1 < width:
                upper_right = upper[column + 1]
                lower_right = lower[column + 1]
            else:
                upper_right = lower_right = 0
                events['column read as zero'] += 1
            s = w00 * upper[column] + w01 * upper_right + w10 * lower[column] + w11 * lower_right

            # gain and offset
            if level == 0:
                i12 = (s + 2048) >> 12
                c12 = ((gain * i12) >> 12) + offset
                if c12 < 0 or c12 > 4095:
                    events['C12 clamped'] += 1
                warped = clamp(c12, 0, 4095) >> 3
            else:
                i9 = (s + 1024) >> 11
                w9 = ((gain * i9) >> 12) + (offset >> 3)
                if w9 < 0 or w9 > 511:
                    events['W9 clamped'] += 1
                warped = clamp(w9, 0, 511)

            # derivatives and weighted products
            ix_value = centre[min(x + 1, width - 1)] - centre[max(x - 1, 0)]
            iy_value = below[x] - above[x]
            it_value = warped - 2 * centre[x]
            shift = sy + (1 if width // 4 <= x < 3 * width // 4 else 0)
            sxx += (ix_value * ix_value) << shift
            sxy += (ix_value * iy_value) << shift
            syy += (iy_value * iy_value) << shift
            sxt += (ix_value * it_value) << shift
            syt += (iy_value * it_value) << shift

    return (sxx, sxy, syy, sxt, syt), valid


def reciprocal(det):
    """About 2^31 / m, with m the 16-bit mantissa of det = m * 2^(p - 15)."""
    p = det.bit_length() - 1
    m = det >> (p - 15) if p >= 15 else det << (15 - p)
    r0 = SEED[(m >> 9) & 63]
    t = (1 << 31) - m * r0
    r1 = r0 + ((r0 * t) >> 31)
    return r1, p


def solve(sums, events):
    sxx, sxy, syy, sxt, syt = sums
    a_full = sxx + ALPHA
    c_full = syy + ALPHA
    k = max(0, max(a_full, c_full).bit_length() - 15)
    a = a_full >> k
    c = c_full >> k
    e = sxy >> k
    bx = (-sxt) >> k
    by = (-syt) >> k
    if not (BX_RANGE[0] <= bx <= BX_RANGE[1] and BX_RANGE[0] <= by <= BX_RANGE[1]):
        events['right-hand side clamped'] += 1
    bx = clamp(bx, *BX_RANGE)
    by = clamp(by, *BX_RANGE)
    det = a * c - e * e
    if det <= 0:
        events['det <= 0'] += 1
        return 0, 0, k, det

    r1, p = reciprocal(det)
    if p < 15:
        events['det below 2^15'] += 1
    nx = c * bx - e * by
    ny = a * by - e * bx
    step_x = (nx * r1) >> (p + 8)
    step_y = (ny * r1) >> (p + 8)
    if abs(step_x) > STEP_LIMIT or abs(step_y) > STEP_LIMIT:
        events['step clamped'] += 1
    return clamp(step_x, -STEP_LIMIT, STEP_LIMIT), clamp(step_y, -STEP_LIMIT, STEP_LIMIT), k, det


def blend(memory, n, dx, dy, gain, offset, events):
    """Blended centre line and the tracker's new gain and offset."""
    c = n - CENTRE_DELAY
    ix, fx = split(dx)
    iy, fy = split(dy)
    w00, w01, w10, w11 = bilinear_weights(fx, fy)
    reach = 1 if fx > 0 else 0
    reference = memory.left_pixels(c, n)
    upper = memory.warp_source(0, c + iy, n)
    lower = memory.warp_source(0, c + iy + 1, n)
    blended = []
    error_sum = 0
    weighted_sum = 0

    for x in range(64):
        column = x + ix
        if column < 0 or column + reach > 63:
            events['blend column invalid'] += 1
            blended.append(reference[x])
            continue
        upper_right = upper[column + 1] if column < 63 else 0
        lower_right = lower[column + 1] if column < 63 else 0
        s = w00 * upper[column] + w01 * upper_right + w10 * lower[column] + w11 * lower_right
        i12 = (s + 2048) >> 12
        c12 = clamp(((gain * i12) >> 12) + offset, 0, 4095)
        f = x + (1 if x >= 32 else 0)
        blended.append((reference[x] * (64 - f) + c12 * f + 32) >> 6)
        error = reference[x] - c12
        error_sum += error
        weighted_sum += error * (i12 >> 4)

    new_offset = clamp(offset + (error_sum >> 7), -32768, 32767)
    new_gain = clamp(gain + (weighted_sum >> 14), 0, 65535)
    return blended, new_gain, new_offset


class SeamState:
    def __init__(self, init):
        dx, dy, gain, offset = init
        self.dx = clamp(dx, *DX_RANGE)
        self.dy = clamp(dy, *DY_RANGE)
        self.gain = gain
        self.offset = offset


class SeamAligner:
    """The block from a reset on: accepts whole lines, returns strips and records."""

    def __init__(self, init, trace=None):
        self.init = init
        self.trace = trace
        self.memories = [SeamMemory() for _ in range(SEAMS)]
        self.states = [SeamState(value) for value in init]
        self.lines_in = 0
        self.events = collections.Counter()

    def accept_line(self, strips):
        n = self.lines_in
        self.lines_in += 1
        outputs = []
        for seam, (left, right) in enumerate(strips):
            memory = self.memories[seam]
            memory.add_line(left, right)
            if self.lines_in < FILL_LINES:
                self.states[seam] = SeamState(self.init[seam])
                continue
            outputs.append(self.estimate(seam, n))
        return outputs

    def estimate(self, seam, n):
        memory = self.memories[seam]
        state = self.states[seam]
        dx = state.dx
        dy = state.dy

        for level in LEVELS:
            for iteration in range(ITERATIONS):
                sums, valid = window_sums(memory, n, level, dx, dy, state.gain, state.offset, self.events)
                step_x, step_y, k, det = solve(sums, self.events)
                new_dx = clamp(dx + (step_x << level), *DX_RANGE)
                new_dy = clamp(dy + (step_y << level), *DY_RANGE)
                if new_dx != dx + (step_x << level) or new_dy != dy + (step_y << level):
                    self.events['displacement clamped'] += 1
                dx, dy = new_dx, new_dy
                if self.trace:
                    sxx, sxy, syy, sxt, syt = sums
                    self.trace(f'n {n} seam {seam} level {level} iteration {iteration} valid {valid} '
                               f'Sxx {sxx} Sxy {sxy} Syy {syy} Sxt {sxt} Syt {syt} k {k} det {det} '
                               f'step {step_x} {step_y} dx {dx} dy {dy}')

        pixels, gain, offset = blend(memory, n, dx, dy, state.gain, state.offset, self.events)
        record = (state.offset, state.gain, dy, dx)
        if self.trace:
            self.trace(f'n {n} seam {seam} record offset {state.offset} gain {state.gain} dy {dy} dx {dx} '
                       f'next gain {gain} offset {offset}')
        state.dx, state.dy, state.gain, state.offset = dx, dy, gain, offset
        return seam, n, pixels, record


def record_word(record):
    offset, gain, dy, dx = record
    return (bits16(offset) << 48) | (bits16(gain) << 32) | (bits16(dy) << 16) | bits16(dx)


def run_scene(scene, trace=None):
    aligner = SeamAligner(scene.init, trace)
    outputs = []
    for line in range(scene.lines):
        outputs.extend(aligner.accept_line(scene.strips(line)))
    return outputs, aligner.events


# Floating-point version of the same algorithm: the same windows, levels,
# iterations, alpha, limits and tracker, with real-valued pixels, pyramid,
# interpolation and solve. It only serves the precision figures.

class FloatSeam:
    def __init__(self, left, right, init):
        self.strips = (left, right)
        self.level1 = ({}, {})
        self.level2 = ({}, {})
        self.partial = ({}, {})
        self.partial1 = ({}, {})
        dx, dy, gain, offset = init
        self.dx = clamp(dx, *DX_RANGE) / 256.0
        self.dy = clamp(dy, *DY_RANGE) / 256.0
        self.gain = float(gain)
        self.offset = float(offset)

    def h0(self, side, line):
        if line not in self.partial[side]:
            values = [p / 16.0 for p in self.strips[side][line]]
            self.partial[side][line] = [sum(KERNEL[i] * values[clamp(2 * k + i - 2, 0, 63)] for i in range(5)) / 16.0
                                        for k in range(32)]
        return self.partial[side][line]

    def p1(self, side, m):
        if m not in self.level1[side]:
            rows = [self.h0(side, 2 * m + i - 2) for i in range(5)]
            self.level1[side][m] = [sum(KERNEL[i] * rows[i][k] for i in range(5)) / 16.0 for k in range(32)]
        return self.level1[side][m]

    def h1(self, side, m):
        if m not in self.partial1[side]:
            values = self.p1(side, m)
            self.partial1[side][m] = [sum(KERNEL[i] * values[clamp(2 * k + i - 2, 0, 31)] for i in range(5)) / 16.0
                                      for k in range(16)]
        return self.partial1[side][m]

    def p2(self, side, j):
        if j not in self.level2[side]:
            rows = [self.h1(side, 2 * j + i - 2) for i in range(5)]
            self.level2[side][j] = [sum(KERNEL[i] * rows[i][k] for i in range(5)) / 16.0 for k in range(16)]
        return self.level2[side][j]

    def row(self, level, side, row):
        if level == 0:
            pixels = self.strips[side][row]
            return [p / 16.0 for p in pixels] if side == 0 else [float(p) for p in pixels]
        return self.p1(side, row) if level == 1 else self.p2(side, row)

    def sums(self, n, level, dx, dy):
        width = WIDTH[level]
        height = HEIGHT[level]
        top = newest_row(level, n) + REFERENCE_TOP[level]
        scale = 2.0 ** level
        ix = math.floor(dx / scale)
        fx = dx / scale - ix
        iy = math.floor(dy / scale)
        fy = dy / scale - iy
        reach = 1 if fx > 0 else 0
        sxx = sxy = syy = sxt = syt = 0.0

        for j in range(height):
            r = top + j
            above = self.row(level, 0, r - 1)
            centre = self.row(level, 0, r)
            below = self.row(level, 0, r + 1)
            upper = self.row(level, 1, r + iy) + [0.0]
            lower = self.row(level, 1, r + iy + 1) + [0.0]
            sy = 1 if height // 4 <= j < 3 * height // 4 else 0
            for x in range(width):
                column = x + ix
                if column < 0 or column + reach > width - 1:
                    continue
                s = ((1 - fx) * (1 - fy) * upper[column] + fx * (1 - fy) * upper[column + 1]
                     + (1 - fx) * fy * lower[column] + fx * fy * lower[column + 1])
                if level == 0:
                    warped = clamp(self.gain * s / 4096.0 + self.offset, 0.0, 4095.0) / 8.0
                else:
                    warped = clamp(self.gain * 2.0 * s / 4096.0 + self.offset / 8.0, 0.0, 4095.0 / 8.0)
                gx = centre[min(x + 1, width - 1)] - centre[max(x - 1, 0)]
                gy = below[x] - above[x]
                gt = warped - 2.0 * centre[x]
                weight = 2 ** (sy + (1 if width // 4 <= x < 3 * width // 4 else 0))
                sxx += weight * gx * gx
                sxy += weight * gx * gy
                syy += weight * gy * gy
                sxt += weight * gx * gt
                syt += weight * gy * gt
        return sxx, sxy, syy, sxt, syt

    def estimate(self, n):
        dx = self.dx
        dy = self.dy
        for level in LEVELS:
            for _ in range(ITERATIONS):
                sxx, sxy, syy, sxt, syt = self.sums(n, level, dx, dy)
                a = sxx + ALPHA
                c = syy + ALPHA
                det = a * c - sxy * sxy
                limit = STEP_LIMIT / 256.0
                step_x = clamp((-c * sxt + sxy * syt) / det, -limit, limit)
                step_y = clamp((-a * syt + sxy * sxt) / det, -limit, limit)
                dx = clamp(dx + step_x * 2 ** level, DX_RANGE[0] / 256.0, DX_RANGE[1] / 256.0)
                dy = clamp(dy + step_y * 2 ** level, DY_RANGE[0] / 256.0, DY_RANGE[1] / 256.0)

        # tracker on the centre line
        c = n - CENTRE_DELAY
        ix = math.floor(dx)
        fx = dx - ix
        iy = math.floor(dy)
        fy = dy - iy
        reach = 1 if fx > 0 else 0
        reference = self.strips[0][c]
        upper = self.row(0, 1, c + iy) + [0.0]
        lower = self.row(0, 1, c + iy + 1) + [0.0]
        error_sum = 0.0
        weighted_sum = 0.0
        for x in range(64):
            column = x + ix
            if column < 0 or column + reach > 63:
                continue
            s = ((1 - fx) * (1 - fy) * upper[column] + fx * (1 - fy) * upper[column + 1]
                 + (1 - fx) * fy * lower[column] + fx * fy * lower[column + 1])
            corrected = clamp(self.gain * s / 4096.0 + self.offset, 0.0, 4095.0)
            error = reference[x] - corrected
            error_sum += error
            weighted_sum += error * s / 16.0

        record = (self.offset, self.gain, dy, dx)
        self.dx, self.dy = dx, dy
        self.offset = clamp(self.offset + error_sum / 128.0, -32768.0, 32767.0)
        self.gain = clamp(self.gain + weighted_sum / 16384.0, 0.0, 65535.0)
        return record


def run_float(scene):
    seams = [FloatSeam(scene.left[s], scene.right[s], scene.init[s]) for s in range(SEAMS)]
    records = []
    for n in range(FILL_LINES - 1, scene.lines):
        for seam in range(SEAMS):
            records.append((seam, n, seams[seam].estimate(n)))
    return records


def reciprocal_error():
    """Worst relative errors of the seed and of r1 against 2^31 / m, over every mantissa."""
    seed_worst = 0.0
    mantissa_worst = 0.0
    det_worst = 0.0
    below = True
    for m in range(1 << 15, 1 << 16):
        r1, _ = reciprocal(m)
        seed_worst = max(seed_worst, abs(SEED[(m >> 9) & 63] * m / 2.0 ** 31 - 1.0))
        mantissa_worst = max(mantissa_worst, abs(r1 * m / 2.0 ** 31 - 1.0))
        below = below and r1 * m <= 1 << 31

        # a truncated det lies between m and m + 1 units of its lowest kept bit
        det_worst = max(det_worst, abs(r1 * m / 2.0 ** 31 - 1.0), abs(r1 * (m + 1) / 2.0 ** 31 - 1.0))
    return seed_worst, mantissa_worst, det_worst, below


def print_precision(names):
    print('Fixed-point model against the floating-point version, records of lines 43 on.')
    print('Differences in pixels (dx), lines (dy), gain (1.0 = 4096) and 12-bit LSB (offset).')
    print('The last two columns are the largest distance of each version from the expected displacement.')
    print()
    header = ('scene', 'records', 'dx max', 'dx rms', 'dy max', 'dy rms', 'gain max', 'offset max',
              'fixed error', 'float error')
    print(' '.join(f'{text:>11}' for text in header))
    totals = collections.defaultdict(list)
    for name in names:
        scene = scenes.make(name)
        fixed, _ = run_scene(scene)
        floating = run_float(scene)
        errors = collections.defaultdict(list)
        for (seam, n, _, record), (_, _, reference) in zip(fixed, floating):
            offset, gain, dy, dx = record
            errors['dx'].append(dx / 256.0 - reference[3])
            errors['dy'].append(dy / 256.0 - reference[2])
            errors['gain'].append((gain - reference[1]) / 4096.0)
            errors['offset'].append(offset - reference[0])
            expected_dx, expected_dy = scene.expected(seam, n)
            errors['fixed'].append(math.hypot(dx / 256.0 - expected_dx, dy / 256.0 - expected_dy))
            errors['float'].append(math.hypot(reference[3] - expected_dx, reference[2] - expected_dy))
        row = (worst(errors['dx']), rms(errors['dx']), worst(errors['dy']), rms(errors['dy']),
               worst(errors['gain']), worst(errors['offset']), worst(errors['fixed']), worst(errors['float']))
        print(f'{name:>11} {len(fixed):>11} ' + ' '.join(f'{value:>11.4f}' for value in row))
        for key, values in errors.items():
            totals[key].extend(values)
    row = (worst(totals['dx']), rms(totals['dx']), worst(totals['dy']), rms(totals['dy']),
           worst(totals['gain']), worst(totals['offset']), worst(totals['fixed']), worst(totals['float']))
    print(f'{"all":>11} {len(totals["dx"]):>11} ' + ' '.join(f'{value:>11.4f}' for value in row))

    seed_worst, mantissa_worst, det_worst, below = reciprocal_error()
    print()
    print(f'reciprocal, worst relative error over every mantissa: seed {seed_worst:.3e}, '
          f'r1 {mantissa_worst:.3e} against 2^31/m and {det_worst:.3e} against the untruncated det')
    print('r1 * m stays at or below 2^31' if below else 'r1 * m exceeds 2^31 for some m')


def worst(values):
    return max(abs(value) for value in values)


def rms(values):
    return math.sqrt(sum(value * value for value in values) / len(values))


def row_text(level, phase, offset):
    """Row newest + offset of a level as a formula in n, for lines n with n mod 4 = phase."""
    n = 400 + phase
    row = newest_row(level, n) + offset
    if level == 0:
        return f'n{row - n:+d}' if row != n else 'n'
    scale = 2 ** level
    return f'(n{scale * row - n:+d})/{scale}'


def print_rows():
    print('=====  =======  ============  =========================  =========================  ===========')
    print('level  n mod 4  newest row    reference rows             rows read                  lines under')
    print('=====  =======  ============  =========================  =========================  ===========')
    for level in (0, 1, 2):
        for phase in range(4):
            newest = row_text(level, phase, 0)
            top = REFERENCE_TOP[level]
            bottom = top + HEIGHT[level] - 1
            reference = f'{row_text(level, phase, top)} .. {row_text(level, phase, bottom)}'

            # warp rows at the most negative and most positive line displacement
            low = (DY_RANGE[0] >> level) >> 8
            high = (DY_RANGE[1] >> level) >> 8
            first_read = min(top - 1, top + low)
            last_read = max(bottom + 1, bottom + high + 1)

            # rows read must lie within what the level keeps
            if -first_read >= ROWS_KEPT[level] or last_read != 0:
                raise ModelError(f'level {level} reads rows {first_read}..{last_read} from the newest')
            read = f'{row_text(level, phase, first_read)} .. {row_text(level, phase, last_read)}'
            n = 400 + phase
            oldest = lines_under(level, newest_row(level, n) + first_read)[0] - n
            newest_line = lines_under(level, newest_row(level, n) + last_read)[1] - n
            lines = f'n{oldest:+d} .. n{newest_line:+d}' if newest_line else f'n{oldest:+d} .. n'
            print(f'{level:<5}  {phase:<7}  {newest:<12}  {reference:<25}  {read:<25}  {lines}')
    print('=====  =======  ============  =========================  =========================  ===========')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--rows', action='store_true', help='print the rows read per level and phase of n mod 4')
    parser.add_argument('--trace', metavar='SCENE', help='print sums, steps and displacements of every iteration')
    parser.add_argument('--line', type=int, help='limit the trace to one line')
    parser.add_argument('--seam', type=int, help='limit the trace to one seam')
    parser.add_argument('--precision', action='store_true',
                        help='compare with the floating-point version over every scene')
    arguments = parser.parse_args()

    if arguments.rows:
        print_rows()
    elif arguments.trace:
        def trace(text):
            fields = text.split()
            if arguments.line is not None and int(fields[1]) != arguments.line:
                return
            if arguments.seam is not None and int(fields[3]) != arguments.seam:
                return
            print(text)
        try:
            run_scene(scenes.make(arguments.trace), trace)
        except BrokenPipeError:
            # the reader (head, less) has gone, so send what is left to nowhere
            os.dup2(os.open(os.devnull, os.O_WRONLY), sys.stdout.fileno())
    elif arguments.precision:
        print_precision(list(scenes.SCENES))
    else:
        parser.print_help()
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
