import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "compare_base_layers.py"

ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)
CONT = (6, 0)
NWELL = (31, 0)
PSD = (14, 0)
SALBLOCK = (28, 0)
METAL1 = (8, 0)
METAL1_PIN = (8, 2)
VIA1 = (19, 0)
METAL2 = (10, 0)
BOUNDARY = (189, 0)


# Four rows of inverters, a fill array beside them and some routing, in um
def build_chip():
    layout = db.Layout()
    layout.dbu = 0.001

    inverter = layout.create_cell("inv")
    for key, box in [(NWELL, (-0.3, 1.9, 1.9, 4.1)), (PSD, (0.1, 2.3, 1.5, 3.7)), (ACTIV, (0.2, 0.4, 1.4, 1.2)),
                     (ACTIV, (0.2, 2.4, 1.4, 3.6)), (GATPOLY, (0.7, 0.2, 0.83, 3.8)), (CONT, (0.32, 0.6, 0.48, 0.76)),
                     (METAL1, (0.25, 0.5, 0.55, 3.5)), (METAL1_PIN, (0.25, 0.5, 0.55, 3.5))]:
        inverter.shapes(layout.layer(*key)).insert(db.DBox(*box))
    inverter.shapes(layout.layer(*METAL1_PIN)).insert(db.DText("A", 0.4, 2.0))

    fill = layout.create_cell("active_poly_fill")
    fill.shapes(layout.layer(*ACTIV_FILL)).insert(db.DBox(0.8, 0.8, 4.2, 4.2))
    fill.shapes(layout.layer(*GATPOLY_FILL)).insert(db.DBox(5.3, 0.8, 10.3, 2.2))

    top = layout.create_cell("chip")
    for column in range(8):
        for row in range(4):
            top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(10.0 + 2.0 * column, 10.0 + 4.0 * row)))
    top.insert(db.DCellInstArray(fill.cell_index(), db.DTrans(40.0, 10.0), db.DVector(10.6, 0), db.DVector(0, 5.0), 3, 3))
    top.shapes(layout.layer(*METAL2)).insert(db.DPath([db.DPoint(10.4, 12.0), db.DPoint(24.0, 12.0)], 0.2))
    top.shapes(layout.layer(*VIA1)).insert(db.DBox(10.3, 11.9, 10.5, 12.1))
    top.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0, 0, 80.0, 40.0))
    return layout


def write(layout, path):
    layout.write(str(path))
    return path


def run(first, second, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), str(first), str(second), "--threads", "1", *options],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def reference(tmp_path):
    return write(build_chip(), tmp_path / "reference.gds")


# PASSING CASES
def test_identical_files_pass(reference, tmp_path):
    copy = write(build_chip(), tmp_path / "copy.gds")
    status, output = run(reference, copy)
    assert status == 0, output
    assert "PASS base layers identical on all 7 layers" in output
    base = next(line for line in output.splitlines() if line.startswith("base layers:"))
    for name in ["Activ.drawing 1/0", "Activ.filler 1/22", "GatPoly.filler 5/22", "Cont.drawing 6/0"]:
        assert name in base
    for name in ["Metal1", "Metal2", "Via1", "prBoundary"]:
        assert name not in base


def test_metal_and_via_changes_pass(reference, tmp_path):
    layout = build_chip()
    top = layout.cell("chip")
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(30.0, 20.0, 32.0, 20.2))
    top.shapes(layout.layer(*VIA1)).clear()
    top.shapes(layout.layer(*VIA1)).insert(db.DBox(23.8, 11.9, 24.0, 12.1))
    status, output = run(reference, write(layout, tmp_path / "eco.gds"))
    assert status == 0, output


# BASE LAYER CHANGES
def test_moved_activ_in_one_instance_fails(reference, tmp_path):
    layout = build_chip()
    moved = layout.cell(layout.add_cell("inv_moved"))
    moved.copy_shapes(layout.cell("inv"))
    activ = moved.shapes(layout.layer(*ACTIV))
    activ.transform(next(iter(activ.each())), db.DTrans(0, 0.1))
    instance = next(i for i in layout.cell("chip").each_inst() if i.dcell_inst.trans.disp == db.DVector(10.0, 22.0))
    instance.cell_index = moved.cell_index()
    status, output = run(reference, write(layout, tmp_path / "moved.gds"))
    assert status == 1, output
    assert "FAIL base layers differ on 1 of 7 layers: Activ.drawing 1/0" in output
    assert "XOR 2 shapes of 0.2400 um2" in output


def test_added_activ_fails(reference, tmp_path):
    layout = build_chip()
    layout.cell("chip").shapes(layout.layer(*ACTIV)).insert(db.DBox(60.0, 30.0, 61.0, 31.0))
    status, output = run(reference, write(layout, tmp_path / "added.gds"))
    assert status == 1, output
    assert "XOR 1 shapes of 1.0000 um2 at (60.000,30.000;61.000,31.000)" in output


def test_changed_gatpoly_fill_fails(reference, tmp_path):
    layout = build_chip()
    fill = layout.cell("active_poly_fill").shapes(layout.layer(*GATPOLY_FILL))
    fill.clear()
    fill.insert(db.DBox(5.3, 0.8, 10.3, 2.3))
    status, output = run(reference, write(layout, tmp_path / "fill.gds"))
    assert status == 1, output
    assert "differ on 1 of 7 layers: GatPoly.filler 5/22" in output
    assert "XOR 9 shapes" in output


def test_changed_cont_fails(reference, tmp_path):
    layout = build_chip()
    contacts = layout.cell("inv").shapes(layout.layer(*CONT))
    contacts.clear()
    contacts.insert(db.DBox(0.32, 0.6, 0.48, 0.78))
    status, output = run(reference, write(layout, tmp_path / "cont.gds"))
    assert status == 1, output
    assert "differ on 1 of 7 layers: Cont.drawing 6/0" in output


def test_base_layer_in_one_file_only_fails(reference, tmp_path):
    layout = build_chip()
    layout.cell("inv").shapes(layout.layer(*SALBLOCK)).insert(db.DBox(0.2, 0.4, 0.6, 0.8))
    status, output = run(reference, write(layout, tmp_path / "salicide.gds"))
    assert status == 1, output
    assert "SalBlock.drawing 28/0" in output and "only in B, 32 shapes" in output


# CHECKS THAT CANNOT RUN
def test_missing_file_fails(reference, tmp_path):
    status, output = run(reference, tmp_path / "absent.gds")
    assert status == 2, output
    assert "could not run" in output and "absent.gds missing or unreadable" in output


def test_unreadable_file_fails(reference, tmp_path):
    broken = tmp_path / "broken.gds"
    broken.write_bytes(b"not a layout")
    status, output = run(broken, reference)
    assert status == 2, output
    assert "broken.gds unreadable" in output


def test_missing_top_cell_fails(reference):
    status, output = run(reference, reference, "--second-top", "other_chip")
    assert status == 2, output
    assert "has no cell other_chip" in output
