#!/usr/bin/env python3
"""Decodes random packets with timing, frequency and clock offsets at falling in-band SNR, per SF."""

import argparse
import concurrent.futures
import importlib
import re
import sys
import time
import traceback
from pathlib import Path

import numpy as np

REPOSITORY_MODEL = Path(__file__).resolve().parent.parent / "model"
SPREADING_FACTORS = range(7, 11)
RATE_KHZ = 500
LENGTH_BYTES = 8
DRIFT_LIMIT_PPM = 20.0
FIRST_SYMBOL = 4
HOLD_FRACTION = 0.8

# Highest and lowest SNR in dB of each SF, stepped down by 1 dB
SNR_RANGE_DB = {7: (-2, -8), 8: (-5, -11), 9: (-8, -14), 10: (-11, -17)}

cases = None


def load_model(path):
    global cases
    sys.path.insert(0, str(path))
    cases = importlib.import_module("lapwing.case")


def sync_word(text):
    value = int(text, 0)
    if not 0x10 <= value <= 0xFF:
        raise argparse.ArgumentTypeError(f"{text} is not a sync word with a non-zero upper nibble")
    return value


def seed_of(sf, snr, number):
    # The seed leaves out the packet count, so a longer run repeats the packets of a shorter one
    return np.random.SeedSequence([sf, snr + 100, number])


def packet_case(sf, snr, number, word=0x12):
    rng = np.random.default_rng(seed_of(sf, snr, number))
    points = 1 << sf
    packet = {"channel": 0, "sf": sf, "cr": int(rng.integers(1, 5)), "crc": True,
              "length": LENGTH_BYTES,
              "start": FIRST_SYMBOL * points + float(rng.uniform(0, points)),
              "cfo_bins": float(rng.uniform(-points / 8, points / 8)),
              "drift_ppm": float(rng.uniform(-DRIFT_LIMIT_PPM, DRIFT_LIMIT_PPM)),
              "snr_db": float(snr)}
    channel = {"channel": 0, "rate_khz": RATE_KHZ, "noise": 64.0 / 10 ** (snr / 20)}
    return {"seed": int(rng.integers(1 << 32)), "sync_word": word, "channels": [channel],
            "packets": [packet]}


def decode(task):
    sf, snr, number, word = task
    try:
        case = packet_case(sf, snr, number, word)
        streams, sent = cases.build_streams(case)
        samples_i, samples_q, _ = streams[0]
        clipped = float(np.mean((np.abs(samples_i + 0.5) > 127) | (np.abs(samples_q + 0.5) > 127)))
        rx, records = cases.run_receiver(case, streams)
        problems = cases.compare_with_sent(records, sent)
        repeated = [int(match.group(1)) for match in
                    (re.fullmatch(r".* recorded (\d+) times", line) for line in problems) if match]
        return {"task": task, "decoded": not problems, "copies": max(repeated, default=0),
                "synced": rx.counters["sync_words"] > 0, "clipped": clipped, "error": None}
    except Exception:
        return {"task": task, "error": traceback.format_exc()}


def held_down_to(rows, needed):
    """Lowest SNR of the run of points from the top that decoded at least needed packets, with
    a flag set when the run reaches the bottom of the range."""
    lowest = None
    for snr, decoded in rows:
        if decoded < needed:
            return lowest, False
        lowest = snr
    return lowest, True


