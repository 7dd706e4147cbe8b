#!/usr/bin/env python3
"""Decodes one packet at every point of a grid of start times and frequency offsets and lists the packets lost."""

import argparse
import multiprocessing
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from lapwing import case as cases  # noqa: E402

FRACTIONS = 16
OFFSETS = 8
STEPS_PER_SYMBOL = 64
FIRST_SYMBOL = 4

# Frequency offsets that lost packets in random tests, run at every start of their SF
EXTRA_OFFSETS_BINS = {7: [-11.586], 8: [-23.586]}

# A point that lost packets in random tests, run at eight phases
EXTRA_POINTS = {7: [(567.424, -11.586)]}


def grid(sf):
    """(start, offset in bins, phase or None) of every point of one SF."""
    points = 1 << sf
    step = points // STEPS_PER_SYMBOL
    limit = points / 8
    result = []
    for offset in range(0, points, points // OFFSETS):
        for fraction in range(FRACTIONS):
            start = FIRST_SYMBOL * points + offset + fraction / FRACTIONS

            # The dechirped preamble lands on a bin and then halfway between two
            for half in (0.0, 0.5):
                for m in range(-STEPS_PER_SYMBOL // 8, STEPS_PER_SYMBOL // 8 + 1):
                    cfo = m * step + fraction / FRACTIONS + half
                    if abs(cfo) <= limit:
                        result.append((start, cfo, None))
            for cfo in EXTRA_OFFSETS_BINS.get(sf, []):
                result.append((start, cfo, None))

        # Each extra offset again with the start fraction that puts its preamble on a bin
        for cfo in EXTRA_OFFSETS_BINS.get(sf, []):
            result.append((FIRST_SYMBOL * points + offset + cfo % 1, cfo, None))
    for start, cfo in EXTRA_POINTS.get(sf, []):
        result.extend((start, cfo, k / 8) for k in range(8))
    return result


def decode(task):
    number, sf, start, cfo, phase, snr = task
    packet = {"channel": 0, "sf": sf, "cr": 1, "crc": True, "length": 4, "start": start,
              "cfo_bins": cfo}
    channel = {"channel": 0, "rate_khz": 500}
    if phase is not None:
        packet["phase"] = phase
    if snr is not None:
        channel["noise"] = 64.0 / 10 ** (snr / 20)
        packet["snr_db"] = snr
    case = {"seed": number, "channels": [channel], "packets": [packet]}
    streams, sent = cases.build_streams(case)
    rx, records = cases.run_receiver(case, streams)
    lost = bool(cases.compare_with_sent(records, sent))
    phase = sent[0][0]["phase"]
    return (sf, start, cfo, phase, lost, rx.counters["detections"], rx.counters["sync_words"],
            len(records) - (not lost))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sf", type=int, nargs="+", choices=range(7, 11), default=[7, 8, 9, 10])
    parser.add_argument("--snr", type=float, help="in-band SNR in dB (default no noise)")
    parser.add_argument("--processes", type=int, default=6)
    arguments = parser.parse_args()

    summary = []
    failed = False
    for sf in arguments.sf:
        began = time.monotonic()
        tasks = [(number, sf, start, cfo, phase, arguments.snr)
                 for number, (start, cfo, phase) in enumerate(grid(sf))]
        try:
            with multiprocessing.Pool(min(arguments.processes, 6)) as pool:
                results = pool.map(decode, tasks, chunksize=8)
        except Exception as error:
            print(f"FAIL SF{sf} run did not complete: {error}")
            return 1
        elapsed = time.monotonic() - began

        points = 1 << sf
        lost = [result for result in results if result[4]]
        for _, start, cfo, phase, _, detections, sync_words, _ in lost:
            offset = start - FIRST_SYMBOL * points
            print(f"lost SF{sf} start {start:.3f} ({offset:.3f} past {FIRST_SYMBOL * points}) "
                  f"offset {cfo:+.3f} bins phase {phase:.3f}: {detections} detections, "
                  f"{sync_words} sync words")
        unsynced = sum(1 for result in lost if result[6] == 0)
        others = sum(result[7] for result in results)
        summary.append(f"SF{sf:<2} {len(results):6d} {len(results) - len(lost):7d} {len(lost):5d} "
                       f"{unsynced:9d} {others:6d} {elapsed:7.0f}")
        failed |= bool(lost)

    snr = "no noise" if arguments.snr is None else f"{arguments.snr:g} dB SNR"
    print(f"one 4-byte packet, CR 1, CRC on, {snr}")
    print(f"{'SF':4} {'points':>6} {'decoded':>7} {'lost':>5} {'no sync':>9} {'others':>6} {'time s':>7}")
    for line in summary:
        print(line)
    print("FAIL packets lost" if failed else "PASS every packet decoded")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
