import json
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
from lapwing import peak  # noqa: E402


def sync_case():
    return json.loads((ROOT / "tests" / "cases" / "sync_words.json").read_text())


def test_model_decodes_every_sync_word_point():
    undecoded = None
    try:
        gen_cases.build(sync_case(), None)
    except gen_cases.CaseError as error:
        undecoded = str(error)
    assert undecoded is None, undecoded


@pytest.mark.parametrize("sync_word", [0x12, 0x34, 0x5A])
@pytest.mark.parametrize("sf", [7, 8, 9, 10])
def test_near_edge_rule(sync_word, sf):
    points = 1 << sf
    for symbol in (8 * (sync_word >> 4), 8 * (sync_word & 15)):
        expected = symbol <= points // 8 or symbol >= points - points // 8
        assert peak.wrap_near_edge(symbol, points) == expected
    if sync_word == 0x12 or sf == 10:
        assert peak.wrap_near_edge(8 * (sync_word >> 4), points)
        assert peak.wrap_near_edge(8 * (sync_word & 15), points)


def test_sync_points_need_the_rule(monkeypatch):
    # With the residual taken at every sync decision, as before the rule, the mid-window sync
    # symbols of 0x5A and 0x34 move the timing by about a sample and the payloads come out wrong.
    monkeypatch.setattr(peak, "wrap_near_edge", lambda symbol, points: True)
    with pytest.raises(gen_cases.CaseError) as error:
        gen_cases.build(sync_case(), None)
    assert re.search(r"sync5a_m12_5\b", str(error.value))
