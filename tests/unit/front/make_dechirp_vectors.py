#!/usr/bin/env python3
"""Write sample streams, jobs and expected FFT points for the dechirp testbench."""

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

from dechirp_model import Job, dechirp

CHANNELS = 4
RING_GUARD = 2040


def chirp_samples(rng, count, sf):
    """A chain of upchirps with a random symbol, offset and noise, as 8-bit I/Q."""
    n_points = 1 << sf
    symbol = rng.randrange(n_points)
    offset = rng.uniform(-0.3, 0.3)
    amplitude = rng.uniform(40, 120)
    values = []
    for k in range(count):
        n = k % n_points
        phase = n * n / (2 * n_points) - n / 2 + (symbol + offset) * n / n_points
        z = amplitude * cmath.exp(2j * math.pi * phase)
        i = max(-128, min(127, round(z.real + rng.gauss(0, 6))))
        q = max(-128, min(127, round(z.imag + rng.gauss(0, 6))))
        values.append((i, q))
    return values


def noise_samples(rng, count):
    values = []
    for _ in range(count):
        if rng.random() < 0.05:
            values.append((rng.choice((-128, 127)), rng.choice((-128, 127))))
        else:
            values.append((rng.randrange(-128, 128), rng.randrange(-128, 128)))
    return values


def drift_value(rng, kind):
    if kind == "none":
        return 0
    if kind == "small":
        return rng.randrange(-4000, 4001)
    if kind == "largest":
        return rng.choice((-(1 << 23), (1 << 23) - 1))
    return rng.randrange(-(1 << 23), 1 << 23)


def plan_jobs(rng, job_count):
    """Jobs in issue order, with nondecreasing start per channel."""
    kinds = ["none", "small", "small", "large", "largest"]
    cursor = [rng.randrange(1, 200) for _ in range(CHANNELS)]
    jobs = []
    for j in range(job_count):
        channel = rng.randrange(CHANNELS)
        sf_index = j % 4 if j < 16 else rng.randrange(4)
        detection = j % 5 == 0
        n_points = 1 << (7 + sf_index)
        if detection:
            start = -(-cursor[channel] // n_points) * n_points
            job = Job(0, (channel << 2) | sf_index, channel, sf_index, 0, start, 0, 0, 0)
        else:
            start = cursor[channel] + rng.randrange(0, 300)
            job = Job(1, rng.randrange(32), channel, sf_index, int(j % 3 == 1), start,
                      rng.randrange(1 << 24), rng.randrange(1 << 24),
                      drift_value(rng, kinds[j % len(kinds)]) & 0xFFFFFF)
        low, high = job.sample_span()
        if high - low >= RING_GUARD - 8:
            job.drift = 0
            low, high = job.sample_span()
        jobs.append(job)
        cursor[channel] = start + rng.randrange(-n_points // 2, n_points)
        cursor[channel] = max(cursor[channel], start)
    return jobs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=40)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    jobs = plan_jobs(rng, args.jobs)
    length = max(job.sample_span()[1] for job in jobs) + 64
    length = (length + 3) & ~3

    streams = []
    for channel in range(CHANNELS):
        stream = []
        while len(stream) < length:
            if rng.random() < 0.5:
                stream += chirp_samples(rng, rng.randrange(200, 1500), 7 + rng.randrange(4))
            else:
                stream += noise_samples(rng, rng.randrange(200, 1500))
        streams.append(stream[:length])

    args.output.mkdir(parents=True, exist_ok=True)
    for channel, stream in enumerate(streams):
        lines = [f"{(i & 0xFF) << 8 | (q & 0xFF):04x}" for i, q in stream]
        (args.output / f"samples_{channel}.hex").write_text("\n".join(lines) + "\n")

    job_lines = []
    span_lines = []
    expected_lines = []
    for job in jobs:
        low, high = job.sample_span()
        job_lines.append(f"{job.packed():029x}")
        span_lines.append(f"{low:08x}{high:08x}")
        stream = streams[job.channel]
        for re, im in dechirp(job, lambda index: stream[index]):
            expected_lines.append(f"{(re & 0xFFFF) << 16 | (im & 0xFFFF):08x}")
    (args.output / "jobs.hex").write_text("\n".join(job_lines) + "\n")
    (args.output / "spans.hex").write_text("\n".join(span_lines) + "\n")
    (args.output / "expected.hex").write_text("\n".join(expected_lines) + "\n")
    sizes = [len(jobs), length, len(expected_lines)]
    (args.output / "sizes.hex").write_text("\n".join(f"{value:08x}" for value in sizes) + "\n")
    print(f"{len(jobs)} jobs, {length} samples per channel, {len(expected_lines)} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
