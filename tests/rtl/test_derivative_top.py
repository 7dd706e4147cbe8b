import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "make_derivative_top.py"
ARGS = ["--top", "lapwing16", "--param", "NUM_CONTEXTS=16"]


def run(*extra):
    return subprocess.run([sys.executable, str(SCRIPT), *ARGS, *extra], cwd=ROOT, capture_output=True, text=True)


def test_committed_top_is_generated():
    result = run("--check")
    assert result.returncode == 0, result.stdout


def test_edited_top_fails(tmp_path):
    edited = tmp_path / "lapwing16.sv"
    shutil.copy(ROOT / "rtl" / "lapwing16.sv", edited)
    edited.write_text(edited.read_text().replace("NUM_CONTEXTS(16)", "NUM_CONTEXTS(12)"))
    result = run("--check", "--out", str(edited))
    assert result.returncode == 1 and "differs" in result.stdout


def test_source_without_core_fails(tmp_path):
    source = tmp_path / "lapwing.sv"
    source.write_text((ROOT / "rtl" / "lapwing.sv").read_text().replace("lapwing_core u_core (", "lapwing_core u_main ("))
    result = run("--check", "--source", str(source))
    assert result.returncode == 1 and "core instances" in result.stdout


def test_derivative_differs_only_in_name_and_parameter():
    released = (ROOT / "rtl" / "lapwing.sv").read_text().splitlines()
    derived = (ROOT / "rtl" / "lapwing16.sv").read_text().splitlines()
    assert derived[3:] == [line.replace("lapwing_core u_core (", "lapwing_core #(.NUM_CONTEXTS(16)) u_core (") for line in released[2:]]
    assert derived[2] == "module lapwing16 ("
