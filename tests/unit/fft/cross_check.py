#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
from lapwing import fft as model_fft  # noqa: E402


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def split(word):
    return signed16(word >> 16), signed16(word & 0xFFFF)


def main():
    parser = argparse.ArgumentParser(description="Compare golden spectra with the receiver model.")
    parser.add_argument("vectors", type=Path)
    args = parser.parse_args()

    jobs = [int(line, 16) for line in (args.vectors / "jobs.memh").read_text().split()]
    points = [int(line, 16) for line in (args.vectors / "points.memh").read_text().split()]
    expected = [int(line, 16) for line in (args.vectors / "expected.memh").read_text().split()]

    point_base = 0
    pair_base = 0
    differences = 0
    for number, job in enumerate(jobs):
        sf = ((job >> 105) & 3) + 7
        size = 1 << sf
        values = [split(word) for word in points[point_base:point_base + size]]
        real, imag = model_fft.fft([v[0] for v in values], [v[1] for v in values], sf)
        for k in range(size // 2):
            low = split(expected[pair_base + k] >> 32)
            high = split(expected[pair_base + k] & 0xFFFFFFFF)
            if low != (int(real[k]), int(imag[k])) or high != (int(real[k + size // 2]), int(imag[k + size // 2])):
                differences += 1
                if differences <= 10:
                    print(f"job {number} bin {k}: bench {low} {high}, model "
                          f"({real[k]}, {imag[k]}) ({real[k + size // 2]}, {imag[k + size // 2]})")
        point_base += size
        pair_base += size // 2

    print(f"{len(jobs)} jobs, {pair_base} output pairs, {differences} differences from the receiver model")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
