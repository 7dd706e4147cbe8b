"""Insertion delay and skew of each clock at each corner, measured on the final layout."""

import argparse
import concurrent.futures
import csv
import os
import subprocess
import sys
from pathlib import Path

CLOCKS = ["clk", "smp_clk", "ring_clk"]
GROUPS = ["port", "macro", "register"]
MACRO_COUNT = 9
SCRIPT = Path(__file__).with_suffix(".tcl")


def run_corner(corner, arguments):
    out_dir = Path(arguments.out).parent
    sinks = out_dir / f"clock_sinks_{corner}.txt"
    log = out_dir / f"clock_report_{corner}.log"
    sinks.unlink(missing_ok=True)
    environment = dict(os.environ, CLOCK_CORNER=corner, DEF_FILE=arguments.def_file,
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
    for line in text.splitlines():
        if line.startswith("NOTE "):
            print(line)
    return sinks


def read_sinks(path):
    arrivals = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 5 or words[2] not in GROUPS:
            raise RuntimeError(f"{path}:{number} does not parse: {line.strip()}")
        corner, clock, group, pin, arrival = words
        arrivals.setdefault((corner, clock, group), {})[pin] = float(arrival)
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/lapwing/6_final.def")
    parser.add_argument("--spef-prefix", default="build/lapwing/6_final",
                        help="the corner's parasitics are read from PREFIX_CORNER.spef")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--out", default="build/lapwing/reports/clock_tree.csv")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)

    failures = []
    arrivals = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {corner: pool.submit(run_corner, corner, arguments) for corner in arguments.corners}
        for corner, future in futures.items():
            try:
                arrivals.update(read_sinks(future.result()))
            except (RuntimeError, subprocess.TimeoutExpired) as error:
                failures.append(str(error))

    # TABLE
    rows = []
    for corner in arguments.corners:
        macros = set()
        for clock in CLOCKS:
            for group in GROUPS:
                pins = arrivals.get((corner, clock, group), {})
                if group == "macro":
                    macros.update(pin.rsplit("/", 1)[0] for pin in pins)
                if not pins:
                    if group != "macro" and not any(corner in failure for failure in failures):
                        failures.append(f"corner {corner}: no {group} sinks on {clock}")
                    rows.append([corner, clock, group, 0, "", "", "", ""])
                    continue
                values = list(pins.values())
                low, high = min(values), max(values)
                rows.append([corner, clock, group, len(values), f"{low:.3f}", f"{sum(values) / len(values):.3f}",
                             f"{high:.3f}", f"{high - low:.3f}"])
        if len(macros) != MACRO_COUNT and not any(corner in failure for failure in failures):
            failures.append(f"corner {corner}: clock reaches {len(macros)} of {MACRO_COUNT} macros")

    header = ["corner", "clock", "sinks", "pins", "min_ns", "mean_ns", "max_ns", "skew_ns"]
    with open(arguments.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)
    widths = [6, 9, 9, 6, 7, 8, 7, 8]
    print("  ".join(name.rjust(width) for name, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(value or "-").rjust(width) for value, width in zip(row, widths)))
    print(f"table written to {arguments.out}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
