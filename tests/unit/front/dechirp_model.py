"""Bit-exact model of the dechirp unit: interpolation, reference phase and derotation."""

import math
from dataclasses import dataclass
from fractions import Fraction

RING_SAMPLES = 2048
MASK_32 = (1 << 32) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def lagrange_weights():
    table = []
    for mu in range(64):
        t = Fraction(mu, 64)
        exact = [
            -t * (t - 1) * (t - 2) / 6,
            (t + 1) * (t - 1) * (t - 2) / 2,
            -(t + 1) * t * (t - 2) / 2,
            (t + 1) * t * (t - 1) / 6,
        ]
        table.append([math.floor(256 * value + Fraction(1, 2)) for value in exact])
    return table


def sine_wave():
    quarter = [round(2047 * math.sin(2 * math.pi * k / 1024)) for k in range(257)]
    table = []
    for k in range(1024):
        quadrant, offset = k >> 8, k & 255
        magnitude = quarter[offset] if quadrant in (0, 2) else quarter[256 - offset]
        table.append(-magnitude if quadrant >= 2 else magnitude)
    return table


WEIGHTS = lagrange_weights()
SINE = sine_wave()


@dataclass
class Job:
    demod: int
    tag: int
    channel: int
    sf_index: int
    up_reference: int
    start: int
    start_frac: int
    freq: int
    drift: int

    def packed(self):
        value = self.demod
        for field, width in ((self.tag, 5), (self.channel, 2), (self.sf_index, 2), (self.up_reference, 1),
                             (self.start, 32), (self.start_frac, 24), (self.freq, 24), (self.drift, 24)):
            value = (value << width) | (field & ((1 << width) - 1))
        return value

    @property
    def points(self):
        return 1 << (7 + self.sf_index)

    def position(self, n):
        """Sample position of output n as (integer sample index, 24-bit fraction)."""
        step = (1 << 24) + signed(self.drift, 24)
        total = (self.start << 24) + self.start_frac + n * step
        return (total >> 24) & MASK_32, total & ((1 << 24) - 1)

    def sample_span(self):
        """First and last sample index that the job reads, without wrapping."""
        last, _ = self.position(self.points - 1)
        if last < self.start:
            last += 1 << 32
        return self.start - 1, last + 2


def reference_phase(job, n):
    sf = 7 + job.sf_index
    chirp = ((n * n) << (31 - sf)) - (n << 31)
    direction = 1 if job.up_reference else -1
    return (direction * chirp - signed(job.freq, 24) * n * 256) & MASK_32


def dechirp(job, sample):
    """Return the job's points z(0) .. z(N-1); sample(index) gives (I, Q) of a channel sample index."""
    points = []
    for n in range(job.points):
        index, fraction = job.position(n)
        weights = WEIGHTS[fraction >> 18]
        taps = [sample((index - 1 + k) & MASK_32) for k in range(4)]
        y = []
        for part in range(2):
            total = sum(w * tap[part] for w, tap in zip(weights, taps))
            y.append(saturate((total + 128) >> 8, 10))
        phase = reference_phase(job, n) >> 22
        cosine = SINE[(phase + 256) & 1023]
        sine = SINE[phase]
        re = saturate((y[0] * cosine - y[1] * sine + 64) >> 7, 16)
        im = saturate((y[0] * sine + y[1] * cosine + 64) >> 7, 16)
        points.append((re, im))
    return points
