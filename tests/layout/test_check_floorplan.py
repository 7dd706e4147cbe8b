import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan  # noqa: E402

# A bond pad and a pad cell side by side, with a signal port on the pad's edge
DEF_TEMPLATE = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
VIAS 1 ;
    - via5_6_probe + VIARULE viaTop1Array + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 590 420  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 3 ;
    - IO_BOND_u_pad_clk bondpad_70x70 + FIXED ( 100000 0 ) N ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 100000 70000 ) N ;
    - u_buffer sg13g2_buf_4 + PLACED ( 200000 300000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( {pin_x} 71500 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 0 200000 ) ( 400000 200000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 200000 0 ) ( 200000 400000 )
      NEW Metal5 0 + SHAPE STRIPE ( 200000 200000 ) via5_6_probe + USE POWER ;
    - clk ( PIN clk ) ( u_pad_clk pad ) ( IO_BOND_u_pad_clk pad ) + ROUTED Metal5 2000 ( 135000 69000 ) ( 135000 71000 ) + USE CLOCK ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( u_pad_clk pad ) + USE CLOCK ;
    - data ( u_pad_clk p2c ) ( u_buffer A ) + USE SIGNAL
      + ROUTED Metal2 ( 150000 250000 ) ( 150000 301000 )
      NEW Metal2 ( 150000 301000 ) Via2_YX
      NEW Metal3 ( 150000 301000 ) ( 200500 * )
      {extra} ;
END NETS
END DESIGN
"""


@pytest.fixture(scope="module")
def kit():
    settings = check_floorplan.read_settings(str(ROOT / "flow" / "lapwing.cfg.tcl"))
    tech_lef = Path(settings["kit_tech_lef"])
    assert tech_lef.exists(), f"{tech_lef} missing"
    lefs = [settings["kit_cell_lef"], settings["kit_io_lef"], settings["kit_bondpad_lef"]]
    order, vias = check_floorplan.read_tech_layers(tech_lef)
    return order, vias, check_floorplan.read_lef_masters(lefs)


def findings(kit, tmp_path, extra="", pin_x=135000):
    order, vias, masters = kit
    path = tmp_path / "probe.def"
    path.write_text(DEF_TEMPLATE.replace("{extra}", extra).replace("{pin_x}", str(pin_x)))
    units, _, _, components, _, text, _ = check_floorplan.read_def(path)
    pads = [check_floorplan.box_of(c, masters) for c in components.values()
            if masters[c["master"]]["class"] in ("PAD", "COVER")]
    return check_floorplan.routing_findings(text, units, order, vias, "Metal5", pads)


# ROUTING LAYERS
def test_clean_wiring_passes(kit, tmp_path):
    result = findings(kit, tmp_path)
    assert result["high"] == [] and result["unparsed"] == [] and result["off_pad"] == []
    assert result["routed"] == 2 and result["high_pins"] == 1


def test_signal_wire_on_top_metal_fails(kit, tmp_path):
    result = findings(kit, tmp_path, "NEW TopMetal1 ( 150000 250000 ) ( 190000 * )")
    assert result["high"] == [("data", ["TopMetal1"])]


def test_signal_via_to_top_metal_fails(kit, tmp_path):
    result = findings(kit, tmp_path, "NEW Metal5 ( 150000 250000 ) TopVia1EWNS")
    assert result["high"] == [("data", ["TopVia1", "TopMetal1"])]


def test_generated_via_to_top_metal_fails(kit, tmp_path):
    result = findings(kit, tmp_path, "NEW Metal5 ( 150000 250000 ) via5_6_probe")
    assert result["high"] == [("data", ["TopVia1", "TopMetal1"])]


def test_unknown_via_fails(kit, tmp_path):
    result = findings(kit, tmp_path, "NEW Metal4 ( 150000 250000 ) Via9_nowhere")
    assert result["unparsed"] == ["data: via Via9_nowhere"]


def test_port_shape_off_the_pads_fails(kit, tmp_path):
    result = findings(kit, tmp_path, pin_x=300000)
    assert result["off_pad"] == [("clk", "TopMetal2")]


# KEEP-OUTS
def keep_outs(cells):
    masters = {
        "macro": {"class": "BLOCK", "width": 100.0, "height": 50.0},
        "sg13g2_buf_4": {"class": "CORE", "width": 3.84, "height": 3.78},
        "sg13g2_antennanp": {"class": "CORE", "width": 1.44, "height": 3.78},
        "sg13g2_decap_8": {"class": "CORE", "width": 3.84, "height": 3.78, "spacer": True},
    }
    macros = {"u_macro": {"master": "macro", "status": "FIRM", "x": 100.0, "y": 100.0, "orient": "N"}}
    boxes = {"u_macro": (100.0, 100.0, 200.0, 150.0)}
    components = {name: {"master": master, "status": "PLACED", "x": x, "y": y, "orient": "N"}
                  for name, (master, x, y) in cells.items()}
    return check_floorplan.keep_out_findings(macros, boxes, components, masters, (0.0, 0.0, 400.0, 400.0), 20.0, 40.0, 5.0)


def test_buffer_in_halo_is_named():
    result = keep_outs({"buffer_west": ("sg13g2_buf_4", 85.0, 120.0), "buffer_north": ("sg13g2_buf_4", 150.0, 160.0),
                        "diode_east": ("sg13g2_antennanp", 205.0, 110.0)})
    assert sorted(cell for cell, _ in result["halo"]) == ["buffer_north", "buffer_west", "diode_east"]
    assert result["rows"] == []


def test_decap_in_halo_and_buffer_in_pin_channel_pass():
    result = keep_outs({"decap": ("sg13g2_decap_8", 85.0, 120.0), "buffer_channel": ("sg13g2_buf_4", 150.0, 80.0),
                        "buffer_outside": ("sg13g2_buf_4", 250.0, 120.0)})
    assert result["halo"] == [] and result["rows"] == []
    assert 0.0 < result["channels"]["u_macro"] < 0.01


def test_fill_against_macro_fails():
    result = keep_outs({"decap_close": ("sg13g2_decap_8", 201.0, 120.0)})
    assert result["halo"] == [] and result["rows"] == [("decap_close", "u_macro")]


# OUTLINE OF EACH LEVEL
# Cell and macro areas of each chip's synthesized netlist at its freeze, as the plan and the level's settings give them.
FROZEN_AREAS = {"lapwing": (912518.0, 999012.0), "lapwing16": (977161.0, 999009.0)}


def level(name):
    settings = check_floorplan.read_settings(str(ROOT / "flow/lapwing.cfg.tcl"), str(ROOT / f"flow/levels/{name}.tcl"))
    masters = check_floorplan.read_lef_masters([settings["kit_io_lef"], settings["kit_bondpad_lef"]])
    return settings, masters


def test_each_level_names_its_own_top():
    assert level("lapwing")[0]["design_top"] == "lapwing"
    assert level("lapwing16")[0]["design_top"] == "lapwing16"


def test_lapwing_outline_is_the_released_one():
    settings, masters = level("lapwing")
    found = check_floorplan.outline_findings(settings, masters, *FROZEN_AREAS["lapwing"])
    assert found["frozen"] and found["core"] == (1848.0, 1848.42) and found["die"] == 2570.0
    assert abs(found["utilization"] - 0.56) < 0.0005


def test_lapwing16_outline_comes_from_its_frozen_side():
    settings, masters = level("lapwing16")
    found = check_floorplan.outline_findings(settings, masters, *FROZEN_AREAS["lapwing16"])
    assert found["side"] == 1878.53 and found["core"] == (1878.72, 1878.66) and found["die"] == 2600.0
    assert abs(found["utilization"] - 0.56) < 0.0005


def test_lapwing_side_on_the_derivative_misses_its_utilization():
    settings, masters = level("lapwing")
    found = check_floorplan.outline_findings(settings, masters, *FROZEN_AREAS["lapwing16"])
    assert found["core"] != (1878.72, 1878.66)
    assert abs(found["utilization"] - float(settings["floorplan_utilization"])) > check_floorplan.UTILIZATION_TOLERANCE


def test_empty_side_is_computed_from_the_areas():
    settings, masters = level("lapwing16")
    found = check_floorplan.outline_findings(dict(settings, floorplan_core_side=""), masters, *FROZEN_AREAS["lapwing16"])
    assert not found["frozen"] and abs(found["side"] - 1878.53) < 0.01


def test_fft_gap_bounds_of_the_level():
    settings, _ = level("lapwing16")
    least, most = check_floorplan.fft_gap_bounds(settings)
    assert (least, round(most, 2)) == (294.84, 302.4)
    assert not least <= 290.0 <= most and not least <= 303.0 <= most


def test_layout_of_another_level_is_told_apart():
    netlist = "module lapwing16(clk, rst_n);\n  input clk;\nendmodule\n"
    design, modules = check_floorplan.design_names(DEF_TEMPLATE.replace("DESIGN probe", "DESIGN lapwing16"), netlist)
    assert (design, modules) == ("lapwing16", ["lapwing16"])
    assert level("lapwing")[0]["design_top"] not in modules
