#!/usr/bin/env python3
"""Decodes noise-free packets under every allowed sync word, at random and at half-bin frequency
offsets, and lists the packets that are lost, damaged or recorded more than once."""

import argparse
import multiprocessing
import sys
import time
from pathlib import Path

import numpy as np

MODEL = Path(__file__).resolve().parent.parent / "model"

FIRST_SYMBOL = 4
LENGTH_BYTES = 8
RATE_KHZ = 500
MODES = ("uniform", "half")
LISTED_LINES = 40
STATUS_NAMES = {0: "good CRC, wrong bytes", 1: "CRC error", 2: "timeout", 3: "aborted"}

# Sync words with a non-zero upper nibble
ALLOWED_WORDS = range(0x10, 0x100)


def setup(model):
    sys.path.insert(0, str(model))


def packet_case(mode, sf, word, number, amplitude):
    rng = np.random.default_rng(np.random.SeedSequence([MODES.index(mode), sf, word, number]))
    points = 1 << sf
    limit = points // 8
    if mode == "uniform":
        cfo = float(rng.uniform(-limit, limit))
    else:
        cfo = int(rng.integers(-limit, limit)) + 0.5
    packet = {"channel": 0, "sf": sf, "cr": int(rng.integers(1, 5)), "crc": True,
              "length": LENGTH_BYTES, "start": FIRST_SYMBOL * points + float(rng.random()),
              "cfo_bins": cfo, "phase": float(rng.random()), "amplitude": amplitude}
    return {"seed": int(rng.integers(1 << 32)), "sync_word": word, "sf_enable": 1 << (sf - 7),
            "channels": [{"channel": 0, "rate_khz": RATE_KHZ}], "packets": [packet]}


def problem_text(problems, records, data):
    """What went wrong with the packet, or an empty string when it came out once intact."""
    good = sum(1 for record in records if record.status == 0 and record.data == data)
    others = [record for record in records if not (record.status == 0 and record.data == data)]
    if not problems and not others:
        return ""
    if good == 0:
        text = "not decoded"
    elif good == 1:
        text = "decoded once"
    else:
        text = f"decoded {good} times"
    if others:
        names = ", ".join(STATUS_NAMES.get(record.status, f"status {record.status}")
                          for record in others)
        text += f", other records: {names}"
    elif not records:
        text += ", no record"
    return text


def decode(task):
    from lapwing import case as cases
    mode, sf, word, number, amplitude = task
    case = packet_case(mode, sf, word, number, amplitude)
    streams, sent = cases.build_streams(case)
    rx, records = cases.run_receiver(case, streams)
    problems = cases.compare_with_sent(records, sent)
    problem = problem_text(problems, records, sent[0][0]["data"])
    if problem and not records:
        counters = rx.counters
        problem += f" ({counters['detections']} detections, {counters['sync_words']} sync words)"
    return task, problem


def word_value(text):
    value = int(text, 0)
    if value not in ALLOWED_WORDS:
        raise argparse.ArgumentTypeError(f"{text} is not a sync word with a non-zero upper nibble")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sync-word", type=word_value, nargs="+", default=list(ALLOWED_WORDS),
                        help="sync words, hex like 0x5A (default every word 0x10 to 0xFF)")
    parser.add_argument("--sf", type=int, nargs="+", choices=range(7, 11), default=[7, 8, 9, 10])
    parser.add_argument("--mode", nargs="+", choices=MODES, default=list(MODES),
                        help="offset within +-N/8 bins (uniform) or at k + 0.5 bins (half)")
    parser.add_argument("--packets", type=int, default=6, help="packets per SF and sync word")
    parser.add_argument("--amplitude", type=float, default=64.0)
    parser.add_argument("--processes", type=int, default=6)
    parser.add_argument("--model", type=Path, default=MODEL,
                        help="folder of the model package (default the project's)")
    arguments = parser.parse_args()
    if arguments.packets < 1:
        print("FAIL --packets must be at least 1")
        return 1
    if not (arguments.model / "lapwing" / "case.py").is_file():
        print(f"FAIL no lapwing/case.py under {arguments.model}")
        return 1
    model = arguments.model.resolve()
    words = sorted(set(arguments.sync_word))
    print(f"model {model / 'lapwing'}")
    print(f"{len(words)} sync words, {arguments.packets} packets per SF and word, one "
          f"{LENGTH_BYTES}-byte packet per run, CRC on, CR 1 to 4, start fraction and phase "
          f"random, {RATE_KHZ} kHz channel, no noise, amplitude {arguments.amplitude:g}")
    if len(words) <= 8:
        print("sync words " + " ".join(f"0x{word:02X}" for word in words))

    # DECODE
    summary = []
    wrong = []
    for mode in arguments.mode:
        for sf in arguments.sf:
            tasks = [(mode, sf, word, number, arguments.amplitude)
                     for word in words for number in range(arguments.packets)]
            began = time.monotonic()
            try:
                with multiprocessing.Pool(min(arguments.processes, 6), setup, (model,)) as pool:
                    results = pool.map(decode, tasks, chunksize=4)
            except Exception as error:
                print(f"FAIL {mode} SF{sf} run did not complete: {type(error).__name__} {error}")
                return 1
            elapsed = time.monotonic() - began
            bad = [(task, problem) for task, problem in results if problem]
            bad_words = {task[2] for task, _ in bad}
            per_word = {word: sum(1 for task, _ in bad if task[2] == word) for word in words}
            summary.append((mode, sf, len(results), len(bad), len(bad_words), elapsed, per_word))
            wrong.extend(bad)

    # WRONG PACKETS
    # The list is shared out between offset modes and SFs, so that a rare failure at a high SF
    # is not hidden behind the many at SF7
    share = max(1, LISTED_LINES // len(summary))
    listed = 0
    for mode, sf, *_ in summary:
        group = [item for item in wrong if item[0][:2] == (mode, sf)]
        for (_, _, word, number, amplitude), problem in group[:share]:
            packet = packet_case(mode, sf, word, number, amplitude)["packets"][0]
            print(f"0x{word:02X} SF{sf} {mode} packet {number}: CR {packet['cr']}, "
                  f"start {packet['start']:.3f}, offset {packet['cfo_bins']:+.3f} bins, "
                  f"phase {packet['phase']:.3f}: {problem}")
            listed += 1
    if len(wrong) > listed:
        print(f"... {len(wrong) - listed} more wrong packets not listed")

    # SUMMARY
    print(f"{'offset':8} {'SF':4} {'packets':>7} {'wrong':>6} {'words':>6} {'time s':>7}")
    for mode, sf, packets, bad, bad_words, elapsed, _ in summary:
        print(f"{mode:8} SF{sf:<2} {packets:7d} {bad:6d} {bad_words:6d} {elapsed:7.0f}")
    print("(words: sync words with at least one wrong packet)")

    # PER SYNC WORD
    if len(words) <= 8:
        print(f"{'offset':8} {'SF':4} " + " ".join(f"{f'0x{word:02X}':>6}" for word in words)
              + f"   wrong of {arguments.packets} a word")
        for mode, sf, *_, per_word in summary:
            print(f"{mode:8} SF{sf:<2} " + " ".join(f"{per_word[word]:6d}" for word in words))
    if wrong:
        print(f"FAIL {len(wrong)} packets not recorded exactly once intact")
        return 1
    print("PASS every packet recorded exactly once intact")
    return 0


if __name__ == "__main__":
    sys.exit(main())
