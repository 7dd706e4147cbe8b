"""Reads a whole sign-off run and names the commit whose files it judged."""

import hashlib
import json
import subprocess
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent


class ReportError(Exception):
    pass


def load_report(run_folder):
    path = Path(run_folder) / "report.json"
    if not path.is_file():
        raise ReportError(f"sign-off report {path} missing (run make signoff first)")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"sign-off report {path} does not read: {error}")
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise ReportError(f"sign-off report {path} has no {key}")
    return report


def check(report, name):
    found = report["checks"].get(name)
    if found is None:
        raise ReportError(f"the sign-off report has no {name} check")
    return found


def item(report, check_name, item_name):
    for entry in check(report, check_name)["items"]:
        if entry["name"] == item_name:
            return entry
    raise ReportError(f"the sign-off report's {check_name} check has no item {item_name}")


def figure(report, name):
    value = report["figures"].get(name)
    if value is None:
        raise ReportError(f"the sign-off report has no figure {name}")
    return value


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=PROJECT, capture_output=True, text=True)
    if result.returncode != 0:
        raise ReportError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


# COMMIT OF THE RUN
# The report keeps a hash of every file that the run read, the layout and
# GDS among them. A run belongs to the checkout's commit only when each of
# those files is still the same here and no tracked file is modified.
def run_commit(report, stated=None):
    if stated:
        return f"{stated} (stated)"
    if not report["inputs"]:
        raise ReportError("the sign-off report names no input files, so its commit is unknown")
    differing = []
    for name, digest in sorted(report["inputs"].items()):
        path = PROJECT / name
        if not path.is_file():
            differing.append(f"{name} missing")
        elif sha256(path) != digest:
            differing.append(f"{name} changed")
    if differing:
        raise ReportError("the sign-off run judged other files than this checkout holds: "
                          + ", ".join(differing[:5]) + (f" and {len(differing) - 5} more" if len(differing) > 5 else ""))
    commit = git("rev-parse", "--short", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        raise ReportError(f"the checkout of commit {commit} has modified files, so the run belongs to no commit")
    return commit
