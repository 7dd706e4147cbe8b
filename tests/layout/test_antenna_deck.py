import os
import subprocess
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as rdb

ROOT = Path(__file__).resolve().parents[2]
DECK = ROOT / "signoff" / "antenna.drc"

# Every rule of the kit's antenna deck, which each run must report
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = ({"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} | {f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS}
         | {f"Ant.{rule}_{via}" for rule in "df" for via in VIAS})

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)


def draw_gate(path, wire_length_um):
    """One transistor gate whose poly is contacted and joined to a Metal1 wire of the given length."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, left, bottom, right, top_edge):
        top.shapes(layout.layer(*layer)).insert(kdb.DBox(left, bottom, right, top_edge))

    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.935, -0.3, 1.065, 1.3)
    box(GATPOLY, 0.8, 1.3, 1.2, 1.8)
    box(CONT, 0.92, 1.47, 1.08, 1.63)
    box(METAL1, 0.85, 1.4, 1.15, 1.7)
    box(METAL1, 1.15, 1.45, 1.15 + wire_length_um, 1.65)
    layout.write(str(path))


def run_deck(tmp_path, wire_length_um):
    gds = tmp_path / f"wire_{wire_length_um:g}.gds"
    report = tmp_path / f"wire_{wire_length_um:g}.lyrdb"
    draw_gate(gds, wire_length_um)
    subprocess.run(["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}",
                    "-rd", "top_cell=antenna_case", "-rd", f"report={report}"],
                   check=True, capture_output=True, timeout=300,
                   env={**os.environ, "PDK_ROOT": os.environ.get("PDK_ROOT", "/opt/pdk")})
    database = rdb.ReportDatabase("")
    database.load(str(report))
    assert {category.name() for category in database.each_category()} == RULES
    counts = {}
    for item in database.each_item():
        name = database.category_by_id(item.category_id()).name()
        counts[name] = counts.get(name, 0) + 1
    return counts


def test_long_wire_on_gate_fails(tmp_path):
    # 200 um2 of Metal1 on a 0.13 um2 gate with no diode, far above the ratio of 200
    counts = run_deck(tmp_path, 1000.0)
    assert counts.get("Ant.b_Metal1", 0) == 1
    assert counts.get("Ant.b_TopMetal2", 0) == 1


def test_short_wire_on_gate_passes(tmp_path):
    counts = run_deck(tmp_path, 2.0)
    assert counts == {}
