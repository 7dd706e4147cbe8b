import argparse
import bisect
import json
import re
import sys
import tomllib
from pathlib import Path

import numpy

from kit_views import read_lef

PROJECT = Path(__file__).resolve().parent.parent

SPARE_SHARE = 0.02
SPARE_REACH = 250.0
SPARE_GROUP_LINK = 50.0
GRID_STEP = 5.0


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, passed, target, figure):
        print(f"{'PASS' if passed else 'FAIL'} {target}: {figure}")
        self.failures += not passed


# LAYOUT
def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in found.groups())
        if count_y != 1:
            raise SystemExit(f"FAIL row at {x / units} {y / units} um is not a single row")
        rows.append((x / units, y / units, count_x, step_x / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section or not rows:
        raise SystemExit(f"FAIL {path} holds no rows or no components")
    components = {}
    for entry in section[1].split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", found[3])
        if place:
            components[found[1]] = (found[2], int(place[2]) / units, int(place[3]) / units, place[4])
        else:
            components[found[1]] = (found[2], None, None, None)
    connections = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in re.split(r";\s*\n", section[1] if section else ""):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if found:
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found[2].split(" + ")[0]):
                connections[(instance, pin)] = found[1]
    return rows, components, connections


def box(component, master):
    _, x, y, orient = component
    width, height = master.width, master.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# SPARE CELLS
def spare_groups(centers):
    parent = list(range(len(centers)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    points = numpy.array(centers)
    for index in range(len(centers)):
        near = numpy.nonzero(numpy.hypot(*(points[index + 1:] - points[index]).T) <= SPARE_GROUP_LINK)[0]
        for other in near + index + 1:
            parent[root(other)] = root(index)
    groups = {}
    for index in range(len(centers)):
        groups.setdefault(root(index), []).append(index)
    return list(groups.values())


def placed_cells(components, masters):
    return {name: c for name, c in components.items() if c[1] is not None and c[0] in masters
            and masters[c[0]].kind == "CORE" and masters[c[0]].subkind not in ("SPACER", "WELLTAP")}


# AREA AND POWER
# The bounds are the goals of the level's sign-off configuration and the files that it includes.
# A level may report a figure without a bound, and then only its absence fails.
def level_goals(config):
    goals = {}
    found = tomllib.loads(Path(config).read_text())
    for name in found.get("include", []):
        goals.update(level_goals(PROJECT / name))
    for goal in found.get("goal", []):
        goals[goal["figure"]] = goal
    return goals


def check_cell_area(report, components, masters, limit):
    cells = placed_cells(components, masters)
    cell_area = sum(masters[c[0]].area for c in cells.values())
    target = f"cell area at most {limit:,.0f} um2" if limit is not None else "cell area, not bounded for this level"
    report.line(limit is None or cell_area <= limit, target, f"{cell_area:,.0f} um2 in {len(cells)} placed cells")


def check_power(report, run, limit):
    path = Path(run) / "report.json"
    target = f"power at most {limit} mW" if limit is not None else "power, not bounded for this level,"
    target += " over the peak-load window"
    if not path.is_file():
        report.line(False, target, f"sign-off report {path} missing")
        return
    power = json.loads(path.read_text()).get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        report.line(False, target, f"no power_mw figure in {path}")
        return
    report.line(limit is None or power <= limit, target, f"{power:.2f} mW in the sign-off run {run}")


def check_spares(report, pattern, components, masters, connections, core):
    cells = placed_cells(components, masters)
    cell_area = sum(masters[c[0]].area for c in cells.values())
    spares = sorted(name for name in cells if re.search(pattern, name, re.I))
    spare_area = sum(masters[cells[name][0]].area for name in spares)
    share = spare_area / cell_area if cell_area else 0.0
    report.line(share >= SPARE_SHARE, "spare cells at least 2% of cell area",
                f"{len(spares)} cells, {spare_area:.0f} of {cell_area:.0f} um2 = {100 * share:.2f}%")
    if not spares:
        report.line(False, f"no point of the core more than {SPARE_REACH:.0f} um from a spare group", "no spare cells")
        return

    centers = []
    for name in spares:
        x1, y1, x2, y2 = box(cells[name], masters[cells[name][0]])
        centers.append(((x1 + x2) / 2, (y1 + y2) / 2))
    # The layout names each spare cell spare_GROUP_..., and the name decides its group, since
    # legalization can push cells of one group more than the linking distance apart.
    numbered = [re.search(r"spare_(\d+)_", name, re.I) for name in spares]
    if all(numbered):
        by_name = {}
        for index, found in enumerate(numbered):
            by_name.setdefault(found[1], []).append(index)
        groups = list(by_name.values())
    else:
        groups = spare_groups(centers)
    def kind(master):
        if "SCD" in master.directions:
            return "flop"
        return "tie" if master.outputs() & {"L_HI", "L_LO"} else "gate"

    incomplete = sum(not {"flop", "gate"} <= {kind(masters[cells[spares[index]][0]]) for index in group}
                     for group in groups)
    report.line(incomplete == 0, "every spare group holds gates and a scan flop",
                f"{len(groups)} groups, {incomplete} without both")

    tie_nets = {net for (name, pin), net in connections.items()
                if name in cells and pin in masters[cells[name][0]].outputs() & {"L_HI", "L_LO"}}
    # A spare flop keeps its clock pin on the tree, so that an ECO needs no new clock wiring.
    inputs = [(name, pin) for name in spares for pin in sorted(masters[cells[name][0]].inputs())
              if not (kind(masters[cells[name][0]]) == "flop" and pin == "CLK")]
    loose = [f"{name}/{pin}" for name, pin in inputs if connections.get((name, pin)) not in tie_nets]
    report.line(inputs and not loose, "every spare input tied off",
                f"{len(inputs) - len(loose)} of {len(inputs)} inputs on tie cells"
                + (f", not {loose[0]}" if loose else ""))

    # The core is sampled on a grid; its corners and edges are on the grid.
    xs = numpy.append(numpy.arange(core[0], core[2], GRID_STEP), core[2])
    ys = numpy.append(numpy.arange(core[1], core[3], GRID_STEP), core[3])
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    nearest = numpy.full(grid_x.shape, numpy.inf)
    for x, y in centers:
        numpy.minimum(nearest, numpy.hypot(grid_x - x, grid_y - y), out=nearest)
    worst = numpy.unravel_index(numpy.argmax(nearest), nearest.shape)
    distance = nearest[worst]
    report.line(distance <= SPARE_REACH, f"no point of the core more than {SPARE_REACH:.0f} um from a spare group",
                f"farthest point ({grid_x[worst]:.0f}, {grid_y[worst]:.0f}) um is {distance:.1f} um from one")


# FILLER
def check_filler(report, rows, height, components, masters):
    by_y = {}
    for x, y, count, step in rows:
        by_y.setdefault(y, []).append((x, count, step, numpy.zeros(count, dtype=numpy.int8)))
    levels = sorted(by_y)

    def mark(x1, y1, x2, y2, value):
        start = bisect.bisect_left(levels, y1 - height + 1e-3)
        for y in levels[start:]:
            if y >= y2 - 1e-3:
                break
            for x, count, step, sites in by_y[y]:
                first = max(0, int((x1 - x) / step + 1e-6))
                last = min(count, int(numpy.ceil((x2 - x) / step - 1e-6)))
                if first < last:
                    sites[first:last] = numpy.maximum(sites[first:last], value)

    for name, component in components.items():
        master = masters.get(component[0])
        if component[1] is None or master is None or master.kind not in ("CORE", "BLOCK"):
            continue
        mark(*box(component, master), 1 if master.subkind == "SPACER" else 2)

    total = filled = 0
    gaps = []
    for y in levels:
        for x, count, step, sites in by_y[y]:
            total += int(numpy.count_nonzero(sites != 2))
            filled += int(numpy.count_nonzero(sites == 1))
            empty = numpy.flatnonzero(sites == 0)
            if empty.size:
                breaks = numpy.flatnonzero(numpy.diff(empty) != 1)
                starts = numpy.concatenate(([empty[0]], empty[breaks + 1]))
                ends = numpy.concatenate((empty[breaks], [empty[-1]]))
                gaps += [(x + start * step, y, (end - start + 1) * step) for start, end in zip(starts, ends)]
    largest = max(gaps, key=lambda gap: gap[2]) if gaps else None
    figure = f"{100 * filled / total if total else 0:.2f}% of {total * rows[0][3] * height:.0f} um2 of free row space filled"
    figure += f", {len(gaps)} gaps" + (f", largest {largest[2]:.2f} um at ({largest[0]:.2f}, {largest[1]:.2f})" if largest else "")
    report.line(not gaps, "all free row space filled by decap and filler cells", figure)


def main():
    parser = argparse.ArgumentParser(description="Layout targets that neither sign-off nor the floorplan check measures.")
    parser.add_argument("--config", default="signoff/lapwing.toml", help="the level's sign-off configuration, with its goals")
    parser.add_argument("--def", dest="def_file", help="layout; build/LEVEL/6_final.def by default")
    parser.add_argument("--run", help="whole sign-off run that gives the power; build/signoff of the level by default")
    parser.add_argument("--spare-pattern", default=r"(^|[./])spare", help="instance names of spare cells")
    arguments = parser.parse_args()
    level = Path(arguments.config).stem
    arguments.def_file = arguments.def_file or f"build/{level}/6_final.def"
    arguments.run = arguments.run or ("build/signoff" if level == "lapwing" else f"build/signoff_{level}")
    try:
        goals = level_goals(arguments.config)
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"FAIL the goals of {arguments.config} do not read: {error}")
        return 1
    if not Path(arguments.def_file).is_file():
        print(f"FAIL layout {arguments.def_file} missing")
        return 1
    try:
        masters = read_lef()
    except FileNotFoundError as error:
        print(f"FAIL {error}")
        return 1
    rows, components, connections = read_def(arguments.def_file)
    unknown = sorted({c[0] for c in components.values()} - set(masters) - {"bondpad_70x70"})
    if unknown:
        print(f"FAIL cells without a view: {', '.join(unknown[:5])}")
        return 1

    step = rows[0][3]
    height = min(master.height for master in masters.values() if master.kind == "CORE" and master.height > 0)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + height)
    print(f"layout {arguments.def_file}: core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, "
          f"{len(rows)} rows, {len(components)} instances, site {step} um")
    report = Report()
    check_cell_area(report, components, masters, goals.get("cell_area_um2", {}).get("max"))
    check_power(report, arguments.run, goals.get("power_mw", {}).get("max"))
    check_spares(report, arguments.spare_pattern, components, masters, connections, core)
    check_filler(report, rows, height, components, masters)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
