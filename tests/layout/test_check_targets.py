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


# GOALS OF EACH LEVEL
LAPWING = check_targets.level_goals(ROOT / "signoff/lapwing.toml")
CELL_AREA_LIMIT = LAPWING["cell_area_um2"]["max"]
POWER_LIMIT = LAPWING["power_mw"]["max"]


def test_lapwing_bounds_power_and_cell_area():
    assert (CELL_AREA_LIMIT, POWER_LIMIT) == (1180000, 50.0)
    assert LAPWING["bench_contexts"]["min"] == 12 and LAPWING["bench_contexts"]["max"] == 24


def test_lapwing16_reports_power_and_cell_area_unbounded():
    goals = check_targets.level_goals(ROOT / "signoff/lapwing16.toml")
    assert "power_mw" not in goals and "cell_area_um2" not in goals
    assert goals["bench_contexts"]["min"] == 16 and goals["bench_contexts"]["max"] == 16


# CELL AREA
def test_cell_area_under_the_limit_passes():
    assert run_check(check_targets.check_cell_area, components(118), masters(), CELL_AREA_LIMIT) == 0


def test_cell_area_over_the_limit_fails():
    assert run_check(check_targets.check_cell_area, components(119), masters(), CELL_AREA_LIMIT) == 1


def test_unbounded_cell_area_passes():
    assert run_check(check_targets.check_cell_area, components(119), masters(), None) == 0


# POWER
def write_run(tmp_path, figures):
    (tmp_path / "report.json").write_text(json.dumps({"figures": figures}))
    return tmp_path


def test_power_under_the_limit_passes(tmp_path):
    assert run_check(check_targets.check_power, write_run(tmp_path, {"power_mw": 49.9}), POWER_LIMIT) == 0


def test_power_over_the_limit_fails(tmp_path):
    assert run_check(check_targets.check_power, write_run(tmp_path, {"power_mw": 50.1}), POWER_LIMIT) == 1


def test_power_without_a_figure_fails(tmp_path):
    assert run_check(check_targets.check_power, write_run(tmp_path, {"setup_slack_ns": 0.5}), POWER_LIMIT) == 1


def test_power_without_a_run_fails(tmp_path):
    assert run_check(check_targets.check_power, tmp_path / "missing", POWER_LIMIT) == 1


def test_unbounded_power_passes_on_a_figure_and_fails_without_a_run(tmp_path):
    assert run_check(check_targets.check_power, write_run(tmp_path, {"power_mw": 80.0}), None) == 0
    assert run_check(check_targets.check_power, tmp_path / "missing", None) == 1
