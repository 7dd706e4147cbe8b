import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402


def test_model_decodes_every_packet_of_detection_case():
    case = json.loads((ROOT / "tests" / "cases" / "detection.json").read_text())
    undecoded = None
    try:
        gen_cases.build(case, None)
    except gen_cases.CaseError as error:
        undecoded = str(error)
    assert undecoded is None, undecoded
