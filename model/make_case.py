#!/usr/bin/env python3
"""Write a sample-bus stream and the expected packet records for a JSON case.

The case is a JSON object:

  seed           random seed of noise, phases and payloads (default 0)
  sync_word      SYNC_WORD value (default 0x12 = 18)
  channel_enable CHANNEL_ENABLE[3:0] (default 15)
  sf_enable      CHANNEL_ENABLE[11:8], detection enable of SF7..SF10 (default 15)
  num_contexts   contexts of the receiver (default 16)
  channels       list of {channel, rate_khz (125, 250 or 500), noise (complex rms
                 in LSB, default 0), length (samples, default: last packet + 4096)}
  packets        list of {channel, sf, cr (1..4), length (bytes) and seed, or
                 payload (hex string), crc (default true), start (sample index of
                 the first preamble chip, may be fractional), cfo_bins, drift_ppm,
                 amplitude (LSB, default 64) or snr_db (against the channel
                 noise), phase (cycles, default random)}

The bus file has one line per sample, gap_channel_IIQQ in hex: gap (16 bits)
is the number of idle sample-bus clocks before the I byte, the Q byte follows on
the next clock. The records file lists each expected record as its word count
followed by its words, one hex word a line, x for an undefined word, and ends
with a zero count. Records are in the order the model closes them.
"""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lapwing import case as cases  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case", help="JSON case description")
    parser.add_argument("--bus", required=True, help="output sample-bus file")
    parser.add_argument("--records", required=True, help="output expected-records file")
    parser.add_argument("--strict", action="store_true",
                        help="fail when a sent packet is not decoded by the model")
    args = parser.parse_args()

    with open(args.case) as handle:
        case = json.load(handle)
    source = Path(args.case).name
    streams, sent = cases.build_streams(case)
    cases.write_bus(args.bus, cases.bus_events(streams), source)
    rx, records = cases.run_receiver(case, streams)
    cases.write_expected(args.records, records, rx, source)

    missing = cases.compare_with_sent(records, sent)
    for line in missing:
        print(line, file=sys.stderr)
    samples = sum(len(s[0]) for s in streams.values())
    print(f"{samples} samples, {len(records)} records, {len(missing)} sent packets not decoded")
    return 1 if args.strict and missing else 0


if __name__ == "__main__":
    sys.exit(main())
