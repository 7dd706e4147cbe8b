"""Cuts a whole sign-off run and the own checks' outputs down to small inputs for the hand-off report tests."""

import csv
import json
import shutil
import sys
from pathlib import Path

KEPT_ROWS = 40


def main():
    run, checks, target = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    # Paths of the run are given as a build folder of the checkout would hold them. A run
    # copied from another checkout names its first folder, given after the target.
    text = (run / "report.json").read_text()
    for folder in [str(run.resolve())] + sys.argv[4:]:
        text = text.replace(folder, "build/signoff")
    report = json.loads(text)
    for name, entry in report["checks"].items():
        entry["items"] = [dict(found, text=found["text"][:200]) for found in entry["items"]]
        entry["figures"] = {}
        if name != "ir":
            entry["notes"] = []
    report["inputs"] = {}
    (target / "run/ir").mkdir(parents=True, exist_ok=True)
    (target / "run/report.json").write_text(json.dumps(report, indent=1) + "\n")

    # The worst nodes of each rail and the first rows of its voltage map.
    for rail in ("VDD", "VSS"):
        with open(run / "ir" / f"{rail}.voltage.csv", newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader)
            rows = list(reader)
        worst = sorted(rows, key=lambda row: float(row[5]), reverse=rail == "VSS")[:5]
        with open(target / "run/ir" / f"{rail}.voltage.csv", "w", newline="") as handle:
            csv.writer(handle).writerows([header] + rows[:KEPT_ROWS] + worst)

    (target / "checks").mkdir(parents=True, exist_ok=True)
    for name in ("scan", "bist", "reset", "floorplan", "targets"):
        shutil.copy(checks / f"{name}.out", target / "checks" / f"{name}.out")


if __name__ == "__main__":
    main()
