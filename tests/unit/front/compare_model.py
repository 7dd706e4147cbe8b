#!/usr/bin/env python3
"""Check that the unit model of dechirp and the receiver model give the same points."""

import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from lapwing import dechirp as receiver_dechirp  # noqa: E402

from dechirp_model import Job, dechirp  # noqa: E402
from make_dechirp_vectors import plan_jobs  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=200)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    jobs = plan_jobs(rng, args.jobs)
    jobs += [Job(1, 0, 0, sf, up, 1 + sf, 0xFFFFFF, 0x800000, 0x7FFFFF) for sf in range(4) for up in (0, 1)]
    length = max(job.sample_span()[1] for job in jobs) + 8
    samples_i = np.array([rng.randrange(-128, 128) for _ in range(length)], dtype=np.int64)
    samples_q = np.array([rng.randrange(-128, 128) for _ in range(length)], dtype=np.int64)
    extremes = rng.sample(range(length), length // 20)
    samples_i[extremes] = -128
    samples_q[extremes[: len(extremes) // 2]] = 127

    differences = 0
    for number, job in enumerate(jobs):
        fields = {"sf_index": job.sf_index, "start": job.start, "start_frac": job.start_frac,
                  "drift": job.drift, "freq": job.freq, "up_reference": job.up_reference}
        real, imag = receiver_dechirp.dechirp(samples_i, samples_q, fields)
        ours = dechirp(job, lambda index: (int(samples_i[index]), int(samples_q[index])))
        for n, (re, im) in enumerate(ours):
            if (re, im) != (int(real[n]), int(imag[n])):
                if differences < 10:
                    print(f"job {number} n {n}: unit model {re}, {im}, receiver model {real[n]}, {imag[n]}")
                differences += 1
    points = sum(job.points for job in jobs)
    if differences:
        print(f"FAIL: {differences} of {points} points differ")
        return 1
    print(f"PASS: {len(jobs)} jobs, {points} points agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
