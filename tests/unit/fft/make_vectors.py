#!/usr/bin/env python3
import argparse
import cmath
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fft_model  # noqa: E402

# sf_index, stimulus, start delay after load_ready, gap percentage, longest gap
SEQUENCE = [
    (3, "random_full", 0, 0, 0),
    (0, "random_full", 0, 0, 0),
    (1, "tone", 0, 0, 0),
    (2, "random_small", 3, 20, 3),
    (3, "diagonal_full", 0, 0, 0),
    (3, "tone", 0, 10, 2),
    (0, "impulse", 0, 0, 0),
    (0, "constant_negative", 0, 0, 0),
    (2, "random_full", 10, 0, 0),
    (1, "random_small", 6000, 30, 5),
    (3, "random_full", 0, 50, 4),
    (0, "random_small", 0, 0, 0),
    (0, "tone", 0, 0, 0),
    (0, "random_full", 0, 0, 0),
    (3, "random_small", 0, 0, 0),
    (2, "tone", 1, 5, 1),
    (1, "random_full", 0, 0, 0),
    (0, "diagonal_full", 0, 0, 0),
    (3, "tone", 2, 0, 0),
    (1, "constant_negative", 0, 0, 0),
    (2, "diagonal_full", 0, 0, 0),
    (0, "saturating_6", 0, 0, 0),
    (1, "saturating_3", 0, 0, 0),
    (2, "saturating_8", 0, 0, 0),
    (3, "saturating_5", 0, 0, 0),
    (3, "saturating_9", 0, 0, 0),
    (0, "saturating_2", 0, 0, 0),
]

JOB_FIELDS = [("demod", 1), ("tag", 5), ("channel", 2), ("sf_index", 2), ("up_reference", 1),
              ("start", 32), ("start_frac", 24), ("freq", 24), ("drift", 24)]


def pack_job(fields):
    word = 0
    for name, width in JOB_FIELDS:
        word = (word << width) | (fields[name] & ((1 << width) - 1))
    return word


def random_job(rng, sf_index):
    fields = {name: rng.getrandbits(width) for name, width in JOB_FIELDS}
    fields["sf_index"] = sf_index
    return fields


def stimulus(rng, kind, size):
    if kind == "random_full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(size)]
    if kind == "random_small":
        return [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(size)]
    if kind == "diagonal_full":
        return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(size)]
    if kind == "constant_negative":
        return [(-32768, -32768)] * size
    if kind == "impulse":
        position = rng.randrange(size)
        return [(30000, -20000) if n == position else (0, 0) for n in range(size)]
    if kind == "tone":
        bin_index = rng.randrange(size) + rng.random()
        amplitude = rng.uniform(2000, 30000)
        points = []
        for n in range(size):
            value = amplitude * cmath.exp(2j * cmath.pi * bin_index * n / size)
            points.append((fft_model.saturate16(round(value.real) + rng.randint(-50, 50)),
                           fft_model.saturate16(round(value.imag) + rng.randint(-50, 50))))
        return points
    if kind.startswith("saturating"):
        return saturating(rng, size, int(kind.split("_")[1]))
    raise ValueError(kind)


def rotate_quarter(point, turns):
    re, im = point
    for _ in range(turns % 4):
        re, im = -im, re
    return re, im


def saturating(rng, size, stage):
    """Corner values turning by quarter circles, so that stage `stage` meets 45 degree twiddles at full scale."""
    stride = size >> (stage + 1)
    points = [None] * size
    for offset in range(stride):
        corners = [(rng.choice((-32767, 32767)), rng.choice((-32767, 32767))) for _ in range(2)]
        direction = rng.choice((1, -1))
        for q in range(2 << stage):
            points[offset + q * stride] = rotate_quarter(corners[q % 2], direction * (q // 2))
    return points


def float_check(points, spectrum, sf):
    """Largest and root-mean-square error against a floating-point DFT scaled by 1/N."""
    size = 1 << sf
    worst = 0.0
    squares = 0.0
    bins = range(0, size, 3 if sf == 10 else 1)
    for k in bins:
        total = sum(complex(*points[n]) * cmath.exp(-2j * cmath.pi * n * k / size) for n in range(size))
        error = abs(total / size - complex(*spectrum[k]))
        worst = max(worst, error)
        squares += error * error
    return worst, (squares / len(bins)) ** 0.5


def word32(point):
    re, im = point
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def main():
    parser = argparse.ArgumentParser(description="Write jobs, input points and expected spectra.")
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--random-jobs", type=int, default=60)
    args = parser.parse_args()
    args.output.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    kinds = ["random_full", "random_small", "tone", "diagonal_full", "impulse"]
    sequence = list(SEQUENCE)
    for _ in range(args.random_jobs):
        sf_index = rng.randrange(4)
        kind = rng.choice(kinds + [f"saturating_{rng.randint(2, sf_index + 6)}"])
        delay = rng.choice((0, 0, 0, rng.randint(1, 40), rng.randint(100, 3000)))
        gap_percent = rng.choice((0, 0, rng.randint(1, 60)))
        sequence.append((sf_index, kind, delay, gap_percent, rng.randint(1, 6)))

    job_lines = []
    drive_lines = []
    point_lines = []
    expected_lines = []
    for sf_index, kind, delay, gap_percent, longest_gap in sequence:
        sf = sf_index + 7
        points = stimulus(rng, kind, 1 << sf)
        saturations = fft_model.SaturationCount()
        spectrum = fft_model.fft(points, sf, saturations)
        # Rounding leaves about 1 LSB rms; a wrong twiddle, order or scale leaves far more.
        if kind in ("random_small", "impulse"):
            worst, rms = float_check(points, spectrum, sf)
            if worst > 6.0 or rms > 1.5:
                print(f"model differs from a floating-point DFT by {worst:.2f} (rms {rms:.2f}) at N = {1 << sf}",
                      file=sys.stderr)
                return 1
        job_lines.append(f"{pack_job(random_job(rng, sf_index)):032x}")
        drive_lines.append(f"{(gap_percent << 24) | (longest_gap << 16) | delay:08x}")
        point_lines.extend(f"{word32(point):08x}" for point in points)
        for low, high in fft_model.output_pairs(spectrum):
            expected_lines.append(f"{word32(low):08x}{word32(high):08x}")
        print(f"job {len(job_lines) - 1}: N = {1 << sf:4d} {kind:17s} saturations {saturations.count}")

    (args.output / "jobs.memh").write_text("\n".join(job_lines) + "\n")
    (args.output / "drive.memh").write_text("\n".join(drive_lines) + "\n")
    (args.output / "points.memh").write_text("\n".join(point_lines) + "\n")
    (args.output / "expected.memh").write_text("\n".join(expected_lines) + "\n")
    (args.output / "count.memh").write_text(f"{len(job_lines):08x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
