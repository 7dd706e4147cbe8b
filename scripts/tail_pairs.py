#!/usr/bin/env python3
"""Decodes pairs of packets in which a packet follows a preamble-like tail on its channel and SF.

Packet A has an empty payload with CRC, so its one payload block ends in upchirps of value 0
that look like a preamble. Packet B follows a whole number of symbols after A's end, within a
few samples of A's symbol grid in timing less frequency offset, so that the run of matching
windows goes on from A's tail into B's preamble. Each pair passes when A and B are each
recorded exactly once; a packet lost or recorded twice fails the run.

--random N draws N pairs at SF7 to SF10 (CR of A 1 to 4, gap 0 to 2 symbols, B within
--spread samples of the grid, offsets within N/8 bins, noise 0 or 2 LSB rms). --grid runs
every SF7 point of B from -3.5 to +3.5 samples off the grid in steps of 1/8, at four offsets,
A at CR 1 and 3, gaps of 0 and 1 symbol, without noise and with 2 LSB rms.
"""

import argparse
import multiprocessing
import sys
import time
from pathlib import Path

MODEL = Path(__file__).resolve().parent.parent / "model"

AMPLITUDE = 90.0
FIRST_START = 401
GRID_OFFSETS_BINS = (-5.4, -1.7, 2.3, 9.6)


def setup(model):
    sys.path.insert(0, str(model))


def run_pair(task):
    from lapwing import case as cases, modulator
    number, sf, cr_a, gap, delta, cfo, noise = task
    points = 1 << sf
    packet_a = {"channel": 0, "sf": sf, "cr": cr_a, "payload": "", "start": FIRST_START,
                "amplitude": AMPLITUDE, "phase": 0.1}
    symbols = modulator.packet_symbols(sf, cr_a, [], 1, 0x12)
    end_a = FIRST_START + modulator.packet_length_samples({"sf": sf, "symbols": symbols})
    start_b = end_a + gap * points + cfo + delta
    packet_b = {"channel": 0, "sf": sf, "cr": 2, "payload": "010203040506", "start": start_b,
                "cfo_bins": cfo, "amplitude": AMPLITUDE, "phase": 0.3}
    case = {"seed": number, "sf_enable": 1 << (sf - 7),
            "channels": [{"channel": 0, "rate_khz": 500, "noise": noise}],
            "packets": [packet_a, packet_b]}
    streams, sent = cases.build_streams(case)
    _, records = cases.run_receiver(case, streams)
    problems = cases.compare_with_sent(records, sent)
    lost = sum("not decoded" in line for line in problems)
    twice = sum("recorded" in line for line in problems)
    return task, lost, twice


def random_tasks(count, spread, seed):
    import numpy as np
    rng = np.random.default_rng(seed)
    tasks = []
    for number in range(count):
        sf = int(rng.integers(7, 11))
        limit = (1 << sf) / 8
        tasks.append((number, sf, int(rng.integers(1, 5)), int(rng.integers(0, 3)),
                      float(rng.uniform(-spread, spread)), float(rng.uniform(-limit, limit)),
                      float(rng.choice([0.0, 2.0]))))
    return tasks


def grid_tasks():
    tasks = []
    number = 0
    for noise in (0.0, 2.0):
        for cr_a in (1, 3):
            for gap in (0, 1):
                for cfo in GRID_OFFSETS_BINS:
                    for step in range(-28, 29):
                        tasks.append((number, 7, cr_a, gap, step / 8, cfo, noise))
                        number += 1
    return tasks


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--random", type=int, metavar="N", help="number of random pairs")
    parser.add_argument("--grid", action="store_true", help="run the SF7 grid")
    parser.add_argument("--spread", type=float, default=3.0,
                        help="largest distance of B from A's grid in samples (default 3)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--processes", type=int, default=6)
    parser.add_argument("--model", type=Path, default=MODEL,
                        help="folder of the model package (default the project's)")
    arguments = parser.parse_args()
    if not arguments.random and not arguments.grid:
        parser.error("give --random N, --grid or both")

    runs = []
    if arguments.random:
        runs.append((f"{arguments.random} random pairs",
                     random_tasks(arguments.random, arguments.spread, arguments.seed)))
    if arguments.grid:
        runs.append(("SF7 grid", grid_tasks()))
    failed = False
    for name, tasks in runs:
        began = time.monotonic()
        try:
            with multiprocessing.Pool(arguments.processes, setup, (arguments.model,)) as pool:
                results = pool.map(run_pair, tasks, chunksize=4)
        except Exception as error:
            print(f"FAIL {name}: run did not complete: {error}")
            return 1
        for (number, sf, cr_a, gap, delta, cfo, noise), lost, twice in results:
            if lost or twice:
                print(f"pair {number}: SF{sf} A CR {cr_a}, gap {gap}, B {delta:+.3f} samples off "
                      f"the grid, offset {cfo:+.3f} bins, noise {noise:g}: {lost} lost, "
                      f"{twice} recorded twice")
        lost = sum(result[1] for result in results)
        twice = sum(result[2] for result in results)
        for label, noisy in (("no noise", False), ("noise", True)):
            part = [r for r in results if (r[0][6] > 0) == noisy]
            print(f"{name}, {label}: {len(part)} pairs, {sum(r[1] for r in part)} packets lost, "
                  f"{sum(r[2] for r in part)} recorded twice")
        print(f"{name}: {len(results)} pairs in {time.monotonic() - began:.0f} s, "
              f"{lost} packets lost, {twice} recorded twice")
        failed |= bool(lost or twice)
    print("FAIL packets lost or recorded twice" if failed else "PASS every packet recorded once")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
