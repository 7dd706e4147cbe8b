import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
PADS = PROJECT / "tests/cases/handoff/pads.def"


def write_pinout(def_file, out):
    return subprocess.run([sys.executable, "scripts/write_pinout.py", "--def", str(def_file), "--out", str(out)],
                          cwd=PROJECT, capture_output=True, text=True)


def swapped(text, first, second):
    # Each pad takes the other's place, and so do their bond pads.
    places = {}
    for name in (first, second):
        for prefix in ("", "IO_BOND_"):
            found = re.search(rf"^(\s*- {prefix}u_pad_{name} \S+ .*?)(\( -?\d+ -?\d+ \) \S+)", text, re.M)
            places[prefix + name] = found
    for prefix in ("", "IO_BOND_"):
        a, b = places[prefix + first], places[prefix + second]
        text = text.replace(a[0], a[1] + "@@").replace(b[0], b[1] + a[2]).replace(a[1] + "@@", a[1] + b[2])
    return text


def test_final_pads_pass(tmp_path):
    result = write_pinout(PADS, tmp_path / "pinout.csv")
    assert result.returncode == 0, result.stdout
    rows = (tmp_path / "pinout.csv").read_text().splitlines()
    assert len(rows) == 65
    assert rows[1].startswith("west,1,smp_chan[0],input,io,sg13g2_IOPadIn,")


def test_two_pads_swapped_on_one_side_fail(tmp_path):
    bad = tmp_path / "swapped.def"
    bad.write_text(swapped(PADS.read_text(), "smp_data_0", "smp_data_1"))
    result = write_pinout(bad, tmp_path / "pinout.csv")
    assert result.returncode == 1
    assert "west side: position 6 holds smp_data_1, the floorplan puts smp_data_0 there" in result.stdout
    assert not (tmp_path / "pinout.csv").exists()


def test_pads_swapped_across_sides_fail(tmp_path):
    bad = tmp_path / "swapped.def"
    bad.write_text(swapped(PADS.read_text(), "rst_n", "clk"))
    result = write_pinout(bad, tmp_path / "pinout.csv")
    assert result.returncode == 1
    assert "east side" in result.stdout and "south side" in result.stdout


def test_pads_of_another_level_fail(tmp_path):
    result = subprocess.run([sys.executable, "scripts/write_pinout.py", "--def", str(PADS), "--level-settings",
                             "flow/levels/lapwing16.tcl", "--out", str(tmp_path / "pinout.csv")],
                            cwd=PROJECT, capture_output=True, text=True)
    assert result.returncode == 1
    assert "is the layout of lapwing, flow/levels/lapwing16.tcl gives the top lapwing16" in result.stdout
    assert not (tmp_path / "pinout.csv").exists()
