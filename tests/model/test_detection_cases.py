import json
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
from lapwing import receiver  # noqa: E402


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
