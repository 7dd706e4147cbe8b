"""Counts the cells and area of a flat netlist by unit of the core, buffers apart."""

import collections
import re
import sys


def cell_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                name = found[1]
            found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if found and name and name not in areas:
                areas[name] = float(found[1])
    return areas


def unit_of(instance):
    parts = instance.lstrip("\\").split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return "(core glue)" if parts[0] == "u_core" else "(top)"


def main(netlist, report, *libraries):
    areas = cell_areas(libraries)
    cells, buffers, area, registers = (collections.Counter() for _ in range(4))
    for cell, instance in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", open(netlist).read(), re.M):
        unit = unit_of(instance)
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            buffers[unit] += 1
            continue
        cells[unit] += 1
        area[unit] += areas.get(cell, 0.0)
        registers[unit] += bool(re.match(r"sg13g2_s?df", cell))
    rows = [f"{'unit':<24}{'cells':>9}{'registers':>11}{'buffers':>9}{'area_um2':>13}"]
    for unit in sorted(cells.keys() | buffers.keys()):
        rows.append(f"{unit:<24}{cells[unit]:>9}{registers[unit]:>11}{buffers[unit]:>9}{area[unit]:>13.0f}")
    rows.append(f"{'total':<24}{sum(cells.values()):>9}{sum(registers.values()):>11}{sum(buffers.values()):>9}{sum(area.values()):>13.0f}")
    open(report, "w").write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:])
