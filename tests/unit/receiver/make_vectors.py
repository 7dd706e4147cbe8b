#!/usr/bin/env python3
"""Write the receiver-control bench vectors from the reference model."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from lapwing import modulator, receiver  # noqa: E402

CHANNEL = 1

PACKETS = [
    # sf, cr, length, start, cfo_bins, drift_ppm
    (7, 2, 6, 1000.3, 5.2, 15.0),
    (10, 1, 2, 1500.2, 60.4, 20.0),
    (8, 4, 4, 2600.7, -11.3, -10.0),
    (9, 3, 3, 9000.5, -20.0, 5.0),
    (7, 4, 1, 30500.6, -15.9, -20.0),
]


def build(seed):
    rng = np.random.default_rng(seed)
    packets = []
    for sf, cr, length, start, cfo, ppm in PACKETS:
        data = [int(b) for b in rng.integers(0, 256, length)]
        packets.append({"sf": sf, "symbols": modulator.packet_symbols(sf, cr, data),
                        "start": start, "cfo_bins": cfo, "drift_ppm": ppm,
                        "amplitude": 64.0, "phase": rng.random(), "data": data})
    end = max(p["start"] + modulator.packet_length_samples(p) for p in packets)
    total = (int(end) + 3000) & ~3
    samples_i, samples_q = modulator.channel_stream(total, packets, 4.0, rng)
    rx = receiver.Receiver({CHANNEL: (samples_i, samples_q, 250e3)}, keep_trace=True)
    records = rx.run()
    return total, rx, records, packets


def hex16(value):
    return f"{int(value) & 0xFFFF:04x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    total, rx, records, packets = build(args.seed)
    sent = sorted(tuple(p["data"]) for p in packets)
    decoded = sorted(tuple(r.data) for r in records if r.status == 0)
    if sent != decoded:
        sys.exit("model did not decode every packet of the bench scenario")

    jobs = out / "jobs.hex"
    blocks = out / "blocks.hex"
    headers = out / "headers.hex"
    counts = {"job": 0, "block": 0, "header": 0}
    with open(jobs, "w") as job_file, open(blocks, "w") as block_file, \
            open(headers, "w") as header_file:
        for entry in rx.journal:
            kind = entry[0]
            counts[kind] += 1
            if kind == "job":
                _, job, (real, imag) = entry
                points = 1 << (job["sf_index"] + 7)
                fields = [job["demod"], job["tag"], job["channel"], job["sf_index"],
                          job["up_reference"], job["start"] & 0xFFFFFFFF, job["start_frac"],
                          job["freq"] & 0xFFFFFF, job["drift"] & 0xFFFFFF]
                job_file.write(" ".join(f"{v:x}" for v in fields) + "\n")
                half = points // 2
                for k in range(half):
                    job_file.write(f"{hex16(real[k])} {hex16(imag[k])} "
                                   f"{hex16(real[k + half])} {hex16(imag[k + half])}\n")
            elif kind == "block":
                _, context, block_kind, symbols, timestamp, level, channel, sf = entry
                packed = 0
                for j, value in enumerate(symbols):
                    packed |= (value & 0x3FF) << (10 * j)
                block_file.write(f"{context:x} {block_kind:x} {channel:x} {sf - 7:x} {level:x} "
                                 f"{timestamp:x} {packed:020x}\n")
            else:
                _, context, ok, blocks_count, cr = entry
                header_file.write(f"{context:x} {int(ok):x} {blocks_count:x} {cr:x}\n")

    (out / "config.hex").write_text(f"{CHANNEL:x} {total:x}\n")
    print(f"{total} samples, {counts['job']} jobs, {counts['block']} blocks, "
          f"{counts['header']} headers, {len(records)} records")


if __name__ == "__main__":
    main()
