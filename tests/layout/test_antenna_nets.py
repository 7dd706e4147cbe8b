import os
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parents[2]
IO_GDS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_io" / "gds" / "sg13g2_io.gds"

# An input pad at the origin and an output pad 100 um east of it, both unrotated
DEF_TEXT = """VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 400000 ) ;
COMPONENTS 2 ;
    - u_pad_in sg13g2_IOPadIn + FIXED ( 0 0 ) N ;
    - u_pad_out sg13g2_IOPadOut16mA + SOURCE DIST + FIXED ( 100000 0 ) N ;
END COMPONENTS
NETS 2 ;
    - from_pad ( u_pad_in p2c ) ( u_gate A ) ;
    - to_pad ( u_driver X ) ( u_pad_out c2p ) ;
END NETS
END DESIGN
"""


def draw(path, wire_out):
    layout = kdb.Layout()
    layout.read(str(IO_GDS))
    top = layout.create_cell("probe")
    for name, x in (("sg13g2_IOPadIn", 0.0), ("sg13g2_IOPadOut16mA", 100.0)):
        top.insert(kdb.DCellInstArray(layout.cell(name).cell_index(), kdb.DTrans(x, 0.0)))

    def box(layer, left, bottom, right, top_edge):
        top.shapes(layout.layer(layer, 0)).insert(kdb.DBox(left, bottom, right, top_edge))

    # A gate in the core, joined from its poly through Metal1 and Via1 to the input pad's wire
    box(1, 38.0, 230.0, 42.0, 232.0)
    box(5, 39.9, 229.5, 40.1, 233.5)
    box(5, 39.7, 233.5, 40.3, 234.3)
    box(6, 39.92, 233.82, 40.08, 233.98)
    box(8, 39.6, 233.6, 40.4, 234.4)
    box(19, 39.9, 233.9, 40.1, 234.1)
    box(10, 39.83, 170.0, 40.12, 234.4)
    if wire_out:
        box(10, 139.0, 170.0, 141.0, 260.0)
    layout.write(str(path))


def run(tmp_path, wire_out):
    gds = tmp_path / "probe.gds"
    def_path = tmp_path / "probe.def"
    draw(gds, wire_out)
    def_path.write_text(DEF_TEXT)
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "antenna_nets.py"), "--gds", str(gds),
                           "--def", str(def_path), "--top", "probe", "--threads", "1"],
                          capture_output=True, text=True, timeout=300)


def test_both_pad_nets_reach_a_gate_and_the_core(tmp_path):
    result = run(tmp_path, wire_out=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS pad nets extracted with a gate and a wire to the core: 2 of 2" in result.stdout


def test_unwired_output_pin_fails(tmp_path):
    # The output pad's own predriver gates sit on its pin, and must not pass as the net from the core.
    result = run(tmp_path, wire_out=False)
    assert result.returncode == 1
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL u_pad_out") or "at u_pad_out" in line]
    assert failed, result.stdout
    assert "FAIL pad nets extracted with a gate and a wire to the core: 1 of 2" in result.stdout
