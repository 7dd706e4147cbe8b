#!/usr/bin/env python3
"""Run a directed peak-load case through the chip's testbench and judge its sample overruns."""

import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "tests"))

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_CORE_MODEL = KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
MODELS = [HERE / "kit_cells.sv", SRAM_CORE_MODEL]
PROBES = [HERE / "scheduler_probe.sv"]
SF_NAMES = ("SF7", "SF8", "SF9", "SF10")


class CannotRun(Exception):
    pass


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} {path} missing")
    return path


# DESIGN
def description(level, grade=None):
    grade = grade or level
    name = "design.json" if grade == "lapwing" else f"designs/{grade}.json"
    design = json.loads(require(ROOT / name, "design description").read_text())
    if design.get("top") != level:
        raise CannotRun(f"{name} describes the top {design.get('top')}, not {level}")
    return design


def context_count(design):
    top = require(ROOT / design["files"][-1], "top module")
    found = re.search(r"lapwing_core\s*#\s*\(\s*\.NUM_CONTEXTS\s*\(\s*(\d+)\s*\)", top.read_text())
    if found:
        return int(found[1])
    core = require(ROOT / "rtl/lapwing_core.sv", "core module").read_text()
    found = re.search(r"parameter\s+int\s+NUM_CONTEXTS\s*=\s*(\d+)", core)
    if not found:
        raise CannotRun("no NUM_CONTEXTS in rtl/lapwing_core.sv")
    return int(found[1])


# STIMULUS
def case_file(name, contexts):
    for candidate in (HERE / f"{name}_c{contexts}.json", HERE / f"{name}.json"):
        if candidate.is_file():
            return candidate
    raise CannotRun(f"no case {name} for {contexts} contexts in {HERE.relative_to(ROOT)}")


def generate(path, contexts, out):
    import gen_cases

    case = json.loads(path.read_text())
    if contexts not in case.get("contexts", []):
        raise CannotRun(f"{path.name} has no variant for {contexts} contexts")
    folder = out / f"workload_c{contexts}"
    folder.mkdir(parents=True, exist_ok=True)
    try:
        index, samples, records = gen_cases.build(case, contexts)
    except gen_cases.CaseError as error:
        raise CannotRun(f"{path.name}: {error}")
    source = str(path.relative_to(ROOT))
    gen_cases.write_hex(folder / "index.hex", index, 8, source)
    gen_cases.write_hex(folder / "samples.hex", samples, 4, source)
    gen_cases.write_hex(folder / "records.hex", records, 8, source)
    print(f"case {source}: {index[3]} records, {index[4] // 4} samples a channel, "
          f"{index[10]} packets in flight in the model")


# PROCESSES
# Each command runs in a session of its own, so that a time-out ends every process it started.
def run_logged(command, log, timeout, what):
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                       start_new_session=True)
        except OSError as error:
            raise CannotRun(f"{what} does not start: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{what} timed out after {timeout} s (log {log.relative_to(ROOT)})")
    return status


def build(design, folder, timeout, threads):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise CannotRun("verilator not found on PATH")
    bench = design.get("bench") or {}
    sources = [require(path, "cell model") for path in MODELS]
    sources += [require(ROOT / name, "RTL file") for name in design["files"]]
    sources += [require(ROOT / name, "bench file") for name in bench.get("files", [])]
    sources += [require(path, "probe") for path in PROBES]
    defines = ["FUNCTIONAL", "UNIT_DELAY="] + list(bench.get("defines", []))
    objects = folder / "obj"
    command = [verilator, "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "4", "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", bench.get("top", "lapwing_tb"), "--Mdir", str(objects), "-o", "bench"]
    command += [f"-D{define}" for define in defines]
    command += [f"-I{ROOT / directory}" for directory in ("tests/netlist", "tb", "rtl")] + [f"-I{ROOT}"]
    command += [str(path) for path in sources]

    # A build is reused while its command and the content of every source are unchanged. The
    # sources are hashed before the build starts, so an edit made during a build is seen next time.
    binary = objects / "bench"
    stamp = folder / "build.cmd"
    line = " ".join(command) + "\n" + "".join(
        f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}\n" for path in sources)
    command[1:1] = ["-j", str(threads)]
    if binary.is_file() and stamp.is_file() and stamp.read_text() == line:
        print(f"build: reused {binary.relative_to(ROOT)}")
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    log = folder / "build.log"
    started = time.monotonic()
    status = run_logged(command, log, timeout, "verilator")
    if status != 0 or not binary.is_file():
        tail = "\n".join(line[:160] for line in log.read_text(errors="replace").splitlines()[-8:])
        raise CannotRun(f"verilator exited with {status} (log {log.relative_to(ROOT)}):\n{tail}")
    stamp.write_text(line)
    print(f"build: {time.monotonic() - started:.0f} s, log {log.relative_to(ROOT)}")
    return binary


# JUDGEMENT
def read_log(text):
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.M)}
    scheduler = {name: [int(v) for v in values.split()]
                 for name, values in re.findall(r"^SCHEDULER (\w+)((?: -?\d+)+)\s*$", text, re.M)}
    failures = re.findall(r"^BENCH FAIL.*$", text, re.M)
    failures += re.findall(r"^.*(?:%Error|Assertion failed).*$", text, re.M)
    passed = re.search(r"^BENCH PASS\s*$", text, re.M) is not None and not failures
    return figures, scheduler, failures, passed


