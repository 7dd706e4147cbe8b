"""Fits resistance and capacitance per micron of each routing layer to an extraction of the routed chip."""

import argparse
import re
import sys

import numpy


LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def read_routes(def_file):
    """Length on each layer and via count of every routed signal net, in microns."""
    units = 1000
    routes = {}
    name = None
    inside = False
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            started = re.match(r"\s*- (\S+)", line)
            if started:
                name = started.group(1).replace("\\", "")
                routes[name] = [0.0] * len(LAYERS) + [0]
                continue
            if name is None:
                continue
            segment = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (.*)", line)
            if not segment or segment.group(1) not in LAYERS:
                continue
            layer = LAYERS.index(segment.group(1))
            rest = segment.group(2)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0])
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    routes[name][layer] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
            if re.search(r"\)\s+Via\S*", rest) or re.search(r"\)\s+\S+_(XY|YX|XX|YY)\b", rest):
                routes[name][-1] += 1
    return routes


def read_parasitics(spef_file):
    """Total capacitance (pF) and summed resistance (ohm) of every net, with its pin count."""
    names = {}
    nets = {}
    section = None
    current = None
    with open(spef_file) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                current = names.get(key, key).replace("\\", "")
                nets[current] = [float(total), 0.0, 0]
                section = None
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif fields:
                    section = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                nets[current][2] += 1
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[current][1] += float(fields[3])
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="nominal extraction of the same database")
    parser.add_argument("--min-length", type=float, default=50.0, help="shortest net that enters the fit, in microns")
    arguments = parser.parse_args()

    routes = read_routes(arguments.def_file)
    nets = read_parasitics(arguments.spef)
    rows = []
    capacitance = []
    resistance = []
    for name, route in routes.items():
        if name not in nets or sum(route[:-1]) < arguments.min_length:
            continue
        total_cap, total_res, pins = nets[name]
        rows.append(route[:-1] + [route[-1], pins])
        capacitance.append(total_cap)
        resistance.append(total_res)
    if len(rows) < 1000:
        print(f"FAIL only {len(rows)} routed nets of {arguments.min_length} um or more matched the parasitics")
        return 1

    # Capacitance per micron of each layer, with nothing per via or pin (the file has no pin capacitance);
    # resistance per micron of each layer, plus a share per via and per pin connection.
    matrix = numpy.array(rows, dtype=float)
    cap_fit, *_ = numpy.linalg.lstsq(matrix[:, : len(LAYERS)], numpy.array(capacitance), rcond=None)
    res_fit, *_ = numpy.linalg.lstsq(matrix, numpy.array(resistance), rcond=None)
    cap_error = numpy.abs(matrix[:, : len(LAYERS)] @ cap_fit - capacitance) / numpy.array(capacitance)
    res_error = numpy.abs(matrix @ res_fit - resistance) / numpy.maximum(numpy.array(resistance), 1e-9)

    print(f"{len(rows)} nets, median error {100 * numpy.median(cap_error):.1f}% in capacitance, "
          f"{100 * numpy.median(res_error):.1f}% in resistance")
    print(f"{'layer':8s} {'length_um':>12s} {'ohm_per_um':>11s} {'fF_per_um':>10s}")
    for index, layer in enumerate(LAYERS):
        length = matrix[:, index].sum()
        print(f"{layer:8s} {length:12.0f} {res_fit[index]:11.4f} {1000 * cap_fit[index]:10.4f}")
    print(f"per via {res_fit[len(LAYERS)]:.2f} ohm, per pin {res_fit[len(LAYERS) + 1]:.2f} ohm")
    if any(value <= 0 for value in cap_fit) or any(value <= 0 for value in res_fit[: len(LAYERS)]):
        print("FAIL a layer's fitted value is not positive")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
