"""Writes the chip's pinout from the final DEF: each signal and supply pad with its edge and place."""

import argparse
import csv
import re
import sys


def read_pads(def_file):
    units = 1000
    die = None
    pads = []
    inside = False
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            found = re.match(r"\s*- (u_pad_\S+) (sg13g2_IOPad\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                name, master, x, y, orient = found.groups()
                pads.append((name, master, int(x), int(y), orient))
    if die is None:
        raise SystemExit(f"{def_file}: no DIEAREA line")
    return units, die, pads


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, die, pads = read_pads(arguments.def_file)
    if len(pads) != 64:
        print(f"FAIL {len(pads)} pads in {arguments.def_file}, the plan has 64")
        return 1

    # Pads from the same lower-left corner on each edge, counted as a bonding diagram is read.
    rows = []
    for name, master, x, y, orient in pads:
        edge = edge_of(x, y, die)
        signal = name[len("u_pad_"):]
        bus = re.fullmatch(r"(.+)_(\d+)", signal)
        if master in ("sg13g2_IOPadIn", "sg13g2_IOPadOut16mA") and bus and not signal.startswith(("vdd", "vss", "iovdd", "iovss")):
            signal = f"{bus[1]}[{bus[2]}]"
        kind = {"sg13g2_IOPadIn": "input", "sg13g2_IOPadOut16mA": "output"}.get(master, "supply")
        rows.append((edge, x, y, signal, kind, master, name))
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows.sort(key=lambda row: (order[row[0]], row[2] if row[0] in ("west", "east") else row[1]))

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "position", "signal", "kind", "cell", "instance", "x_um", "y_um"])
        position = {}
        for edge, x, y, signal, kind, master, name in rows:
            position[edge] = position.get(edge, 0) + 1
            writer.writerow([edge, position[edge], signal, kind, master, name, f"{x / units:.3f}", f"{y / units:.3f}"])
    print(f"wrote {len(rows)} pads to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
