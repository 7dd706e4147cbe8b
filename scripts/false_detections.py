#!/usr/bin/env python3
"""Detections of the reference model's receiver in white noise on one 500 kHz channel, per noise level and SF."""

import argparse
import multiprocessing
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from lapwing import modulator, peak, receiver  # noqa: E402

RATE_HZ = 500e3
SPREADING_FACTORS = range(7, 11)


class CountingReceiver(receiver.Receiver):
    """Receiver that keeps the detection figures of each SF apart."""

    def __init__(self, streams):
        super().__init__(streams, sf_enable=0xF)
        self.tally = {sf: {"windows": 0, "passing": 0, "peak_to_mean": 0.0, "detections": 0,
                           "contexts_taken": 0, "records": 0} for sf in SPREADING_FACTORS}

    def _detection(self, time, channel, sf, window_start, result):
        tally = self.tally[sf]
        tally["windows"] += 1
        tally["passing"] += peak.above_threshold(result, sf)
        ratio = (result["magnitude"] << sf) / max(1, result["sum"])
        tally["peak_to_mean"] = max(tally["peak_to_mean"], ratio)
        before = dict(self.counters)
        super()._detection(time, channel, sf, window_start, result)
        for name in ("detections", "contexts_taken"):
            tally[name] += self.counters[name] - before[name]


def measure(task):
    noise_rms, samples, seed, chirp_amplitude = task
    rng = np.random.default_rng(seed)

    # Upchirps of value 0 at SF7 over the whole stream make a bad input for the check
    packets = []
    if chirp_amplitude:
        packets.append({"sf": 7, "symbols": [("up", 0)] * (samples >> 7), "start": 0.0,
                        "amplitude": chirp_amplitude})
    samples_i, samples_q = modulator.channel_stream(samples, packets, noise_rms, rng)
    clipped = np.mean((np.abs(samples_i + 0.5) > 127) | (np.abs(samples_q + 0.5) > 127))

    rx = CountingReceiver({0: (samples_i, samples_q, RATE_HZ)})
    records = rx.run()
    for record in records:
        rx.tally[record.sf]["records"] += 1

    ring_end = samples & ~3
    for sf in SPREADING_FACTORS:
        expected = (ring_end - receiver.READY_MARGIN) // (1 << sf) - 1
        if expected < 1 or rx.tally[sf]["windows"] != expected:
            raise RuntimeError(f"{noise_rms} LSB: SF{sf} ran {rx.tally[sf]['windows']} "
                               f"of {max(0, expected)} windows")
    return noise_rms, clipped, rx.tally, rx.counters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", type=float, nargs="+", default=[6.0, 19.0, 60.0],
                        help="complex noise rms in LSB (default 6 19 60)")
    parser.add_argument("--samples", type=int, default=400000, help="samples per level")
    parser.add_argument("--seed", type=int, default=1, help="seed of the first level, then +1")
    parser.add_argument("--max-detections", type=int, default=0,
                        help="fail when a level sees more detections (default 0)")
    parser.add_argument("--upchirps", type=float, default=0.0, metavar="AMPLITUDE",
                        help="add SF7 upchirps of this amplitude to the noise")
    parser.add_argument("--processes", type=int, default=6)
    arguments = parser.parse_args()

    began = time.monotonic()
    tasks = [(level, arguments.samples, arguments.seed + number, arguments.upchirps)
             for number, level in enumerate(arguments.levels)]
    try:
        with multiprocessing.Pool(min(arguments.processes, 6, len(tasks))) as pool:
            results = pool.map(measure, tasks)
    except Exception as error:
        print(f"FAIL run did not complete: {error}")
        return 1
    elapsed = time.monotonic() - began

    print(f"{arguments.samples} samples a level at {RATE_HZ / 1e3:.0f} kHz, SF7 to SF10 enabled, "
          f"threshold peak/mean > {1 << peak.THRESHOLD_SHIFT}")
    print(f"{'rms LSB':>7} {'clipped':>8} {'SF':>3} {'windows':>8} {'passing':>8} "
          f"{'max peak/mean':>13} {'detect':>7} {'contexts':>8} {'records':>7}")
    failed = False
    for noise_rms, clipped, tally, counters in results:
        for sf in SPREADING_FACTORS:
            figures = tally[sf]
            print(f"{noise_rms:7.1f} {clipped:8.3%} {sf:3d} {figures['windows']:8d} "
                  f"{figures['passing']:8d} {figures['peak_to_mean']:13.2f} "
                  f"{figures['detections']:7d} {figures['contexts_taken']:8d} {figures['records']:7d}")
        detections = counters["detections"]
        if detections > arguments.max_detections:
            print(f"FAIL {noise_rms} LSB rms: {detections} detections, limit {arguments.max_detections}")
            failed = True
    print(f"run time {elapsed:.1f} s")
    if not failed:
        print(f"PASS at most {arguments.max_detections} detections a level")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