def judge(name, text, status):
    """Lines to print and the exit status: 0 for a pass, 1 for a miss or a run that cannot be judged."""
    figures, scheduler, failures, passed = read_log(text)
    lines = []
    if "sample_overruns" not in figures or "packets_in_flight" not in figures:
        cause = failures[0] if failures else f"simulation exited with {status}"
        return [f"FAIL {name}: no FIGURE sample_overruns or packets_in_flight line ({cause})"], 1
    if not scheduler.get("windows_skipped") or not scheduler.get("longest_window_wait") \
            or "demodulation_dropped" not in scheduler:
        return [f"FAIL {name}: no SCHEDULER lines from the scheduler probe"], 1
    if status != 0 and passed:
        return [f"FAIL {name}: simulation exited with {status} after BENCH PASS"], 1

    overruns = figures["sample_overruns"]
    in_flight = figures["packets_in_flight"]
    skipped = scheduler["windows_skipped"]
    waits = scheduler["longest_window_wait"]
    lines.append(f"figures: sample_overruns {overruns}, packets_in_flight {in_flight}, "
                 f"fft_busy_pct {figures.get('fft_busy_pct', 'none')}, cycles {figures.get('cycles', 'none')}")
    lines.append("windows skipped: " + ", ".join(f"{sf} {n}" for sf, n in zip(SF_NAMES, skipped))
                 + f"; demodulation jobs dropped {scheduler['demodulation_dropped'][0]}"
                 + f"; late detections {scheduler.get('late_detections', ['none'])[0]}")
    lines.append("longest window wait (core cycles): "
                 + ", ".join(f"{sf} {n}" for sf, n in zip(SF_NAMES, waits)))
    bench = "BENCH PASS" if passed else (failures[0] if failures else "no BENCH PASS line")
    if passed and overruns == 0:
        lines.append(f"PASS {name}: no sample overrun with {in_flight} packets in flight")
        return lines, 0
    lines.append(f"MISS {name}: {overruns} sample overruns with {in_flight} packets in flight, "
                 f"{sum(skipped)} detection windows skipped ({bench})")
    return lines, 1


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="lapwing or a derivative with designs/LEVEL.json")
    parser.add_argument("--grade", help="speed grade of the level, whose designs/GRADE.json gives the core period")
    parser.add_argument("--case", default="sf10_aligned", help="case NAME_cCONTEXTS.json or NAME.json here")
    parser.add_argument("--cases", type=Path, help="a case folder to run as it is, instead of generating one")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4, help="jobs of the build")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds of simulation")
    args = parser.parse_args()

    design = description(args.level)
    grade = args.grade or args.level
    grade_design = description(args.level, grade)
    contexts = context_count(design)
    variant = min(contexts, 16)
    folder = ROOT / "build" / "directed" / args.level
    name = f"{args.case if args.cases is None else args.cases} on {grade}"
    print(f"directed {name}: {contexts} contexts")
    if shutil.which("verilator") is None:
        raise CannotRun("verilator not found on PATH")

    if args.cases is None:
        path = case_file(args.case, variant)
        cases = folder / args.case / "cases"
        generate(path, variant, cases)
    else:
        cases = args.cases.resolve() if args.cases.is_absolute() else (ROOT / args.cases)
    binary = build(design, folder, args.build_timeout, args.threads)

    # One bench build serves every grade of the level, each run at its grade's period.
    period = grade_design["clocks"][0]["period_ns"]
    try:
        relative = cases.relative_to(ROOT)
    except ValueError:
        relative = cases
    command = [str(binary), f"+verilator+seed+{args.seed}", "+test=workload", f"+cases={relative}",
               f"+period_ns={period}"]
    runs = folder if grade == args.level else folder / grade
    log = runs / args.case / "run.log" if args.cases is None else runs / "run_given_cases.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    print("run: " + " ".join(command))
    started = time.monotonic()
    status = run_logged(command, log, args.timeout, "simulation")
    print(f"run: {time.monotonic() - started:.0f} s, exit {status}, log {log.relative_to(ROOT)}")

    lines, verdict = judge(name, log.read_text(errors="replace"), status)
    for line in lines:
        print(line)
    return verdict


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
