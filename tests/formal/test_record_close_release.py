import shutil
import subprocess
from pathlib import Path

HERE = Path(__file__).resolve().parent
RTL = HERE.parents[1] / "rtl" / "packet_buffer.sv"
READ_ISSUE = "read_issue = read_state == READ_ISSUE && !word_write;"


def prove(tmp_path, rtl_text):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "packet_buffer.sv").write_text(rtl_text)
    shutil.copy(RTL.parent / "clock_gate.sv", tmp_path / "rtl" / "clock_gate.sv")
    (tmp_path / "tests" / "formal" / "clock_gating").mkdir(parents=True)
    for name in ("record_close_release.sby", "record_close_release.sv", "clock_gating/sg13g2_slgcp_1.sv",
                 "clock_gating/clock_toggle.sv"):
        shutil.copy(HERE / name, tmp_path / "tests" / "formal" / name)
    return subprocess.run(["sby", "-f", "-d", str(tmp_path / "run"), "record_close_release.sby"],
                          cwd=tmp_path / "tests" / "formal", capture_output=True, text=True)


def test_close_and_release_never_meet(tmp_path):
    result = prove(tmp_path, RTL.read_text())
    assert result.returncode == 0, result.stdout[-2000:]
    assert "DONE (PASS" in result.stdout


def test_a_release_beside_a_decoder_write_is_found(tmp_path):
    text = RTL.read_text()
    assert READ_ISSUE in text
    result = prove(tmp_path, text.replace(READ_ISSUE, "read_issue = read_state == READ_ISSUE;"))
    assert result.returncode != 0
    assert "record_close_release.sv" in result.stdout and "DONE (FAIL" in result.stdout
