#!/usr/bin/env python3
"""Decodes one packet at every point of a grid of start times and frequency offsets and lists the
packets lost or recorded more than once."""

import argparse
import multiprocessing
import re
import sys
import time
from pathlib import Path

MODEL = Path(__file__).resolve().parent.parent / "model"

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


def sync_word(text):
    value = int(text, 0)
    if not 0x10 <= value <= 0xFF:
        raise argparse.ArgumentTypeError(f"{text} is not a sync word with a non-zero upper nibble")
    return value


def setup(model):
    sys.path.insert(0, str(model))


def copies_of_packet(problems):
    """Intact records of the one packet sent, from the comparison's lines. A line that is
    neither a lost nor a repeated packet counts as lost, so that it fails the run."""
    if not problems:
        return 1
    repeated = re.fullmatch(r".* recorded (\d+) times", problems[0])
    return int(repeated.group(1)) if len(problems) == 1 and repeated else 0


def decode(task):
    from lapwing import case as cases
    number, sf, start, cfo, phase, snr, word = task
    packet = {"channel": 0, "sf": sf, "cr": 1, "crc": True, "length": 4, "start": start,
              "cfo_bins": cfo}
    channel = {"channel": 0, "rate_khz": 500}
    if phase is not None:
        packet["phase"] = phase
    if snr is not None:
        channel["noise"] = 64.0 / 10 ** (snr / 20)
        packet["snr_db"] = snr
    case = {"seed": number, "sync_word": word, "channels": [channel], "packets": [packet]}
    streams, sent = cases.build_streams(case)
    rx, records = cases.run_receiver(case, streams)
    copies = copies_of_packet(cases.compare_with_sent(records, sent))
    phase = sent[0][0]["phase"]
    return (sf, start, cfo, phase, copies, rx.counters["detections"], rx.counters["sync_words"],
            len(records) - copies, rx.counters.get("contexts_discarded", 0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sf", type=int, nargs="+", choices=range(7, 11), default=[7, 8, 9, 10])
    parser.add_argument("--snr", type=float, help="in-band SNR in dB (default no noise)")
    parser.add_argument("--sync-word", type=sync_word, default=0x12,
                        help="sync word, hex like 0x5A (default 0x12)")
    parser.add_argument("--processes", type=int, default=6)
    parser.add_argument("--model", type=Path, default=MODEL,
                        help="folder of the model package (default the project's)")
    arguments = parser.parse_args()
    if not (arguments.model / "lapwing" / "case.py").is_file():
        print(f"FAIL no lapwing/case.py under {arguments.model}")
        return 1
    model = arguments.model.resolve()
    print(f"model {model / 'lapwing'}")

    summary = []
    lost_total = 0
    repeated_total = 0
    for sf in arguments.sf:
        began = time.monotonic()
        tasks = [(number, sf, start, cfo, phase, arguments.snr, arguments.sync_word)
                 for number, (start, cfo, phase) in enumerate(grid(sf))]
        try:
            with multiprocessing.Pool(min(arguments.processes, 6), setup, (model,)) as pool:
                results = pool.map(decode, tasks, chunksize=8)
        except Exception as error:
            print(f"FAIL SF{sf} run did not complete: {error}")
            return 1
        elapsed = time.monotonic() - began

        # PACKETS LOST OR REPEATED
        points = 1 << sf
        for _, start, cfo, phase, copies, detections, sync_words, _, discarded in results:
            if copies == 1:
                continue
            offset = start - FIRST_SYMBOL * points
            outcome = "lost" if copies == 0 else f"recorded {copies} times"
            print(f"{outcome} SF{sf} start {start:.3f} ({offset:.3f} past {FIRST_SYMBOL * points}) "
                  f"offset {cfo:+.3f} bins phase {phase:.3f}: {detections} detections, "
                  f"{sync_words} sync words, {discarded} contexts discarded")

        lost = [result for result in results if result[4] == 0]
        repeated = [result for result in results if result[4] > 1]
        once = len(results) - len(lost) - len(repeated)
        unsynced = sum(1 for result in lost if result[6] == 0)
        others = sum(result[7] for result in results)
        summary.append(f"SF{sf:<2} {len(results):6d} {once:7d} {len(lost):5d} {len(repeated):6d} "
                       f"{unsynced:9d} {others:6d} {elapsed:7.0f}")
        lost_total += len(lost)
        repeated_total += len(repeated)

    snr = "no noise" if arguments.snr is None else f"{arguments.snr:g} dB SNR"
    print(f"one 4-byte packet, CR 1, CRC on, sync word 0x{arguments.sync_word:02X}, {snr}")
    print(f"{'SF':4} {'points':>6} {'once':>7} {'lost':>5} {'twice':>6} {'no sync':>9} "
          f"{'others':>6} {'time s':>7}")
    for line in summary:
        print(line)
    if lost_total or repeated_total:
        print(f"FAIL {lost_total} packets lost, {repeated_total} recorded more than once")
        return 1
    print("PASS every packet recorded once")
    return 0


if __name__ == "__main__":
    sys.exit(main())
