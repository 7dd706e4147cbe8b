import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# One row with one spare group (a NAND, a scan flop and their tie cell) and a logic cell
DEF_TEMPLATE = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 3780 ) ;
ROW row_0 CoreSite 0 0 N DO 125 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - logic_0 sg13g2_buf_4 + PLACED ( 0 0 ) N ;
    - spare_0_0 sg13g2_nand2_2 + PLACED ( 9600 0 ) N ;
    - spare_0_1 sg13g2_sdfrbpq_2 + PLACED ( 19200 0 ) N ;
    - spare_0_tie_0 sg13g2_tielo + PLACED ( 48000 0 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_0_low_0 ( spare_0_tie_0 L_LO ) {tied} + USE SIGNAL ;
    - clk ( spare_0_1 CLK ) + USE CLOCK ;
    - data ( logic_0 X ) {taken} + USE SIGNAL ;
    - out ( spare_0_0 Y ) {load} + USE SIGNAL ;
END NETS
END DESIGN
"""

TIED = ("( spare_0_0 A ) ( spare_0_0 B ) ( spare_0_1 D ) ( spare_0_1 RESET_B ) "
        "( spare_0_1 SCD ) ( spare_0_1 SCE )")


def run_check(tmp_path, **fields):
    values = {"tied": TIED, "taken": "", "load": ""}
    values.update(fields)
    path = tmp_path / "probe.def"
    path.write_text(DEF_TEMPLATE.format(**values))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_targets.py"), "--def", str(path)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def line(output, target):
    return next(text for text in output.splitlines() if target in text)


def test_unused_spares_count(tmp_path):
    _, output = run_check(tmp_path)
    assert "0 spare cells used" in output
    assert line(output, "every spare input tied off").startswith("PASS")
    assert "3 cells" in line(output, "at least 2% of cell area")


def test_used_spare_no_longer_counts(tmp_path):
    tied = TIED.replace("( spare_0_0 A ) ( spare_0_0 B ) ", "")
    _, output = run_check(tmp_path, tied=tied, taken="( spare_0_0 A ) ( spare_0_0 B )", load="( logic_0 A )")
    assert "1 spare cells used: spare_0_0" in output
    assert "2 cells" in line(output, "at least 2% of cell area")
    assert line(output, "every spare input tied off").startswith("PASS")


def test_loose_input_of_unused_spare_fails(tmp_path):
    code, output = run_check(tmp_path, tied=TIED.replace("( spare_0_0 B ) ", ""))
    assert code == 1
    assert line(output, "every spare input tied off").startswith("FAIL")
    assert "spare_0_0/B" in output


def test_missing_layout_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_targets.py"),
                             "--def", str(tmp_path / "none.def")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL" in result.stdout
