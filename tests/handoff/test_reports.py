import json
import shutil
import subprocess
import sys
from pathlib import Path

# The inputs were cut from the whole sign-off run of commit b31bff6 and the own
# checks of its final netlist by cut_run.py, and pads.def by cut_pads.py.
PROJECT = Path(__file__).resolve().parents[2]
CASES = PROJECT / "tests/cases/handoff"
RUN_COMMIT = "b31bff6"


def run(script, *arguments):
    return subprocess.run([sys.executable, f"scripts/{script}", *map(str, arguments)],
                          cwd=PROJECT, capture_output=True, text=True)


def copy_run(tmp_path):
    target = tmp_path / "run"
    shutil.copytree(CASES / "run", target)
    return target


def pinout(tmp_path):
    path = tmp_path / "pinout.csv"
    assert run("write_pinout.py", "--def", CASES / "pads.def", "--out", path).returncode == 0
    return path


def checklist(tmp_path, run_folder, checks=CASES / "checks"):
    return run("checklist.py", "--run", run_folder, "--checks", checks, "--pinout", pinout(tmp_path),
               "--commit", RUN_COMMIT, "--out", tmp_path / "checklist.csv")


# IR REPORT
def test_ir_report_gives_both_rails(tmp_path):
    result = run("ir_report.py", "--run", CASES / "run", "--commit", RUN_COMMIT, "--out", tmp_path / "ir.txt")
    assert result.returncode == 0, result.stdout
    text = (tmp_path / "ir.txt").read_text()
    assert "VDD       3.872" in text and "VSS       3.315" in text
    assert "corner typ_1p20V_25C" in text and "2.0% / 1.25 = 1.6%" in text


def test_ir_report_fails_without_a_voltage_map(tmp_path):
    folder = copy_run(tmp_path)
    (folder / "ir/VSS.voltage.csv").unlink()
    result = run("ir_report.py", "--run", folder, "--commit", RUN_COMMIT, "--out", tmp_path / "ir.txt")
    assert result.returncode == 1
    assert "FAIL IR voltages" in result.stdout and "VSS.voltage.csv missing" in result.stdout


def test_ir_report_fails_without_a_rail(tmp_path):
    folder = copy_run(tmp_path)
    report = json.loads((folder / "report.json").read_text())
    report["checks"]["ir"]["items"] = [entry for entry in report["checks"]["ir"]["items"] if entry["name"] != "drop/VSS"]
    (folder / "report.json").write_text(json.dumps(report))
    result = run("ir_report.py", "--run", folder, "--commit", RUN_COMMIT, "--out", tmp_path / "ir.txt")
    assert result.returncode == 1 and "no item drop/VSS" in result.stdout


# CHECKLIST
def test_checklist_rows(tmp_path):
    result = checklist(tmp_path, CASES / "run")
    assert result.returncode == 0, result.stdout
    rows = {line.split(",")[0]: line for line in (tmp_path / "checklist.csv").read_text().splitlines()}
    assert rows["Static IR drop"].endswith(",b31bff6 (stated),pass")
    assert rows["Signal routing layers"].endswith(",listed")
    assert rows["Core clock"].endswith(",pass")
    assert rows["Sign-off check record"].endswith(",miss")
    assert rows["Scan"].endswith(",pass")
    # The run of the cases drew 55.8 mW on 1,245,166 um2 of cells, over both goals of the configuration.
    assert "mW 55.84" in rows["Power"] and rows["Power"].endswith(",miss")
    assert rows["Cell area"].endswith(",miss")


def test_checklist_fails_on_a_missing_figure(tmp_path):
    folder = copy_run(tmp_path)
    report = json.loads((folder / "report.json").read_text())
    del report["figures"]["placed_cells"]
    (folder / "report.json").write_text(json.dumps(report))
    result = checklist(tmp_path, folder)
    assert result.returncode == 1
    assert "FAIL Size: the sign-off report has no figure placed_cells" in result.stdout
    assert not (tmp_path / "checklist.csv").exists()


def test_checklist_fails_on_a_missing_own_check(tmp_path):
    checks = tmp_path / "checks"
    shutil.copytree(CASES / "checks", checks)
    (checks / "bist.out").write_text("memory BIST started\n")
    result = checklist(tmp_path, CASES / "run", checks)
    assert result.returncode == 1 and "holds no PASS or FAIL line" in result.stdout


