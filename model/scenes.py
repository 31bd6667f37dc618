"""Seeded test scenes for the seam aligner, five seams of left and right strips each."""

import math
import random

SEAMS = 5
PIXELS = 64
PIXEL_MAX = 4095


class WaveTexture:
    """Smooth random field (a sum of plane waves) with a few blurred straight edges."""

    def __init__(self, rng, mean, contrast, waves, shortest, longest, edges, edge_step, edge_width, lines):
        self.mean = mean
        self.waves = []
        for _ in range(waves):
            wavelength = math.exp(rng.uniform(math.log(shortest), math.log(longest)))
            angle = rng.uniform(0.0, math.pi)
            wavenumber = 2.0 * math.pi / wavelength
            amplitude = math.sqrt(wavelength)
            phase = rng.uniform(0.0, 2.0 * math.pi)
            self.waves.append([wavenumber * math.cos(angle), wavenumber * math.sin(angle), amplitude, phase])

        # scale the waves to the requested standard deviation
        power = sum(wave[2] ** 2 for wave in self.waves) / 2.0
        for wave in self.waves:
            wave[2] *= contrast / math.sqrt(power)

        self.edges = []
        for _ in range(edges):
            angle = rng.uniform(0.0, math.pi)
            centre_u = rng.uniform(8.0, PIXELS - 8.0)
            centre_v = rng.uniform(0.0, lines)
            step = edge_step * rng.choice((-1.0, 1.0))
            self.edges.append((math.cos(angle), math.sin(angle), centre_u, centre_v, step, edge_width))

    def __call__(self, u, v):
        value = self.mean
        for ku, kv, amplitude, phase in self.waves:
            value += amplitude * math.cos(ku * u + kv * v + phase)
        for normal_u, normal_v, centre_u, centre_v, step, width in self.edges:
            distance = (u - centre_u) * normal_u + (v - centre_v) * normal_v
            value += 0.5 * step * math.tanh(distance / width)
        return value


class EdgeTexture:
    """One straight blurred edge, either along the line direction (it varies over lines) or across it."""

    def __init__(self, along, position, low, high, width):
        self.along = along
        self.position = position
        self.low = low
        self.high = high
        self.width = width

    def __call__(self, u, v):
        distance = (v if self.along else u) - self.position
        return self.low + (self.high - self.low) * 0.5 * (1.0 + math.tanh(distance / self.width))


class Seam:
    """Displacement, gain and offset of the right strip, and the INIT registers."""

    def __init__(self, texture, dx, dy, drift_x=0.0, drift_y=0.0, gain=1.0, offset=0.0,
                 init_error=(0.0, 0.0), init_gain=None, init_offset=None, init_displacement=None, held=None):
        self.texture = texture
        self.dx = dx
        self.dy = dy
        self.drift_x = drift_x
        self.drift_y = drift_y
        self.gain = gain
        self.offset = offset
        self.init_error = init_error
        self.init_gain = gain if init_gain is None else init_gain
        self.init_offset = offset if init_offset is None else init_offset
        self.init_displacement = init_displacement
        self.held = held

    def displacement(self, line):
        return self.dx + self.drift_x * line, self.dy + self.drift_y * line

    def truth(self, centre):
        """Displacement that maps left line `centre` onto the right strip, and the true correction."""
        dy = self.displacement(centre)[1]
        dx, dy = self.displacement(centre + dy)
        return dx, dy, self.gain, self.offset


