#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy the sources and apply the ECO patches to the copy.")
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--folders", nargs="+", default=["rtl", "tb"])
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    # COPY
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in args.folders:
        shutil.copytree(folder, out / folder)
    shutil.copy(args.design, out / "design.json")

    # PATCHES
    # A patch that does not apply exactly, even with an offset or fuzz, stops the build.
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"{patch} does not apply to the sources as committed")

    # DESIGN FILE
    # The copy's design file names the patched files, as paths from the project's root.
    design = json.loads((out / "design.json").read_text())
    design["files"] = [str(out / name) for name in design["files"]]
    design["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
    for name in design["files"] + design["bench"]["files"]:
        if not Path(name).is_file():
            sys.exit(f"{name} is named in the patched design file but missing")
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"{len(args.patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
