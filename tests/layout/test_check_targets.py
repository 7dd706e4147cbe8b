import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import check_targets  # noqa: E402
from kit_views import Master  # noqa: E402


def masters():
    cell = Master("probe_cell")
    cell.kind, cell.subkind, cell.width, cell.height = "CORE", "", 100.0, 100.0
    fill = Master("probe_fill")
    fill.kind, fill.subkind, fill.width, fill.height = "CORE", "SPACER", 100.0, 100.0
    return {"probe_cell": cell, "probe_fill": fill}


def components(cells):
    placed = {f"u_{index}": ("probe_cell", 0.0, 0.0, "N") for index in range(cells)}
    placed["fill_0"] = ("probe_fill", 0.0, 0.0, "N")
    return placed


def run_check(check, *arguments):
    report = check_targets.Report()
    check(report, *arguments)
    return report.failures


# CELL AREA
def test_cell_area_under_the_limit_passes():
    assert run_check(check_targets.check_cell_area, components(118), masters()) == 0


def test_cell_area_over_the_limit_fails():
    assert run_check(check_targets.check_cell_area, components(119), masters()) == 1


# POWER
def write_run(tmp_path, figures):
    (tmp_path / "report.json").write_text(json.dumps({"figures": figures}))
    return tmp_path


def test_power_under_the_limit_passes(tmp_path):
    assert run_check(check_targets.check_power, write_run(tmp_path, {"power_mw": 49.9})) == 0


def test_power_over_the_limit_fails(tmp_path):
    assert run_check(check_targets.check_power, write_run(tmp_path, {"power_mw": 50.1})) == 1


def test_power_without_a_figure_fails(tmp_path):
    assert run_check(check_targets.check_power, write_run(tmp_path, {"setup_slack_ns": 0.5})) == 1


def test_power_without_a_run_fails(tmp_path):
    assert run_check(check_targets.check_power, tmp_path / "missing") == 1
