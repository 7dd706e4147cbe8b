#!/usr/bin/env python3

import argparse
import collections
import csv
import re
import sys

SRAM_MASTERS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")
CLOCK_GATE_MASTERS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")

GROUPS = [
    "SRAM read, sample ring 0",
    "SRAM read, sample ring 1",
    "SRAM read, sample ring 2",
    "SRAM read, sample ring 3",
    "SRAM read, FFT bank 0",
    "SRAM read, FFT bank 1",
    "SRAM read, FFT bank 2",
    "SRAM read, FFT bank 3",
    "SRAM read, packet buffer",
    "BIST capture",
    "phase add into the ring read address",
    "window commit into the job register",
    "butterfly complex multiply",
    "clock-gate enables",
    "reset recovery",
    "other",
]

MACRO_NAMES = [
    (re.compile(r"u_sample_ram_(\d)\."), "sample ring {}"),
    (re.compile(r"u_fft_bank_(\d)\."), "FFT bank {}"),
    (re.compile(r"u_packet_ram\."), "packet buffer"),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def register(pin):
    """Register name without its synthesis suffix and pin."""
    name = pin.rsplit("/", 1)[0]
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def macro_name(pin):
    for pattern, label in MACRO_NAMES:
        found = pattern.search(pin)
        if found:
            return label.format(*found.groups())
    return None


def unit(pin):
    """Module path below the core, as the name of a group of 'other'."""
    parts = register(pin).split(".")
    path = [part for part in parts[:-1] if part.startswith("u_") and part != "u_core"]
    return ".".join(path) if path else parts[0]


def units(members):
    found = collections.defaultdict(list)
    for row in members:
        found[unit(row["endpoint"])].append(row)
    return found


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    if row["check"] == "recovery":
        return "reset recovery"
    if row["end_cell"] in CLOCK_GATE_MASTERS:
        return "clock-gate enables"
    if row["start_cell"] in SRAM_MASTERS:
        if ".u_mbist." in end:
            return "BIST capture"
        name = macro_name(start)
        if name is None:
            fail(f"read of an unknown macro {start}")
        return f"SRAM read, {name}"
    if re.search(r"\.u_dechirp\.(pair_advance|fraction_ahead)\[", end):
        return "phase add into the ring read address"
    if re.search(r"\.u_sample_ring\.read_address", end):
        return "phase add into the ring read address"
    if re.search(r"\.u_job_scheduler\.job(_valid)?[\[.$]", end):
        return "window commit into the job register"
    if re.search(r"\.u_fft_engine\.(u_complex_multiplier|u_butterfly)\.", end):
        return "butterfly complex multiply"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="endpoints.tsv of scripts/path_census.tcl")
    parser.add_argument("--summary", help="grouped table, tab separated")
    parser.add_argument("--no-other", action="store_true", help="fail on an endpoint outside the named groups")
    arguments = parser.parse_args()

    try:
        with open(arguments.endpoints, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        fail(f"{arguments.endpoints}: {error.strerror}")
    if not rows:
        fail(f"{arguments.endpoints} lists no endpoint")

    groups = collections.defaultdict(list)
    for row in rows:
        row["slack"] = float(row["slack"])
        groups[classify(row)].append(row)

    lines = []
    for name in GROUPS:
        members = sorted(groups.get(name, []), key=lambda row: row["slack"])
        if not members:
            lines.append([name, "0", "", "", "", ""])
            continue
        pairs = collections.Counter(
            (register(row["startpoint"]).split("[")[0], register(row["endpoint"]).split("[")[0]) for row in members)
        worst = members[0]
        lines.append([
            name,
            str(len(members)),
            f"{worst['slack']:.3f}",
            f"{register(worst['startpoint'])} -> {register(worst['endpoint'])}",
            " -> ".join(pairs.most_common(1)[0][0]),
            ", ".join(f"{key} {len(rows)} ({min(row['slack'] for row in rows):.3f})" for key, rows in sorted(units(members).items(), key=lambda item: -len(item[1]))),
        ])

    header = ["group", "endpoints", "worst_slack_ns", "worst_path", "typical_path", "units"]
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(5)]
    for line in [header] + lines:
        print("  ".join(line[column].ljust(widths[column]) for column in range(5)).rstrip())
    print(f"{len(rows)} endpoints, worst {min(row['slack'] for row in rows):.3f} ns")
    print("other, by unit: " + (lines[-1][5] or "none"))

    if arguments.summary:
        with open(arguments.summary, "w", newline="") as file:
            writer = csv.writer(file, delimiter="\t")
            writer.writerow(header)
            writer.writerows(lines)

    if arguments.no_other and groups.get("other"):
        fail(f"{len(groups['other'])} endpoints in no named group")


if __name__ == "__main__":
    main()