class Scene:
    def __init__(self, name, lines, seed, seams, noise):
        self.name = name
        self.lines = lines
        self.seams = seams
        rng = random.Random(seed * 7919 + 1)

        # right pixel (u, v) sees the left texture at (u - dx, v - dy); the block's
        # correction g * R + o must give the left value back, so R = (T - o) / g
        self.left = []
        self.right = []
        for seam in seams:
            left_lines = []
            right_lines = []
            for line in range(lines):
                dx, dy = seam.displacement(line)
                left_lines.append([pixel(seam.texture(u, line) + rng.gauss(0.0, noise)) for u in range(PIXELS)])
                right_lines.append([pixel((seam.texture(u - dx, line - dy) - seam.offset) / seam.gain
                                          + rng.gauss(0.0, noise)) for u in range(PIXELS)])
            self.left.append(left_lines)
            self.right.append(right_lines)

        # INIT is the truth at the first estimated line's centre line plus an error
        self.init = []
        for seam in seams:
            dx, dy, _, _ = seam.truth(43 - 16)
            dx += seam.init_error[0]
            dy += seam.init_error[1]
            if seam.init_displacement:
                dx, dy = seam.init_displacement
            self.init.append((round(dx * 256),
                              round(dy * 256),
                              round(seam.init_gain * 4096),
                              round(seam.init_offset)))

    def strips(self, line):
        return [(self.left[s][line], self.right[s][line]) for s in range(SEAMS)]

    def truth(self, seam, line):
        """Truth for the record of `line`, whose blended line is line - 16."""
        return self.seams[seam].truth(line - 16)

    def expected(self, seam, line):
        """Displacement that the estimate should reach: the truth within the range,
        and the INIT value for a component that an edge-only seam cannot see."""
        dx, dy, _, _ = self.truth(seam, line)
        dx = min(4095 / 256, max(-16.0, dx))
        dy = min(7.0, max(-7.0, dy))
        held = self.seams[seam].held
        if held == 'dx':
            dx = self.init[seam][0] / 256
        if held == 'dy':
            dy = self.init[seam][1] / 256
        return dx, dy


def pixel(value):
    return min(PIXEL_MAX, max(0, int(math.floor(value + 0.5))))


def waves(seed, lines, mean=1700.0, contrast=300.0, shortest=5.0, longest=90.0, count=16, edges=2, edge_step=500.0):
    rng = random.Random(seed)
    return WaveTexture(rng, mean, contrast, count, shortest, longest, edges, edge_step, 1.5, lines)


def workload():
    lines = 49
    seams = [
        Seam(waves(101, lines), -5.63, 2.41, drift_x=0.012, drift_y=-0.006, init_error=(0.70, -0.45)),
        Seam(waves(102, lines), 8.72, -2.86, drift_x=-0.009, drift_y=0.004, gain=0.85, offset=150.0,
             init_error=(-0.85, 0.60), init_gain=0.87, init_offset=120.0),
        Seam(waves(103, lines), 0.37, 3.78, drift_x=0.006, drift_y=0.005, offset=-40.0,
             init_error=(0.40, -0.90), init_offset=-20.0),
        Seam(waves(104, lines), -2.45, -0.62, drift_x=-0.011, drift_y=-0.008, gain=1.16, offset=-180.0,
             init_error=(-0.55, 0.35), init_gain=1.13, init_offset=-150.0),
        Seam(waves(105, lines), 4.18, 1.27, drift_x=0.008, drift_y=0.010, gain=0.95, offset=60.0,
             init_error=(1.10, 0.75), init_gain=0.96, init_offset=40.0),
    ]
    return Scene('workload', lines, 1, seams, noise=3.0)


def limits():
    lines = 47

    # seams 0, 2 and 4 lie a fifth of a pixel beyond the range, so that the
    # estimate stays pinned at the limit and every phase reads the extreme rows
    seams = [
        Seam(waves(201, lines), 0.62, 7.2, init_displacement=(0.62, 7.0)),
        Seam(waves(202, lines), -1.31, 1.0),
        Seam(waves(203, lines), 0.94, -7.2, init_displacement=(0.94, -7.0)),
        Seam(waves(204, lines), 15.0, -0.41),
        Seam(waves(205, lines), -16.2, 0.33, init_displacement=(-16.0, 0.33)),
    ]
    return Scene('limits', lines, 2, seams, noise=3.0)


