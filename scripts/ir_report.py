"""Static IR drop of the core rails from a whole sign-off run, held to the specification's limit."""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

from signoff_run import PROJECT, ReportError, check, figure, item, load_report, run_commit

RAILS = ("VDD", "VSS")
PEAK_LOAD_FACTOR = 1.25
DROP_AT_PEAK_LOAD_PCT = 2.0
AGREEMENT = 0.01


def drops(path, rail, supply):
    if not path.is_file():
        raise ReportError(f"IR voltages {path} missing")
    worst = None
    total = 0.0
    count = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                voltage = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise ReportError(f"{path} line {reader.line_num} does not read")
            drop = supply - voltage if rail == "VDD" else voltage
            worst = drop if worst is None else max(worst, drop)
            total += drop
            count += 1
    if worst is None:
        raise ReportError(f"{path} holds no nodes")
    return worst, total / count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="lapwing", help="chip of the family, which names the defaults below")
    parser.add_argument("--run", help="folder of a whole sign-off run; build/signoff of the level by default")
    parser.add_argument("--limits", help="signoff/LEVEL.limits.toml by default")
    parser.add_argument("--commit", help="commit of a run made in another checkout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    level = arguments.level
    arguments.run = arguments.run or ("build/signoff" if level == "lapwing" else f"build/signoff_{level}")
    arguments.limits = arguments.limits or f"signoff/{level}.limits.toml"

    run = Path(arguments.run)
    try:
        report = load_report(run)
        if report.get("name") != level:
            raise ReportError(f"the sign-off run {run} is of {report.get('name')}, not of {level}")
        commit = run_commit(report, arguments.commit)

        # LIMIT
        # Static drop is linear in the current, so 2% at 1.25 times the
        # peak-load power is 2% / 1.25 at that power.
        limits = tomllib.loads((PROJECT / arguments.limits).read_text())
        limit = limits.get("limits", {}).get("ir_drop_pct")
        if limit is None:
            raise ReportError(f"{arguments.limits} gives no ir_drop_pct")
        derived = DROP_AT_PEAK_LOAD_PCT / PEAK_LOAD_FACTOR
        if abs(limit - derived) > 1e-9:
            raise ReportError(f"{arguments.limits} gives {limit}%, the specification's 2% at 1.25 times peak load is {derived}%")

        # POWER
        power = check(report, "power")
        total = item(report, "power", "total")
        found = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", total["text"])
        if power["status"] not in ("pass", "fail") or not found:
            raise ReportError(f"power check {power['status']}: {total['text']}")
        power_mw = figure(report, "power_mw")
        workload, mode, corner = found[2].rstrip(","), found[3].rstrip(","), found[4]
        workload_ms = figure(report, "workload_ns") / 1e6

        # RAILS
        ir = check(report, "ir")
        if ir["status"] not in ("pass", "fail"):
            raise ReportError(f"IR check {ir['status']}")
        # Both rails are held to the core supply of the power corner.
        found = re.search(r"_(\d+)p(\d+)V_", corner)
        if not found:
            raise ReportError(f"corner {corner} names no supply voltage")
        supply = float(f"{found[1]}.{found[2]}")
        rows = []
        for rail in RAILS:
            entry = item(report, "ir", f"drop/{rail}")
            found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)", entry["text"])
            if not found:
                raise ReportError(f"IR item drop/{rail} does not read: {entry['text']}")
            percent, judged_limit, millivolts = float(found[1]), float(found[2]), float(found[3])
            if abs(judged_limit - limit) > 1e-9:
                raise ReportError(f"the run judged {rail} against {judged_limit}%, the limit is {limit}%")
            drop, average = drops(run / "ir" / f"{rail}.voltage.csv", rail, supply)
            # The run's own figures and its voltage map must tell the same story.
            if abs(drop * 1000 - millivolts) > max(0.02, AGREEMENT * millivolts):
                raise ReportError(f"{rail}: the voltage map's worst drop {drop * 1000:.3f} mV differs from the report's {millivolts} mV")
            rows.append({"rail": rail, "mv": drop * 1000, "percent": 100 * drop / supply,
                         "average_mv": average * 1000,
                         "status": entry["status"], "where": f"{found[4]} at ({found[5]}, {found[6]}) um"})
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    lines = [
        f"Static IR drop of the core rails of {level}",
        "",
        f"Sign-off run: {run} (verdict {report['verdict']}), commit {commit}",
        f"Power: {power_mw:.2f} mW, the total of the {workload} bench run ({workload_ms:.0f} ms of chip time at peak load), mode {mode}, corner {corner}",
        f"Limit: {DROP_AT_PEAK_LOAD_PCT:.1f}% of the supply at {PEAK_LOAD_FACTOR} times peak-load power. Static drop is linear in the current, "
        f"so the limit at the measured power is {DROP_AT_PEAK_LOAD_PCT:.1f}% / {PEAK_LOAD_FACTOR} = {limit:.1f}%.",
        "",
        f"{'Rail':<5} {'Worst mV':>9} {'Mean mV':>11} {'Worst %':>8} {'Limit %':>8} {'x1.25 %':>8} {'Limit %':>8}  {'Result':<6} Worst node",
    ]
    misses = 0
    for row in rows:
        passed = row["percent"] <= limit and row["status"] == "pass"
        misses += not passed
        lines.append(f"{row['rail']:<5} {row['mv']:>9.3f} {row['average_mv']:>11.3f} {row['percent']:>8.3f} {limit:>8.1f} "
                     f"{row['percent'] * PEAK_LOAD_FACTOR:>8.3f} {DROP_AT_PEAK_LOAD_PCT:>8.1f}  {'pass' if passed else 'MISS':<6} {row['where']}")
    lines += ["", f"Supply {supply:.2f} V, over the supply pads' pin shapes as ideal sources. "
                  "The mean is taken over the cells' supply pins. The x1.25 column scales the drop to 1.25 times the measured power and is held to 2%."]
    for note in check(report, "ir")["notes"]:
        lines.append(f"Sign-off note: {note}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