def limit_text(limit):
    snr, reached_bottom = limit
    if snr is None:
        return "none in range"
    return f"{snr} dB or lower (end of range)" if reached_bottom else f"{snr} dB"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sf", type=int, nargs="+", default=list(SPREADING_FACTORS))
    parser.add_argument("--packets", type=int, default=5, help="random packets per point")
    parser.add_argument("--sync-word", type=sync_word, default=0x12,
                        help="sync word, hex like 0x5A (default 0x12)")
    parser.add_argument("--processes", type=int, default=4, help="at most 6")
    parser.add_argument("--model", type=Path, default=REPOSITORY_MODEL,
                        help="folder that holds the lapwing package (default the repository's)")
    arguments = parser.parse_args()

    # INPUT CHECKS
    bad_sf = [sf for sf in arguments.sf if sf not in SPREADING_FACTORS]
    if bad_sf:
        print(f"FAIL SF {bad_sf} outside 7 to 10")
        return 1
    if arguments.packets < 1:
        print("FAIL --packets must be at least 1")
        return 1
    if not (arguments.model / "lapwing" / "case.py").is_file():
        print(f"FAIL no lapwing/case.py under {arguments.model}")
        return 1
    processes = max(1, min(arguments.processes, 6))
    model = arguments.model.resolve()
    load_model(model)

    print(f"model {Path(cases.__file__).parent}")
    print(f"one {LENGTH_BYTES}-byte packet per run, CRC on, CR 1 to 4, start fraction random, "
          f"offset within +-N/8 bins, sample clock within +-{DRIFT_LIMIT_PPM:g} ppm, "
          f"{RATE_KHZ} kHz channel, in-band SNR with noise rms 64 / 10^(SNR/20) LSB "
          f"and amplitude 64, sync word 0x{arguments.sync_word:02X}")

    # DECODE
    crashed = []
    repeated = []
    summary = []
    for sf in arguments.sf:
        top, bottom = SNR_RANGE_DB[sf]
        levels = list(range(top, bottom - 1, -1))
        tasks = [(sf, snr, number, arguments.sync_word)
                 for snr in levels for number in range(arguments.packets)]
        began = time.monotonic()
        # A worker that dies outright breaks the pool, which ends the run instead of waiting on a lost task
        try:
            with concurrent.futures.ProcessPoolExecutor(processes, initializer=load_model,
                                                        initargs=(model,)) as pool:
                results = list(pool.map(decode, tasks))
        except Exception as error:
            print(f"FAIL SF{sf} run did not complete: {type(error).__name__} {error}")
            return 1
        elapsed = time.monotonic() - began

        failures = [result for result in results if result["error"]]
        crashed.extend(failures)
        repeated.extend(result for result in results if not result["error"] and result["copies"])
        rows = []
        print(f"\nSF{sf}, {arguments.packets} packets per point, {elapsed:.0f} s")
        print(f"{'SNR dB':>6} {'packets':>7} {'decoded':>7} {'twice':>7} {'no sync':>7} "
              f"{'clipped %':>9} {'crashed':>7}")
        for snr in levels:
            point = [result for result in results if result["task"][1] == snr]
            good = [result for result in point if not result["error"]]
            decoded = sum(result["decoded"] for result in good)
            twice = sum(result["copies"] > 0 for result in good)
            unsynced = sum(not result["synced"] for result in good)
            clipped = 100 * np.mean([result["clipped"] for result in good]) if good else float("nan")
            rows.append((snr, decoded))
            print(f"{snr:6d} {len(point):7d} {decoded:7d} {twice:7d} {unsynced:7d} {clipped:9.1f} "
                  f"{len(point) - len(good):7d}")

        needed = int(np.ceil(HOLD_FRACTION * arguments.packets))
        every = held_down_to(rows, arguments.packets)
        most = held_down_to(rows, needed)
        print(f"every packet down to {limit_text(every)}")
        print(f"at least {needed} of {arguments.packets} down to {limit_text(most)}")
        summary.append((sf, every, most, elapsed))

    print(f"\nsync word 0x{arguments.sync_word:02X}")
    print(f"{'SF':4} {'all decoded':>30} {f'{HOLD_FRACTION:.0%} decoded':>30} {'time s':>7}")
    for sf, every, most, elapsed in summary:
        print(f"SF{sf:<2} {limit_text(every):>30} {limit_text(most):>30} {elapsed:7.0f}")

    # A packet recorded twice is a receiver fault at any SNR, so it fails the run
    for result in repeated:
        sf, snr, number, word = result["task"]
        packet = packet_case(sf, snr, number, word)["packets"][0]
        print(f"recorded {result['copies']} times: SF{sf} {snr} dB packet {number}, CR {packet['cr']}, "
              f"start {packet['start']:.3f}, offset {packet['cfo_bins']:+.3f} bins, "
              f"clock {packet['drift_ppm']:+.2f} ppm")

    if crashed:
        for result in crashed[:3]:
            print(f"\ntask SF{result['task'][0]} {result['task'][1]} dB packet {result['task'][2]}:")
            print(result["error"].rstrip())
        print(f"FAIL {len(crashed)} tasks crashed")
    if repeated:
        print(f"FAIL {len(repeated)} packets recorded more than once")
    if crashed or repeated:
        return 1
    print("every task ran, no packet recorded more than once")
    return 0


if __name__ == "__main__":
    sys.exit(main())
