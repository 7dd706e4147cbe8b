import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import simulation  # noqa: E402


# CHIP UNDER TEST
def test_netlist_of_the_named_top_passes(tmp_path):
    netlist = tmp_path / "6_final.v"
    netlist.write_text("module lapwing16 (clk);\n  input clk;\nendmodule\n")
    assert simulation.require_module(netlist, "lapwing16") == netlist


def test_netlist_of_another_top_fails(tmp_path):
    netlist = tmp_path / "6_final.v"
    netlist.write_text("module lapwing (clk);\n  input clk;\nendmodule\n")
    with pytest.raises(simulation.CheckFailed, match="module lapwing16 not found"):
        simulation.require_module(netlist, "lapwing16")


def test_design_description_of_each_level():
    assert any(path.name == "lapwing16.sv" for path in simulation.rtl_files("designs/lapwing16.json", "lapwing16"))
    assert any(path.name == "lapwing.sv" for path in simulation.rtl_files("design.json", "lapwing"))


def test_design_description_of_another_level_fails():
    with pytest.raises(simulation.CheckFailed, match="describes the top lapwing, not lapwing16"):
        simulation.rtl_files("design.json", "lapwing16")


def test_benches_take_the_chip_from_the_define():
    assert simulation.chip_define("lapwing16") == ["LAPWING_TOP=lapwing16"]
    for bench in ("scan_shift_tb", "bist_tb", "reset_states_tb"):
        text = (ROOT / f"tests/netlist/{bench}.sv").read_text()
        assert "`define LAPWING_TOP lapwing\n" in text and "`LAPWING_TOP dut (" in text
        assert "  lapwing dut (" not in text
