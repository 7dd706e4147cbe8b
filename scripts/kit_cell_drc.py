"""The kit's DRC deck, density rules aside, on its SRAMs, pad cells and bond pad, alone and abutted as the pad ring places them."""

import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as rdb

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
FLOW = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
IO_GDS = PDK / "libs.ref" / "sg13g2_io" / "gds" / "sg13g2_io.gds"
BONDPAD_GDS = FLOW / "platforms" / "ihp-sg13g2" / "gds" / "bondpad_70x70.gds"
SRAM_GDS = PDK / "libs.ref" / "sg13g2_sram" / "gds"
RUN_DRC = PDK / "libs.tech" / "klayout" / "tech" / "drc" / "run_drc.py"

# The ring puts the bond pad's lower left corner 5 um in from the pad cell's, and abuts it on the
# cell's outer edge (pad cell at y = 70 um, bond pad from y = 0 to 70 um).
PADS = ["sg13g2_IOPadIn", "sg13g2_IOPadOut16mA", "sg13g2_IOPadVdd", "sg13g2_IOPadVss",
        "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"]
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
CASES = {sram: [(sram, 0.0, 0.0)] for sram in SRAMS}
CASES["bondpad_70x70"] = [("bondpad_70x70", 5.0, 0.0)]
CASES.update({pad: [(pad, 0.0, 70.0)] for pad in PADS})
CASES.update({f"{pad}_with_bondpad": [(pad, 0.0, 70.0), ("bondpad_70x70", 5.0, 0.0)] for pad in PADS})


def write_case(name, placements, path):
    layout = kdb.Layout()
    layout.read(str(IO_GDS))
    layout.read(str(BONDPAD_GDS))
    for sram in SRAMS:
        layout.read(str(SRAM_GDS / f"{sram}.gds"))
    top = layout.create_cell(name)
    for master, x, y in placements:
        cell = layout.cell(master)
        if cell is None:
            sys.exit(f"FAIL {master} not found in the kit's GDS")
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(x, y)))
    options = kdb.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(str(path), options)


def count_markers(run_dir):
    counts = {}
    reports = sorted(run_dir.glob("*.lyrdb"))
    if not reports:
        sys.exit(f"FAIL no report in {run_dir}")
    for report in reports:
        database = rdb.ReportDatabase("")
        database.load(str(report))
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            counts[rule] = counts.get(rule, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--def", dest="def_path")
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    failed = False
    markers = {}
    for name, placements in CASES.items():
        gds = out / f"{name}.gds"
        run_dir = out / name
        write_case(name, placements, gds)
        result = subprocess.run([sys.executable, str(RUN_DRC), f"--path={gds}", f"--topcell={name}",
                                 f"--run_dir={run_dir}", f"--mp={args.threads}", "--no_density"],
                                capture_output=True, text=True, timeout=3600)
        (out / f"{name}.log").write_text(result.stdout + result.stderr)
        # The kit's script exits 1 both where it finds markers and where a part of it fails.
        found = result.returncode == 1 and "Violations were detected" in result.stdout + result.stderr
        if result.returncode != 0 and not found:
            print(f"FAIL {name}: the deck exited with {result.returncode}")
            failed = True
            continue
        counts = count_markers(run_dir)
        if found != bool(counts):
            print(f"FAIL {name}: the deck's exit code does not match its reports")
            failed = True
            continue
        markers[name] = counts
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"
        print(f"{name}: markers {sum(counts.values())} ({listed})")

    if failed:
        sys.exit(1)

    # CHIP-WIDE SUMS
    # Every pad of the ring stands on its own bond pad, so each pair's markers repeat once a pad.
    if args.def_path:
        text = open(args.def_path).read()
        placed = collections.Counter(re.findall(r"^\s*- \S+ (sg13g2_IOPad\w+) ", text, re.M))
        totals = collections.Counter()
        for pad, count in placed.items():
            if pad not in PADS:
                sys.exit(f"FAIL {pad} in the DEF has no case")
            for rule, found_here in markers[f"{pad}_with_bondpad"].items():
                totals[rule] += count * found_here
        print(f"pads in {args.def_path}: " + ", ".join(f"{pad} {count}" for pad, count in sorted(placed.items())))
        print("markers over the ring: " + ", ".join(f"{rule} {count}" for rule, count in sorted(totals.items())))
    print("PASS the kit's deck ran on every case")


if __name__ == "__main__":
    main()
