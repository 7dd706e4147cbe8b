import json
import re
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
from lapwing import modulator, receiver  # noqa: E402


def test_model_decodes_every_packet_of_detection_case():
    case = json.loads((ROOT / "tests" / "cases" / "detection.json").read_text())
    undecoded = None
    try:
        gen_cases.build(case, None)
    except gen_cases.CaseError as error:
        undecoded = str(error)
    assert undecoded is None, undecoded


class UnmarkedContext(receiver.Context):
    """A context that no matching detection marks."""

    @property
    def refresh(self):
        return False

    @refresh.setter
    def refresh(self, value):
        pass


def test_limit_cases_need_the_detection_mark(monkeypatch):
    # With the mark gone, the context of the short zero tail reaches the preamble limit on the
    # next packet's last upchirp, after the last detection that could start a new context.
    case = json.loads((ROOT / "tests" / "cases" / "detection.json").read_text())
    monkeypatch.setattr(receiver, "Context", UnmarkedContext)
    with pytest.raises(gen_cases.CaseError) as error:
        gen_cases.build(case, None)
    lost = sorted(re.findall(r"\w+_(?:noise|silence)\b", str(error.value)))
    assert lost == ["limit_on_last_upchirp_late_noise", "limit_on_last_upchirp_late_silence",
                    "limit_on_last_upchirp_noise", "limit_on_last_upchirp_silence"]


def test_held_limit_case_needs_the_mark_of_context_13(monkeypatch):
    # Thirteen contexts are held when the short zero tail is detected, so its context is number 13.
    case = json.loads((ROOT / "tests" / "cases" / "contexts_c16.json").read_text())

    class UnmarkedThirteen(receiver.Context):
        @property
        def refresh(self):
            return self._refresh

        @refresh.setter
        def refresh(self, value):
            self._refresh = value and self.number != 13

    monkeypatch.setattr(receiver, "Context", UnmarkedThirteen)
    with pytest.raises(gen_cases.CaseError) as error:
        gen_cases.build(case, 16)
    assert str(error.value).endswith("segment 1: limit_on_last_upchirp_held"), str(error.value)


# ZERO TAIL FOLLOWED ON ITS GRID

def tail_segment():
    case = json.loads((ROOT / "tests" / "cases" / "detection.json").read_text())
    for segment in case["segments"]:
        if any(p["name"].startswith("one_symbol_after_sf") for p in segment["packets"]):
            return segment
    raise AssertionError("detection.json has no segment of packets after a zero tail")


def records_per_packet(segment):
    rng = np.random.default_rng(1)
    packets = gen_cases.place_packets(segment, gen_cases.select_packets(segment, None), rng)
    plans, sent = gen_cases.cut_phases(segment, packets, gen_cases.natural_lengths(segment, packets))
    streams = gen_cases.build_streams(segment, packets, sent, rng)
    enable = gen_cases.parse_number(segment["phases"][0]["channel_enable"]) >> 8
    records, _ = gen_cases.run_model(segment, streams, None, lambda channel: (enable, 0x12))
    counts = {}
    for packet in packets.values():
        header = packet["start"] + modulator.HEADER_OFFSET * (1 << packet["sf"])
        counts[packet["name"]] = [r.status for r in records if r.channel == packet["channel"]
                                  and r.sf == packet["sf"] and abs(r.timestamp - header) <= 2]
    return counts


@pytest.fixture(scope="module")
def tail_records():
    return records_per_packet(tail_segment())


@pytest.mark.parametrize("point", ["sf8_cr1", "sf7_cr1", "sf8_cr3", "sf7_cr3"])
def test_packet_after_zero_tail_gives_one_record(tail_records, point):
    assert tail_records[f"zero_tail_{point}"] == [0]
    assert tail_records[f"one_symbol_after_{point}"] == [0]


class KeepsMatchedContexts(gen_cases.EndCountingReceiver):
    """Leaves every context that a detection matches in place, as release 1.7 did."""

    def _detection(self, *arguments):
        self.in_detection = True
        super()._detection(*arguments)
        self.in_detection = False

    def _free(self, context):
        if not getattr(self, "in_detection", False):
            super()._free(context)


def test_case_generation_fails_on_a_packet_recorded_twice(monkeypatch):
    # With every match kept, the packet after each zero tail holds two contexts and closes two records.
    monkeypatch.setattr(gen_cases, "EndCountingReceiver", KeepsMatchedContexts)
    with pytest.raises(gen_cases.CaseError) as error:
        gen_cases.build({"segments": [tail_segment()]}, None)
    repeated = sorted(re.findall(r"(\w+) recorded 2 times", str(error.value)))
    assert repeated == ["one_symbol_after_sf7_cr1", "one_symbol_after_sf7_cr3",
                        "one_symbol_after_sf8_cr1", "one_symbol_after_sf8_cr3"]


# DETECTIONS THAT FIND NO CONTEXT

def counters_of_case(monkeypatch, name, contexts, change=None):
    case = json.loads((ROOT / "tests" / "cases" / name).read_text())
    if change:
        change(case)
    counters = []
    run_model = gen_cases.run_model

    def keep_counters(*arguments):
        records, result = run_model(*arguments)
        counters.append(result)
        return records, result

    monkeypatch.setattr(gen_cases, "run_model", keep_counters)
    gen_cases.build(case, contexts)
    return case, counters


def test_peak_load_counts_each_lost_sf10_preamble_once(monkeypatch):
    case, counters = counters_of_case(monkeypatch, "overload_c12.json", 12)
    segment = case["segments"][1]
    lost = [p for p in segment["packets"] if p["sf"] == 10]
    assert len(lost) == 4 and all(p.get("preamble_only") for p in lost)
    assert counters[1]["contexts_high_water"] == 12
    assert counters[1]["detections_dropped"] == len(lost)


@pytest.mark.parametrize("name, contexts", [("overload_c12.json", 12), ("overload_c16.json", 16)])
def test_overload_counts_the_extra_preamble_once(monkeypatch, name, contexts):
    _, counters = counters_of_case(monkeypatch, name, contexts)
    assert counters[0]["detections_dropped"] == 1


def test_pinned_count_must_match_the_model(monkeypatch):
    # Release 1.7 counted every window of the four SF10 runs, 20 in all.
    def pin_old_count(case):
        case["segments"][1]["phases"][0]["expect"]["detections_dropped"] = 20

    with pytest.raises(gen_cases.CaseError) as error:
        counters_of_case(monkeypatch, "overload_c12.json", 12, pin_old_count)
    assert str(error.value) == "segment 1 phase 0: detections_dropped is pinned at 20, the model gives 4"