def edge():
    lines = 46

    # the level-0 windows of lines 43..45 cover lines 20..37 and the level-2
    # windows lines 16..28, so the line-direction edges sit near line 22, inside
    # every window but some way from the blended lines 27..29
    seams = [
        Seam(EdgeTexture(True, 22.0, 900.0, 2600.0, 2.0), 3.40, 2.60, init_error=(-2.40, -1.10), held='dx'),
        Seam(EdgeTexture(False, 30.0, 2800.0, 1100.0, 1.5), -4.30, 1.20, init_error=(1.20, -0.55), held='dy'),
        Seam(EdgeTexture(True, 23.0, 2500.0, 1200.0, 2.0), -1.70, -3.30, gain=1.12, offset=-90.0,
             init_error=(2.30, 0.90), init_gain=1.10, init_offset=-60.0, held='dx'),
        Seam(EdgeTexture(False, 35.0, 800.0, 2400.0, 1.5), 6.60, -0.80, gain=0.88, offset=110.0,
             init_error=(-1.10, 1.50), init_gain=0.90, init_offset=90.0, held='dy'),
        Seam(EdgeTexture(True, 21.0, 1000.0, 2300.0, 2.0), 0.00, -1.45, init_error=(0.90, 1.25), held='dx'),
    ]
    return Scene('edge', lines, 3, seams, noise=0.0)


def second():
    lines = 46

    # higher contrast than the workload, so that both strips clip at 0 and 4095
    # and the corrected value is clamped at every level
    def texture(seed):
        return waves(seed, lines, mean=1900.0, contrast=800.0, shortest=4.0, longest=60.0, count=20,
                     edges=3, edge_step=1500.0)

    seams = [
        Seam(texture(301), 2.85, -1.72, drift_x=-0.010, drift_y=0.007, gain=1.08, offset=-120.0,
             init_error=(-0.60, 0.55), init_gain=1.05, init_offset=-100.0),
        Seam(texture(302), -3.94, 0.53, drift_x=0.015, init_error=(1.30, 0.40)),
        Seam(texture(303), 6.21, 2.96, drift_y=-0.009, gain=0.92, offset=85.0,
             init_error=(-1.50, -0.65), init_gain=0.94, init_offset=70.0),
        # INIT ten pixels off, so that level 2 has to take clamped steps
        Seam(texture(304), -0.48, -3.37, drift_x=0.007, drift_y=0.006, init_error=(-10.0, 4.0)),
        Seam(texture(305), 11.36, 0.18, drift_x=-0.006, gain=1.19, offset=-200.0,
             init_error=(-0.75, -0.30), init_gain=1.15, init_offset=-170.0),
    ]
    return Scene('second', lines, 4, seams, noise=3.0)


def faint():
    lines = 46

    # an edge across the line direction over faint texture: Sxx is large and
    # Syy small, so C = Syy + ALPHA is normalized to a few hundred, and the
    # alpha term damps dy, whose steps stay large up to the last iteration
    def texture(seed, position):
        edge = EdgeTexture(False, position, 900.0, 2600.0, 2.0)
        field = waves(seed, lines, mean=0.0, contrast=30.0, shortest=6.0, longest=60.0, count=16, edges=0)
        return lambda u, v: edge(u, v) + field(u, v)

    seams = [
        Seam(texture(501, 20.0), 2.0, 1.0, init_error=(0.5, 2.0)),
        Seam(texture(502, 30.0), -3.0, -1.5, init_error=(-0.5, -2.0)),
        Seam(texture(503, 40.0), 5.0, 2.0, init_error=(0.3, 2.0)),
        Seam(texture(504, 25.0), -1.0, 0.5, init_error=(-0.3, -2.0)),
        Seam(texture(505, 35.0), 0.5, -2.5, init_error=(0.4, 2.0)),
    ]
    return Scene('faint', lines, 5, seams, noise=2.0)


SCENES = {'workload': workload, 'limits': limits, 'edge': edge, 'second': second, 'faint': faint}


def make(name):
    return SCENES[name]()
