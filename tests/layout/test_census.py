import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "census.py"
CASE = ROOT / "tests" / "cases" / "census"


def run(build, report=True):
    command = [sys.executable, str(SCRIPT), "--build", str(build), "--lef", str(build / "cells.lef"),
               "--power", str(build / "power.tsv")]
    if report:
        command += ["--report", str(build / "report.json")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def row(output, title, label):
    section = output.split(title, 1)[1]
    for line in section.splitlines():
        if re.match(rf"{re.escape(label)}\s{{2,}}", line):
            return re.split(r"\s{2,}", line.strip())
    raise AssertionError(f"no row {label} under {title}")


@pytest.fixture
def case(tmp_path):
    build = tmp_path / "case"
    shutil.copytree(CASE, build)
    return build


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


# GOOD CASE
# Sizes from cells.lef: the four scan flops take 4 x 14.40 x 3.78 um2, and so on.
def test_figures(case):
    code, output = run(case)
    assert code == 0, output
    kinds = "Cells and area by kind"
    assert row(output, kinds, "cell area (placed cells)")[1:3] == ["17", "341.11"]
    assert row(output, kinds, "flops")[1:3] == ["4", "217.73"]
    assert row(output, kinds, "decap (apart)")[1:3] == ["1", "7.26"]
    assert "Sign-off figures matched: placed_cells 17, cell_area_um2 341.1072" in output
    assert "synth_cells 14" in output

    stages = "Cells and area by the stage"
    assert row(output, stages, "synthesis")[2:] == ["10", "0", "0", "+244.94", "244.94"]
    assert row(output, stages, "floorplan")[1] == "scan replacement"
    assert row(output, stages, "floorplan")[4:6] == ["4 (4 up, 0 down, 0 same size)", "+43.55"]
    assert row(output, stages, "total")[1:] == ["19", "2", "6", "+341.11", "341.11"]
    assert "routing           repair after global route      0        1" in output

    assert row(output, "Tie cells", "spare groups")[1:] == ["1", "3", "3", "3.0", "0", "1", "7.26", "5"]

    power = "Power by group"
    assert row(output, power, "clock network")[1:6] == ["2", "0.200", "0.500", "0.002", "0.702"]
    assert row(output, power, "total")[5] == "2.221"
    assert row(output, "Power by unit", "u_alpha")[1:] == ["4", "0.400", "0.000", "0.004", "0.404", "18.2"]
    assert row(output, "Power by unit", "shared")[1] == "5"
    assert row(output, "Flops whose clock", "total")[1:] == ["4", "1", "3", "0.303"]

    core = row(output, "Reset nets", "core")
    assert core[2:5] == ["3", "0", "1"]
    assert core[7:9] == ["1", "0"]


# BAD CASES
def test_stage_without_nets(case):
    path = case / "3_place.def"
    text = path.read_text()
    path.write_text(re.sub(r"NETS 1 ;.*?END NETS\n", "", text, flags=re.S))
    code, output = run(case)
    assert code == 1
    assert "3_place.def has no NETS section" in output


def test_unknown_master(case):
    edit(case / "4_cts.def", "spare_0_0 sg13g2_nand2_1", "spare_0_0 sg13g2_nand2_9")
    code, output = run(case)
    assert code == 1
    assert "master sg13g2_nand2_9, which no LEF sizes" in output


def test_missing_stage(case):
    (case / "1_synth.v").unlink()
    code, output = run(case)
    assert code == 1
    assert "1_synth.v missing" in output


def test_component_count(case):
    edit(case / "4_cts.def", "COMPONENTS 20 ;", "COMPONENTS 21 ;")
    code, output = run(case)
    assert code == 1
    assert "20 components read, 21 declared" in output


def test_power_parts(case):
    edit(case / "power.tsv", "hold4\tsg13g2_buf_1\t1e-04\t0.0\t1e-06\t1.01e-04",
         "hold4\tsg13g2_buf_1\t1e-04\t0.0\t1e-06\t2.01e-04")
    code, output = run(case)
    assert code == 1
    assert "hold4 parts add up" in output


def test_power_missing_instance(case):
    path = case / "power.tsv"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith("hold3\t")))
    code, output = run(case)
    assert code == 1
    assert "have no power, such as hold3" in output


def test_signoff_area(case):
    (case / "report.json").write_text(json.dumps({"figures": {"synth_cells": 14, "placed_cells": 17,
                                                              "cell_area_um2": 341.2}}))
    code, output = run(case)
    assert code == 1
    assert "cell_area_um2: 341.1072 here, 341.2" in output
