import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
RUNNER = HERE / "run_directed.py"
sys.path.insert(0, str(HERE))

import run_directed  # noqa: E402

PASSED_RUN = """FIGURE fft1024_cycles 5180
FIGURE packets_in_flight 16
FIGURE sample_overruns 0
FIGURE fft_busy_pct 57
FIGURE cycles 1946189
test=workload: 67 checks
BENCH PASS
SCHEDULER windows_skipped 0 0 0 0
SCHEDULER windows_taken 9000 4500 2200 1100
SCHEDULER longest_window_wait 1200 2100 3500 4000
SCHEDULER demodulation_dropped 0
SCHEDULER late_detections 0
"""


def run(*arguments, env=None):
    return subprocess.run([sys.executable, str(RUNNER), *arguments], cwd=ROOT, capture_output=True, text=True,
                          env=env, timeout=3600)


def test_clean_run_passes():
    lines, status = run_directed.judge("case", PASSED_RUN, 0)
    assert status == 0 and lines[-1].startswith("PASS")


def test_overruns_are_a_miss():
    text = PASSED_RUN.replace("sample_overruns 0", "sample_overruns 37").replace(
        "BENCH PASS", "BENCH FAIL at 90 ns: 37 sample overruns at peak load").replace(
        "windows_skipped 0 0 0 0", "windows_skipped 30 7 0 0")
    lines, status = run_directed.judge("case", text, 0)
    assert status == 1 and lines[-1].startswith("MISS case: 37 sample overruns with 16 packets in flight")
    assert "SF7 30, SF8 7" in lines[1]


def test_run_without_figures_fails():
    text = "BENCH FAIL at 5 ns: no case index in build/none/workload_c16 (run the case generator)\n"
    lines, status = run_directed.judge("case", text, 0)
    assert status == 1 and lines[0].startswith("FAIL case: no FIGURE") and "no case index" in lines[0]


def test_crash_after_figures_fails():
    lines, status = run_directed.judge("case", PASSED_RUN + "%Error: lapwing_tb.sv:10: crash\n", 134)
    assert status == 1 and lines[-1].startswith("MISS")


def test_run_without_probe_fails():
    text = "\n".join(line for line in PASSED_RUN.splitlines() if not line.startswith("SCHEDULER"))
    lines, status = run_directed.judge("case", text, 0)
    assert status == 1 and "SCHEDULER" in lines[0]


def test_unknown_case_fails():
    result = run("--level", "lapwing16", "--case", "no_such_case")
    assert result.returncode == 1 and "FAIL no case no_such_case" in result.stdout


def test_missing_simulator_fails():
    env = dict(os.environ, PATH=str(Path(sys.executable).parent))
    result = run("--level", "lapwing16", env=env)
    assert result.returncode == 1 and "FAIL verilator not found" in result.stdout


# The bench itself must reject a case folder that does not exist; this builds the bench when needed.
def test_missing_case_folder_fails():
    result = run("--level", "lapwing16", "--cases", "build/directed/no_such_folder", "--timeout", "300")
    assert result.returncode == 1
    assert "FAIL build/directed/no_such_folder on lapwing16: no FIGURE" in result.stdout and "no case index" in result.stdout
