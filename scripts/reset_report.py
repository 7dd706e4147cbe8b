"""Insertion delay, levels and recovery and removal slack of the core reset net at each corner."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_suffix(".tcl")


def run_corner(corner, arguments):
    out_dir = Path(arguments.out_dir)
    sinks = out_dir / f"reset_sinks_{corner}.txt"
    log = out_dir / f"reset_report_{corner}.log"
    sinks.unlink(missing_ok=True)
    environment = dict(os.environ, RESET_CORNER=corner, DEF_FILE=arguments.def_file,
                       SPEF_FILE=f"{arguments.spef_prefix}_{corner}.spef", SINKS_FILE=str(sinks))
    with open(log, "w") as stream:
        result = subprocess.run([arguments.openroad, "-exit", "-no_splash", "-threads", "1", str(SCRIPT)],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                timeout=arguments.timeout)
    text = log.read_text(errors="replace")
    if result.returncode != 0 or f"sinks of corner {corner} written" not in text:
        failures = [line for line in text.splitlines() if line.startswith(("FAIL", "Error", "[ERROR"))]
        raise RuntimeError(f"corner {corner}: session failed ({result.returncode}), see {log}: "
                           + " ".join(failures[-3:]))
    return text, sinks


def read_checks(corner, text):
    checks = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["CHECK"]:
            if len(words) != 5 or words[1] != corner:
                raise RuntimeError(f"corner {corner}: check line does not parse: {line}")
            checks[words[2]] = (float(words[3]), words[4])
    for check in ("recovery", "removal"):
        if check not in checks:
            raise RuntimeError(f"corner {corner}: no {check} slack in the session's output")
    return checks


# The path reports of the session, from the first startpoint to the last slack
def path_reports(text):
    lines = text.splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    ends = [index for index, line in enumerate(lines) if re.search(r"slack \((MET|VIOLATED)\)", line)]
    if not starts or not ends:
        return ""
    return "\n".join(lines[starts[0]:ends[-1] + 1])


def read_sinks(corner, path):
    sinks = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 6 or words[0] != corner:
            raise RuntimeError(f"{path}:{number} does not parse: {line.strip()}")
        _, pin, cell, level, late, early = words
        sinks.append((pin, cell, int(level), float(late), float(early)))
    if not sinks:
        raise RuntimeError(f"{path} lists no sink")
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/lapwing/6_final.def")
    parser.add_argument("--spef-prefix", default="build/lapwing/6_final",
                        help="the corner's parasitics are read from PREFIX_CORNER.spef")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out-dir", default="build/lapwing/reports")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    Path(arguments.out_dir).mkdir(parents=True, exist_ok=True)

    failures = []
    results = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {corner: pool.submit(run_corner, corner, arguments) for corner in arguments.corners}
        for corner, future in futures.items():
            try:
                text, sinks_file = future.result()
                results[corner] = (read_checks(corner, text), read_sinks(corner, sinks_file), text)
            except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
                failures.append(str(error))

    # TABLE
    # Insertion delay runs from the synchronizer's clock pin to each flop reset pin.
    header = ["corner", "reset_pins", "most_levels", "least_levels", "late_min_ns", "late_max_ns", "spread_ns",
              "early_min_ns", "early_max_ns", "recovery_ns", "removal_ns"]
    rows = []
    for corner in arguments.corners:
        if corner not in results:
            continue
        checks, sinks, _ = results[corner]
        resets = [sink for sink in sinks if sink[0].endswith(("/RESET_B", "/SET_B"))]
        if not resets:
            failures.append(f"corner {corner}: no flop reset pin among the sinks")
            continue
        levels = [sink[2] for sink in resets]
        late = [sink[3] for sink in resets]
        early = [sink[4] for sink in resets]
        rows.append([corner, len(resets), max(levels), min(levels), f"{min(late):.3f}", f"{max(late):.3f}",
                     f"{max(late) - min(late):.3f}", f"{min(early):.3f}", f"{max(early):.3f}",
                     f"{checks['recovery'][0]:+.3f}", f"{checks['removal'][0]:+.3f}"])
    widths = [max([len(header[column])] + [len(str(row[column])) for row in rows]) for column in range(len(header))]
    print(f"Core reset net of {arguments.def_file}")
    print("  ".join(name.rjust(width) for name, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))
    print()
    for corner in arguments.corners:
        if corner in results:
            checks, _, text = results[corner]
            for check in ("recovery", "removal"):
                print(f"worst {check} at {corner}: {checks[check][0]:+.4f} ns at {checks[check][1]}")
    for corner in arguments.corners:
        if corner in results:
            print(f"\nPaths at corner {corner}\n")
            print(path_reports(results[corner][2]))
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
