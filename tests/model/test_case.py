import json
import subprocess
import sys
from pathlib import Path

import pytest

from lapwing import case

MAKE_CASE = Path(__file__).resolve().parents[2] / "model" / "make_case.py"

CASE = {
    "seed": 3,
    "channels": [{"channel": 0, "rate_khz": 500, "noise": 5.0},
                 {"channel": 3, "rate_khz": 125, "noise": 5.0}],
    "packets": [
        {"channel": 0, "sf": 7, "cr": 2, "length": 9, "seed": 1, "start": 700.4,
         "cfo_bins": -6.1, "drift_ppm": 9.0, "snr_db": 12},
        {"channel": 3, "sf": 8, "cr": 4, "payload": "00ff10", "start": 300.9,
         "cfo_bins": 20.5, "drift_ppm": -17.0, "snr_db": 12},
    ],
}


def read_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        if not line.startswith("//"):
            words.append(line.strip())
    return words


def test_generator_writes_bus_and_records(tmp_path):
    source = tmp_path / "small.json"
    source.write_text(json.dumps(CASE))
    bus = tmp_path / "small.bus"
    records = tmp_path / "small.rec"
    subprocess.run([sys.executable, str(MAKE_CASE), str(source), "--bus", str(bus),
                    "--records", str(records), "--strict"], check=True, capture_output=True)

    lines = read_words(bus)
    channels = [int(line.split("_")[1], 16) for line in lines]
    assert set(channels) == {0, 3}
    assert all(len(line) == 11 for line in lines)

    words = read_words(records)
    count = int(words[0], 16)
    first = int(words[1], 16)
    assert count == 2 + 3
    assert (first >> 22) & 3 == 0 and (first >> 20) & 3 == 0 and (first >> 18) & 3 == 0
    assert int(words[2], 16) == case.expected_timestamp(
        {"sf": 7, "start": 700.4, "drift_ppm": 9.0})
    second = 1 + count
    assert words[second + 3] == "0010ff00"
    assert words[-1] == "00000000"


def test_bus_gap_limit(tmp_path):
    with pytest.raises(ValueError):
        case.write_bus(tmp_path / "x.bus", [(0, 0, 0, 0), (0x20000, 0, 0, 0)], "x")
