"""Writes the chip's pinout from the final DEF and holds it to the floorplan's pad order."""

import argparse
import csv
import os
import re
import subprocess
import sys

SIDES = ("west", "south", "east", "north")
PAD_COUNT = 64
PAD_CELLS = {
    "sg13g2_IOPadIn": ("input", "io"),
    "sg13g2_IOPadOut16mA": ("output", "io"),
    "sg13g2_IOPadVdd": ("power", "core"),
    "sg13g2_IOPadVss": ("ground", "core"),
    "sg13g2_IOPadIOVdd": ("power", "io"),
    "sg13g2_IOPadIOVss": ("ground", "io"),
}
SUPPLY_NETS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
PIN_DIRECTIONS = {"input": "INPUT", "output": "OUTPUT"}


# PAD ORDER
# The order is read from the floorplan's own settings, so that the pinout and
# the floorplan can never hold two copies of it.
def read_pad_order(settings, level_settings):
    env = dict(os.environ)
    env.setdefault("PDK_ROOT", "/opt/pdk")
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    script = (
        f"source {{{settings}}}\n"
        f"source {{{level_settings}}}\n"
        "puts \"top\\t$design_top\"\n"
        "foreach side {west south east north} { puts \"$side\\t[join $pad_order($side) { }]\" }\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise SystemExit(f"FAIL {settings} and {level_settings} do not give the top and the pad order: "
                         f"{result.stderr.strip()[-300:]}")
    order = {}
    for line in result.stdout.splitlines():
        side, names = line.split("\t")
        order[side] = names.split()
    top = order.pop("top", [None])[0]
    if sorted(order) != sorted(SIDES):
        raise SystemExit(f"FAIL {settings} gives no pad order for every side")
    return top, order


# LAYOUT
def read_def(path):
    design = None
    units = None
    die = None
    pads = {}
    bonds = {}
    pins = {}
    nets = {}
    section = None
    entry = ""
    for line in open(path, errors="replace"):
        if section is None:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS) \d+", line):
                section = line.split()[0]
            continue
        if line.startswith(f"END {section}"):
            section = None
            continue
        entry += line
        if not line.rstrip().endswith(";"):
            continue
        text, entry = entry, ""
        if section == "COMPONENTS":
            found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.S)
            if not found:
                continue
            name, master, x, y, orient = found.groups()
            if master in PAD_CELLS:
                pads[name] = (master, int(x), int(y), orient)
            elif name.startswith("IO_BOND_"):
                bonds[name[len("IO_BOND_"):]] = (master, int(x), int(y))
        elif section == "PINS":
            found = re.match(r"\s*- (\S+) \+ NET (\S+)", text)
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            if found and re.search(r"\+ USE (SIGNAL|CLOCK)", text):
                pins[found[1]] = direction[1] if direction else ""
        elif section in ("SPECIALNETS", "NETS"):
            # Signal nets of the pads are special, since the bond pad bridges are special wires.
            if "u_pad_" not in text:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
            port = [pin for instance, pin in connections if instance == "PIN"]
            for instance, pin in connections:
                if instance.startswith("u_pad_") and pin == "pad":
                    nets[instance] = port[0] if port else None
    if units is None or die is None:
        raise SystemExit(f"FAIL {path} has no UNITS or DIEAREA line")
    return design, units, die, pads, bonds, pins, nets


def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/lapwing.cfg.tcl", help="floorplan settings that hold pad_order")
    parser.add_argument("--level-settings", default="flow/levels/lapwing.tcl", help="the chip's own settings, with its top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top, order = read_pad_order(arguments.settings, arguments.level_settings)
    design, units, die, pads, bonds, pins, nets = read_def(arguments.def_file)
    failures = []
    if design != top:
        failures.append(f"{arguments.def_file} is the layout of {design}, {arguments.level_settings} gives the top {top}")
    if len(pads) != PAD_COUNT:
        failures.append(f"{len(pads)} pads in {arguments.def_file}, the floorplan places {PAD_COUNT}")

    # SIDES AND ORDER
    # West and east count from south to north, south and north from west to
    # east, as the floorplan places them.
    found = {side: [] for side in SIDES}
    for name, (master, x, y, orient) in pads.items():
        found[side_of(x, y, die)].append((y if side_of(x, y, die) in ("west", "east") else x, name))
    for side in SIDES:
        placed = [name[len("u_pad_"):] for _, name in sorted(found[side])]
        planned = order[side]
        if placed != planned:
            differences = [f"position {index + 1} holds {have}, the floorplan puts {want} there"
                           for index, (have, want) in enumerate(zip(placed, planned)) if have != want]
            if len(placed) != len(planned):
                differences.append(f"{len(placed)} pads on the side, the floorplan puts {len(planned)}")
            failures.append(f"{side} side: " + "; ".join(differences[:4])
                            + (f" and {len(differences) - 4} more" if len(differences) > 4 else ""))

    # ROWS
    rows = []
    for side in SIDES:
        for position, (_, name) in enumerate(sorted(found[side]), start=1):
            master, x, y, orient = pads[name]
            direction, domain = PAD_CELLS[master]
            if master in SUPPLY_NETS:
                signal = SUPPLY_NETS[master]
            else:
                signal = nets.get(name)
                if not signal:
                    failures.append(f"{name} drives or takes no port")
                    continue
                if pins.get(signal) != PIN_DIRECTIONS[direction]:
                    failures.append(f"port {signal} is {pins.get(signal) or 'missing'}, its pad {name} is an {direction}")
            if name not in bonds:
                failures.append(f"{name} has no bond pad")
                continue
            bond_master, bond_x, bond_y = bonds[name]
            if bond_master != "bondpad_70x70":
                failures.append(f"bond pad of {name} is {bond_master}")
                continue
            rows.append([side, position, signal, direction, domain, master, name,
                         f"{x / units:.3f}", f"{y / units:.3f}", orient,
                         f"{bond_x / units + 35.0:.3f}", f"{bond_y / units + 35.0:.3f}"])

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["side", "position", "signal", "direction", "domain", "pad_cell", "instance",
                         "pad_x_um", "pad_y_um", "orientation", "bond_x_um", "bond_y_um"])
        writer.writerows(rows)
    counts = ", ".join(f"{side} {len(found[side])}" for side in SIDES)
    print(f"PASS {len(rows)} pads of {top} in the floorplan's order ({counts}), written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