def open_run(tmp_path):
    folder = copy_run(tmp_path)
    report = json.loads((folder / "report.json").read_text())
    report["verdict"] = "OPEN"
    report["checks"]["record"]["status"] = "pass"
    (folder / "report.json").write_text(json.dumps(report))
    return folder


def sign_off_row(tmp_path, pending_text):
    pending = tmp_path / "pending"
    pending.write_text(pending_text)
    result = run("checklist.py", "--run", open_run(tmp_path), "--checks", CASES / "checks", "--pinout", pinout(tmp_path),
                 "--pending", pending, "--commit", RUN_COMMIT, "--out", tmp_path / "checklist.csv")
    assert result.returncode == 0, result.stdout
    rows = [line for line in (tmp_path / "checklist.csv").read_text().splitlines() if line.startswith("Sign-off,")]
    return rows[0]


def test_open_verdict_is_listed_by_its_open_items(tmp_path):
    row = sign_off_row(tmp_path, "lapwing:routing:top_layer  tool: bond pads\n")
    assert row.endswith(",listed") and "lapwing:routing:top_layer" in row


def test_open_verdict_without_its_rows_is_a_miss(tmp_path):
    assert sign_off_row(tmp_path, "lapwing:drc:*  another item\n").endswith(",miss")


# LEVELS
def derivative_run(tmp_path, contexts):
    # The run of the cases renamed as a run of lapwing16, with the given context count.
    folder = copy_run(tmp_path)
    report = json.loads((folder / "report.json").read_text())
    report["name"] = report["top"] = "lapwing16"
    report["figures"]["bench_contexts"] = contexts
    (folder / "report.json").write_text(json.dumps(report))
    return folder


def derivative_checklist(tmp_path, contexts):
    result = run("checklist.py", "--level", "lapwing16", "--run", derivative_run(tmp_path, contexts), "--checks", CASES / "checks",
                 "--pinout", pinout(tmp_path), "--commit", RUN_COMMIT, "--out", tmp_path / "checklist.csv")
    assert result.returncode == 0, result.stdout
    return {line.split(",")[0]: line for line in (tmp_path / "checklist.csv").read_text().splitlines()}


def test_lapwing_contexts_row_keeps_its_range(tmp_path):
    assert checklist(tmp_path, CASES / "run").returncode == 0
    rows = {line.split(",")[0]: line for line in (tmp_path / "checklist.csv").read_text().splitlines()}
    assert rows["Contexts"].startswith("Contexts,12 to 24,contexts 12,") and rows["Contexts"].endswith(",pass")


def test_lapwing16_needs_exactly_16_contexts(tmp_path):
    rows = derivative_checklist(tmp_path, 16)
    assert rows["Contexts"].startswith("Contexts,exactly 16,contexts 16,") and rows["Contexts"].endswith(",pass")
    assert "not bounded for lapwing16" in rows["Power"] and rows["Power"].endswith(",report")
    assert rows["Cell area"].endswith(",report")


def test_lapwing16_with_12_contexts_misses(tmp_path):
    assert derivative_checklist(tmp_path, 12)["Contexts"].endswith(",miss")


def test_checklist_of_another_level_fails(tmp_path):
    result = run("checklist.py", "--level", "lapwing16", "--run", CASES / "run", "--checks", CASES / "checks",
                 "--pinout", pinout(tmp_path), "--commit", RUN_COMMIT, "--out", tmp_path / "checklist.csv")
    assert result.returncode == 1 and "is of lapwing, not of lapwing16" in result.stdout


def test_ir_report_of_lapwing16_reads_its_limits(tmp_path):
    result = run("ir_report.py", "--level", "lapwing16", "--run", derivative_run(tmp_path, 16), "--commit", RUN_COMMIT,
                 "--out", tmp_path / "ir.txt")
    assert result.returncode == 0, result.stdout
    assert "rails of lapwing16" in result.stdout and "2.0% / 1.25 = 1.6%" in result.stdout


def test_ir_report_of_another_level_fails(tmp_path):
    result = run("ir_report.py", "--level", "lapwing16", "--run", CASES / "run", "--commit", RUN_COMMIT, "--out", tmp_path / "ir.txt")
    assert result.returncode == 1 and "is of lapwing, not of lapwing16" in result.stdout
