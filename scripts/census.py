"""Cells, area and power of the chip by kind, by the flow stage that added them and by unit, and its reset nets."""

import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STAGES = [
    ("1_synth.v", "synthesis"),
    ("2_floorplan.def", "floorplan"),
    ("3_place.def", "placement"),
    ("4_cts.def", "clock tree"),
    ("5_route.def", "routing"),
    ("6_final.def", "final"),
]
CORE_SYNCHRONIZER = "u_core.u_reset_control.u_core_reset.held_rst_n"
CORE_RESET_ROOT = "u_core.u_reset_control.u_core_reset.u_bypass.u_cell"
CLOCK_PADS = {"clk": "u_pad_clk", "smp_clk": "u_pad_smp_clk", "ring_clk": "u_pad_ring_clk"}
RESET_PINS = {"RESET_B", "SET_B"}
RESET_REPORT_LOADS = 200
REPAIR_PREFIXES = ["rebuffer", "fanout", "load_slew", "max_cap"]
STEP_ORDER = [
    "synthesized logic", "scan replacement", "floorplan, other", "tie cells by place", "tie cells split by repair",
    "scan stitching", "reset tree",
    *(f"placement repair, {prefix}*" for prefix in REPAIR_PREFIXES), "placement repair, other names",
    "placement repair, resized", "placement repair, removed", "spare cells", "clock tree",
    "clock tree, macro clock buffers", "timing repair after the tree", "hold buffers after the tree",
    "repair after global route", "hold buffers after global route", "antenna diodes", "final-stage ECO",
]


class CensusError(Exception):
    pass


def readable(path, what):
    path = Path(path)
    if not path.is_file():
        raise CensusError(f"{what} {path} missing")
    try:
        with open(path, "rb") as stream:
            stream.read(1)
    except OSError as error:
        raise CensusError(f"{what} {path} unreadable: {error}")
    return path


# LEF
# Sizes are kept in nanometres, so that areas add up exactly.
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for number, line in enumerate(open(readable(path, "LEF"), errors="replace"), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                masters[name] = {"name": name, "class": "", "width": None, "height": None, "pins": {}, "lef": str(path)}
                pin = None
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                try:
                    masters[name]["width"] = round(float(words[1]) * 1000)
                    masters[name]["height"] = round(float(words[3]) * 1000)
                except ValueError:
                    raise CensusError(f"{path}:{number}: SIZE of {name} does not parse")
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
                    pin = None
    for name, master in masters.items():
        if master["width"] is None or master["height"] is None:
            raise CensusError(f"LEF macro {name} in {master['lef']} has no SIZE")
    if not masters:
        raise CensusError("no macro in the LEF files")
    return masters


def area_of(master):
    return master["width"] * master["height"]


# The sign-off size figures (cell_area_um2, placed_cells) count every instance
# of a CORE class other than CORE SPACER: logic, flops, buffers, ties, clock
# gates, delay cells, spares and antenna diodes. Fill and decap (CORE SPACER),
# pads and pad fillers (PAD), bond pads (COVER) and the SRAMs (BLOCK) stay out.
def counted(master):
    kind = master["class"].split()
    return bool(kind) and kind[0] == "CORE" and "SPACER" not in kind


def layout_group(name, master):
    kind = master["class"].split()[0] if master["class"] else ""
    if kind == "BLOCK":
        return "macros"
    if kind == "COVER":
        return "bond pads"
    if kind == "PAD":
        if "SPACER" in master["class"] or "Corner" in name or "Filler" in name:
            return "pad fillers and corners"
        return "pads"
    if "SPACER" in master["class"]:
        return "decap" if "decap" in master_name(master) else "fill"
    return None


def master_name(master):
    return master["name"]


def signal_pad(master):
    kind = master["class"].split()
    return bool(kind) and kind[0] == "PAD" and kind[-1] not in ("POWER", "SPACER", "PAD")


# NETLIST AND DEF
def unescape(name):
    return name.replace("\\", "")


def read_verilog(path, masters):
    text = open(readable(path, "netlist"), errors="replace").read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if not modules:
        raise CensusError(f"{path} holds no module")
    if len(modules) > 1:
        raise CensusError(f"{path} holds {len(modules)} modules; the census reads a flat netlist")
    components = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    for match in pattern.finditer(text):
        master, name = match.group(1), match.group(2).strip()
        if master in keywords:
            continue
        if master not in masters:
            raise CensusError(f"{path}: cell {name} has master {master}, which no LEF sizes")
        components[unescape(name.lstrip("\\"))] = master
    if not components:
        raise CensusError(f"{path} holds no cell")
    return components


def read_def(path, masters, with_nets):
    """Components (name to master) and, where asked, nets (name to pin list)."""
    components = {}
    nets = {}
    sections = set()
    section = None
    statement = []
    net_name = None
    net_pins = None
    with open(readable(path, "DEF"), errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                    section = words[0]
                    declared = int(words[1])
                    sections.add(section)
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                found = len(components) if section == "COMPONENTS" else len(nets)
                if section == "COMPONENTS" and found != declared:
                    raise CensusError(f"{path}: {found} components read, {declared} declared")
                if section == "NETS" and with_nets and found != declared:
                    raise CensusError(f"{path}: {found} nets read, {declared} declared")
                section = None
                continue
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise CensusError(f"{path}:{number}: component does not parse")
                name, master = unescape(statement[1]), statement[2]
                if master not in masters:
                    raise CensusError(f"{path}: component {name} has master {master}, which no LEF sizes")
                components[name] = master
                statement = []
            elif section == "NETS":
                if not with_nets:
                    if words[0] == "-":
                        nets[words[1]] = None
                    continue
                if words[0] == "-":
                    net_name = unescape(words[1])
                    net_pins = []
                    nets[net_name] = net_pins
                    words = words[2:]
                    collecting = True
                if net_pins is None:
                    raise CensusError(f"{path}:{number}: net text outside a net")
                if collecting:
                    index = 0
                    while index < len(words):
                        word = words[index]
                        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            net_pins.append((unescape(words[index + 1]), words[index + 2]))
                            index += 4
                        elif word in ("+", ";"):
                            collecting = False
                            break
                        else:
                            raise CensusError(f"{path}:{number}: connection of net {net_name} does not parse")
                if words and words[-1] == ";":
                    net_pins = None
    for wanted in ("COMPONENTS", "NETS"):
        if wanted not in sections:
            raise CensusError(f"{path} has no {wanted} section")
    if section is not None:
        raise CensusError(f"{path}: {section} section has no end")
    return components, nets


# KINDS
def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_latch(master):
    return re.match(r"sg13g2_dl[hl]", master) is not None


def is_clock_gate(master):
    return re.match(r"sg13g2_s?lgcp", master) is not None


def is_repeater(master):
    return re.match(r"sg13g2_(buf|inv)_", master) is not None


def is_clock_tree_buffer(name):
    return name.startswith(("clkbuf_", "macro_clock_buffer_"))


def kind_of(name, master, masters):
    group = layout_group(name, masters[master])
    if group:
        return group
    if name.startswith("spare_"):
        return "spare cells"
    if is_clock_tree_buffer(name):
        return "clock-tree buffers"
    if "ANTENNACELL" in masters[master]["class"]:
        return "antenna diodes"
    if re.match(r"sg13g2_tie", master):
        return "tie cells"
    if master.startswith("sg13g2_dlygate") or name.startswith("hold"):
        return "delay and hold cells"
    if is_flop(master):
        return "flops"
    if is_latch(master):
        return "latches"
    if is_clock_gate(master):
        return "clock gates"
    if is_repeater(master):
        return "inverters and buffers"
    return "logic gates"


# TABLES
def table(title, header, rows, note=None):
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(header[column]), *(len(row[column]) for row in text)) if text else len(header[column])
              for column in range(len(header))]
    print(title)
    print("-" * len(title))
    line = "  ".join(header[0].ljust(widths[0]) if column == 0 else header[column].rjust(widths[column])
                     for column in range(len(header)))
    print(line)
    for row in text:
        print("  ".join(row[0].ljust(widths[0]) if column == 0 else row[column].rjust(widths[column])
                        for column in range(len(row))))
    if note:
        print(note)
    print()


def um2(area_nm2):
    return f"{area_nm2 / 1e6:,.2f}"


def mw(watts):
    return f"{watts * 1e3:.3f}"


# CELLS AND AREA BY KIND
def census_by_kind(final, masters):
    cells = Counter()
    area = Counter()
    flops = Counter()
    flop_area = Counter()
    apart = Counter()
    apart_area = Counter()
    for name, master in final.items():
        kind = kind_of(name, master, masters)
        if counted(masters[master]):
            cells[kind] += 1
            area[kind] += area_of(masters[master])
            if kind == "flops":
                flops[master] += 1
                flop_area[master] += area_of(masters[master])
        else:
            apart[kind] += 1
            apart_area[kind] += area_of(masters[master])
    total_cells = sum(cells.values())
    total_area = sum(area.values())
    order = ["flops", "latches", "clock gates", "logic gates", "inverters and buffers", "tie cells",
             "clock-tree buffers", "delay and hold cells", "antenna diodes", "spare cells"]
    rows = []
    for kind in order + sorted(set(cells) - set(order)):
        if kind not in cells:
            continue
        rows.append([kind, f"{cells[kind]:,}", um2(area[kind]), f"{100 * area[kind] / total_area:.1f}"])
        if kind == "flops":
            for master in sorted(flops):
                rows.append([f"  {master}", f"{flops[master]:,}", um2(flop_area[master]),
                             f"{100 * flop_area[master] / total_area:.1f}"])
    rows.append(["cell area (placed cells)", f"{total_cells:,}", um2(total_area), "100.0"])
    for kind in ["pads", "pad fillers and corners", "bond pads", "macros", "fill", "decap"]:
        if kind in apart:
            rows.append([f"{kind} (apart)", f"{apart[kind]:,}", um2(apart_area[kind]), "-"])
    if sum(apart.values()) + total_cells != len(final):
        raise CensusError("cells by kind do not add up to the final DEF's components")
    table("Cells and area by kind, final DEF", ["kind", "cells", "area_um2", "share_%"], rows,
          "Cell area counts every CORE cell but fill and decap; pads, bond pads, macros, fill and decap stand apart.")
    return total_cells, total_area


# CELLS AND AREA BY STAGE
def stage_row(stage, event, name, old, new):
    if stage == "synthesis":
        return "synthesized logic"
    if stage == "floorplan":
        if event == "resized" and is_flop(old) and new.startswith("sg13g2_sdf"):
            return "scan replacement"
        return "floorplan, other"
    if stage == "placement":
        if name.startswith(("scan_enable_", "scan_in_gate_", "scan_out_gate_")):
            return "scan stitching"
        if name.startswith("reset_tree_"):
            return "reset tree"
        if event == "added" and re.fullmatch(r"sg13g2_tie(hi|lo)_\d+", name):
            return "tie cells by place"
        if event == "added" and new.startswith("sg13g2_tie"):
            return "tie cells split by repair"
        if event == "added":
            for prefix in REPAIR_PREFIXES:
                if name.startswith(prefix):
                    return f"placement repair, {prefix}*"
            return "placement repair, other names"
        return f"placement repair, {event}"
    if stage == "clock tree":
        if name.startswith("spare_"):
            return "spare cells"
        if is_clock_tree_buffer(name):
            return "clock tree" if name.startswith("clkbuf_") else "clock tree, macro clock buffers"
        if event == "added" and name.startswith("hold"):
            return "hold buffers after the tree"
        return "timing repair after the tree"
    if stage == "routing":
        if event == "added" and new == "sg13g2_antennanp":
            return "antenna diodes"
        if event == "added" and name.startswith("hold"):
            return "hold buffers after global route"
        return "repair after global route"
    return "final-stage ECO"


def census_by_stage(build, masters, final_nets_components):
    stages = []
    for file_name, stage in STAGES:
        path = Path(build) / file_name
        if file_name.endswith(".v"):
            stages.append((stage, read_verilog(path, masters), None))
        else:
            if file_name == "6_final.def":
                components, nets = final_nets_components
            else:
                components, nets = read_def(path, masters, False)
            stages.append((stage, components, nets))

    rows = {}
    order = []
    previous = {}
    for stage, components, _ in stages:
        events = []
        for name, master in components.items():
            old = previous.get(name)
            if old is None:
                events.append(("added", name, None, master))
            elif old != master:
                events.append(("resized", name, old, master))
        for name, old in previous.items():
            if name not in components:
                events.append(("removed", name, old, None))
        for event, name, old, new in events:
            old_counted = old is not None and counted(masters[old])
            new_counted = new is not None and counted(masters[new])
            if not old_counted and not new_counted:
                continue
            label = stage_row(stage, event, name, old, new)
            key = (stage, label)
            if key not in rows:
                rows[key] = Counter()
                order.append(key)
            row = rows[key]
            if old_counted and new_counted:
                row["resized"] += 1
                grown = area_of(masters[new]) - area_of(masters[old])
                row["up" if grown > 0 else "down" if grown < 0 else "same"] += 1
            elif new_counted:
                row["added"] += 1
            else:
                row["removed"] += 1
            row["area"] += (area_of(masters[new]) if new_counted else 0) - (area_of(masters[old]) if old_counted else 0)
        previous = components

    final = stages[-1][1]
    final_cells = sum(1 for master in final.values() if counted(masters[master]))
    final_area = sum(area_of(masters[master]) for master in final.values() if counted(masters[master]))
    sum_cells = sum(row["added"] - row["removed"] for row in rows.values())
    sum_area = sum(row["area"] for row in rows.values())
    if sum_cells != final_cells or sum_area != final_area:
        raise CensusError(f"stage rows add up to {sum_cells} cells and {um2(sum_area)} um2, "
                          f"the final DEF holds {final_cells} and {um2(final_area)}")
    if not any(stage == "final" for stage, _ in order):
        order.append(("final", "final-stage ECO"))
        rows[("final", "final-stage ECO")] = Counter()

    stage_names = [stage for _, stage in STAGES]
    order.sort(key=lambda key: (stage_names.index(key[0]),
                                STEP_ORDER.index(key[1]) if key[1] in STEP_ORDER else len(STEP_ORDER)))
    lines = []
    running = 0
    for key in order:
        row = rows[key]
        running += row["area"]
        resized = f"{row['resized']:,}"
        if row["resized"]:
            resized += f" ({row['up']:,} up, {row['down']:,} down, {row['same']:,} same size)"
        lines.append([key[0], key[1], f"{row['added']:,}", f"{row['removed']:,}", resized,
                      f"{row['area'] / 1e6:+,.2f}", um2(running)])
    lines.append(["total", "", f"{sum(r['added'] for r in rows.values()):,}",
                  f"{sum(r['removed'] for r in rows.values()):,}", f"{sum(r['resized'] for r in rows.values()):,}",
                  f"{sum_area / 1e6:+,.2f}", um2(final_area)])
    table("Cells and area by the stage that added them", ["stage", "step", "added", "removed", "resized",
          "area_um2", "running_um2"], lines,
          f"Net {final_cells:,} cells and {um2(final_area)} um2, equal to the final DEF's cell area.")

    # The sign-off synth_cells figure counts the standard cells and the signal pads.
    synthesized = stages[0][1]
    standard = sum(1 for master in synthesized.values() if counted(masters[master]))
    pads = sum(1 for master in synthesized.values() if masters[master]["class"].startswith("PAD"))
    signal_pads = sum(1 for master in synthesized.values() if signal_pad(masters[master]))
    macros = sum(1 for master in synthesized.values() if masters[master]["class"].startswith("BLOCK"))
    print(f"Synthesized netlist: {standard:,} standard cells, {pads} pads ({signal_pads} signal, "
          f"{pads - signal_pads} supply) and {macros} macros.\n")
    return stages, standard + signal_pads


# TIE CELLS
def tie_report(netlist, stages):
    first_seen = {}
    for stage, components, _ in stages:
        for name in components:
            first_seen.setdefault(name, stage)
    groups = defaultdict(list)
    for name, master in netlist.components.items():
        if not master.startswith("sg13g2_tie"):
            continue
        if name.startswith("spare_"):
            origin = "spare groups"
        elif first_seen.get(name) == "synthesis":
            origin = "synthesized"
        elif re.fullmatch(r"sg13g2_tie(hi|lo)_\d+", name):
            origin = f"grouped by place ({first_seen.get(name)})"
        else:
            origin = f"split by repair ({first_seen.get(name)})"
        direct = 0
        ends = []
        repeaters = set()
        for net in netlist.output_nets(name):
            direct += len(netlist.loads_of.get(net, []))
            sinks, behind = trace_buffered(netlist, net)
            ends.extend(sinks)
            repeaters |= behind
        area = sum(area_of(netlist.masters[netlist.components[cell]]) for cell in repeaters)
        groups[origin].append((direct, len(ends), len(repeaters), area))
    rows = []
    for origin, ties in sorted(groups.items()):
        direct = [tie[0] for tie in ties]
        rows.append([origin, len(ties), f"{sum(direct):,}", max(direct), f"{sum(direct) / len(ties):.1f}",
                     sum(1 for count in direct if count == 0), f"{sum(tie[2] for tie in ties):,}",
                     um2(sum(tie[3] for tie in ties)), f"{sum(tie[1] for tie in ties):,}"])
    table("Tie cells and the pins they drive, final DEF", ["origin", "ties", "pins", "most", "mean", "none",
          "repeaters_behind", "repeater_um2", "end_pins"], rows,
          "End pins are those reached through the buffers and inverters that repair put behind a tie.")


# CONNECTIVITY
class Netlist:
    def __init__(self, components, nets, masters):
        self.components = components
        self.masters = masters
        self.driver_of = {}
        self.loads_of = {}
        self.net_of_pin = {}
        for net, pins in nets.items():
            drivers = []
            loads = []
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                master = components.get(instance)
                if master is None:
                    raise CensusError(f"net {net} names instance {instance}, which is no component")
                direction = masters[master]["pins"].get(pin, {}).get("direction", "")
                self.net_of_pin[(instance, pin)] = net
                if direction == "OUTPUT":
                    drivers.append((instance, pin))
                elif direction == "INPUT":
                    loads.append((instance, pin))
                else:
                    drivers.append((instance, pin))
                    loads.append((instance, pin))
            self.driver_of[net] = drivers
            self.loads_of[net] = loads

    def output_nets(self, instance):
        master = self.masters[self.components[instance]]
        nets = []
        for pin, info in master["pins"].items():
            if info["direction"] == "OUTPUT" and (instance, pin) in self.net_of_pin:
                nets.append(self.net_of_pin[(instance, pin)])
        return nets

    def input_net(self, instance, pin):
        return self.net_of_pin.get((instance, pin))


# CLOCK NETWORK
# The clocks are followed from their pads through buffers, inverters, clock
# gates and the functional input (A0) of the test-mode clock multiplexers.
def trace_clocks(netlist):
    network = set()
    flops = {}
    for clock, pad in CLOCK_PADS.items():
        if pad not in netlist.components:
            raise CensusError(f"clock pad {pad} missing from the final DEF")
        start = netlist.net_of_pin.get((pad, "p2c"))
        if start is None:
            raise CensusError(f"clock pad {pad} drives no net")
        pending = [(start, False)]
        seen = set()
        while pending:
            net, gated = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.loads_of.get(net, []):
                master = netlist.components[instance]
                if is_flop(master) or is_latch(master):
                    if pin == "CLK" or pin.startswith("GATE"):
                        flops[instance] = (clock, gated)
                    continue
                if is_clock_gate(master):
                    if pin == "CLK":
                        network.add(instance)
                        pending.extend((out, True) for out in netlist.output_nets(instance))
                    continue
                if is_repeater(master) or (master.startswith("sg13g2_mux2") and pin == "A0"):
                    network.add(instance)
                    pending.extend((out, gated) for out in netlist.output_nets(instance))
    return network, flops


# UNITS
def unit_prefix(name):
    match = re.match(r"u_core\.(u_[^.]+)\.", name)
    if match:
        return match.group(1)
    if name.startswith("u_core."):
        return "u_core"
    if name.startswith("spare_"):
        return "(spare cells)"
    return None


def units_of(netlist, masters):
    """Unit of every instance; a cell without a unit in its name takes that of the cells it drives."""
    units = {}
    for name, master in netlist.components.items():
        group = layout_group(name, masters[master])
        if group in ("pads", "pad fillers and corners", "bond pads"):
            units[name] = "(pad ring)"
        elif group in ("fill", "decap"):
            units[name] = "(fill and decap)"
        else:
            prefix = unit_prefix(name)
            if prefix:
                units[name] = prefix
    reached = {}

    def reach(start):
        stack = [(start, iter(netlist.output_nets(start)), set(), None)]
        active = {start}
        while stack:
            instance, outputs, found, loads = stack[-1]
            advanced = False
            while True:
                if loads is None:
                    net = next(outputs, None)
                    if net is None:
                        break
                    loads = iter(netlist.loads_of.get(net, []))
                    stack[-1] = (instance, outputs, found, loads)
                load = next(loads, None)
                if load is None:
                    loads = None
                    stack[-1] = (instance, outputs, found, loads)
                    continue
                target = load[0]
                if target in units:
                    found.add(units[target])
                elif target in reached:
                    found.update(reached[target])
                elif target not in active:
                    active.add(target)
                    stack.append((target, iter(netlist.output_nets(target)), set(), None))
                    advanced = True
                    break
            if advanced:
                continue
            stack.pop()
            active.discard(instance)
            reached[instance] = frozenset(found)
            if stack:
                stack[-1][2].update(found)
        return reached[start]

    attributed = Counter()
    for name in netlist.components:
        if name in units:
            continue
        found = reach(name) if name not in reached else reached[name]
        found = {unit for unit in found if unit != "(fill and decap)"}
        if len(found) == 1:
            units[name] = next(iter(found))
            attributed["one unit"] += 1
        elif found:
            units[name] = "shared"
            attributed["shared"] += 1
        else:
            units[name] = "shared"
            attributed["no load"] += 1
    return units, attributed


# POWER
def read_power(path, final):
    rows = {}
    wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    with open(readable(path, "power table"), newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in wanted):
            raise CensusError(f"{path}: columns {', '.join(wanted)} expected, found {reader.fieldnames}")
        for number, row in enumerate(reader, 2):
            try:
                values = [float(row[column]) for column in wanted[2:]]
            except (TypeError, ValueError):
                raise CensusError(f"{path}:{number}: power figures do not parse")
            if any(math.isnan(value) or value < 0 for value in values):
                raise CensusError(f"{path}:{number}: negative or missing power figure")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
                raise CensusError(f"{path}:{number}: {row['instance']} parts add up to "
                                  f"{internal + switching + leakage:.6g} W, its total is {total:.6g} W")
            name = unescape(row["instance"])
            if name in rows:
                raise CensusError(f"{path}:{number}: {name} listed twice")
            if name not in final:
                raise CensusError(f"{path}:{number}: {name} is no component of the final DEF")
            if row["cell"] != final[name]:
                raise CensusError(f"{path}:{number}: {name} is {row['cell']} here and {final[name]} in the final DEF")
            rows[name] = (internal, switching, leakage, total)
    missing = [name for name in final if name not in rows]
    if missing:
        raise CensusError(f"{path}: {len(missing)} components of the final DEF have no power, such as {missing[0]}")
    return rows


def power_group(name, master, masters, clock_network):
    group = layout_group(name, masters[master])
    if group == "macros":
        return "macros"
    if group in ("pads", "pad fillers and corners", "bond pads"):
        return "pads"
    if group in ("fill", "decap"):
        return "fill and decap"
    if name in clock_network or is_clock_tree_buffer(name):
        return "clock network"
    if is_flop(master) or is_latch(master):
        return "sequential"
    return "combinational"


def add_power(total, values):
    for index in range(4):
        total[index] += values[index]


def power_rows(sums, counts, keys, grand):
    rows = []
    for key in keys:
        if not counts[key]:
            continue
        values = sums[key]
        rows.append([key, f"{counts[key]:,}", mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3]),
                     f"{100 * values[3] / grand:.1f}"])
    return rows


def census_power(power, final, masters, netlist, clock_network, clock_flops, units):
    header = ["group", "cells", "internal_mW", "switching_mW", "leakage_mW", "total_mW", "share_%"]
    grand = [0.0] * 4
    for values in power.values():
        add_power(grand, values)
    if grand[3] <= 0:
        raise CensusError("the power table sums to zero")

    sums = defaultdict(lambda: [0.0] * 4)
    counts = Counter()
    for name, values in power.items():
        group = power_group(name, final[name], masters, clock_network)
        add_power(sums[group], values)
        counts[group] += 1
    order = ["clock network", "sequential", "combinational", "macros", "pads", "fill and decap"]
    check = [0.0] * 4
    for key in order:
        add_power(check, sums[key])
    if any(abs(a - b) > 1e-9 * max(1.0, abs(b)) for a, b in zip(check, grand)):
        raise CensusError("power groups do not add up to the table's total")
    rows = power_rows(sums, counts, order, grand[3])
    rows.append(["total", f"{len(power):,}", mw(grand[0]), mw(grand[1]), mw(grand[2]), mw(grand[3]), "100.0"])
    table("Power by group, typical corner", header, rows,
          "Clock network: clock-tree buffers, clock gates, and the buffers and multiplexers on the clock nets, "
          "with the switching of the nets they drive.")

    # By unit
    sums = defaultdict(lambda: [0.0] * 4)
    counts = Counter()
    for name, values in power.items():
        add_power(sums[units[name]], values)
        counts[units[name]] += 1
    keys = sorted(sums, key=lambda key: -sums[key][3])
    check = [0.0] * 4
    for key in keys:
        add_power(check, sums[key])
    if abs(check[3] - grand[3]) > 1e-9 * max(1.0, grand[3]):
        raise CensusError("power by unit does not add up to the table's total")
    header[0] = "unit"
    rows = power_rows(sums, counts, keys, grand[3])
    rows.append(["total", f"{len(power):,}", mw(grand[0]), mw(grand[1]), mw(grand[2]), mw(grand[3]), "100.0"])
    table("Power by unit, typical corner", header, rows)

    # Ungated flops
    flops = Counter()
    ungated = Counter()
    ungated_power = Counter()
    by_clock = Counter()
    for name, master in final.items():
        if not (is_flop(master) or is_latch(master)):
            continue
        unit = units[name]
        flops[unit] += 1
        if name not in clock_flops:
            by_clock["no clock"] += 1
            continue
        clock, gated = clock_flops[name]
        if not gated:
            ungated[unit] += 1
            ungated_power[unit] += power[name][3]
            by_clock[clock] += 1
    rows = []
    for unit in sorted(flops, key=lambda key: (-ungated_power[key], key)):
        rows.append([unit, f"{flops[unit]:,}", f"{flops[unit] - ungated[unit]:,}", f"{ungated[unit]:,}",
                     mw(ungated_power[unit])])
    rows.append(["total", f"{sum(flops.values()):,}", f"{sum(flops.values()) - sum(ungated.values()):,}",
                 f"{sum(ungated.values()):,}", mw(sum(ungated_power.values()))])
    clocks = ", ".join(f"{clock} {count:,}" for clock, count in sorted(by_clock.items()))
    table("Flops whose clock toggles every cycle (no clock gate between pad and flop)",
          ["unit", "flops", "gated", "ungated", "ungated_mW"], rows, f"Ungated flops by clock: {clocks}.")
    if by_clock["no clock"]:
        raise CensusError(f"{by_clock['no clock']} flops are reached by no clock from the pads")


# RESET NETS
def trace_buffered(netlist, root_net):
    """Sinks with their repeater levels, and the repeaters, below a net; spare cells count as sinks."""
    sinks = []
    repeaters = set()
    pending = [(root_net, 0)]
    while pending:
        net, level = pending.pop()
        for instance, pin in netlist.loads_of.get(net, []):
            master = netlist.components[instance]
            spare = instance.startswith("spare_")
            if (is_repeater(master) or master.startswith("sg13g2_dlygate")) and not spare:
                if instance in repeaters:
                    continue
                repeaters.add(instance)
                pending.extend((out, level + 1) for out in netlist.output_nets(instance))
            else:
                sinks.append((instance, pin, level))
    return sinks, repeaters


def reset_row(label, root, netlist, root_net):
    sinks, repeaters = trace_buffered(netlist, root_net)
    reset_sinks = [sink for sink in sinks if sink[1] in RESET_PINS and is_flop(netlist.components[sink[0]])]
    if not reset_sinks:
        return None
    levels = [level for _, _, level in reset_sinks]
    inverters = sum(1 for name in repeaters if "_inv_" in netlist.components[name])
    other = len(sinks) - len(reset_sinks)
    area = sum(area_of(netlist.masters[netlist.components[name]]) for name in repeaters)
    return [label, root, f"{len(reset_sinks):,}", f"{other:,}", f"{len(repeaters):,}", f"{inverters:,}", um2(area),
            f"{max(levels)}", f"{min(levels)}", f"{sum(levels) / len(levels):.1f}"]


def census_resets(netlist):
    header = ["reset", "root", "flop_pins", "other_pins", "repeaters", "inverters", "repeater_um2", "most_levels",
              "least_levels", "mean_levels"]

    # Core reset from its synchronizer
    synchronizers = [name for name in netlist.components if name.startswith(CORE_SYNCHRONIZER + "$")]
    if len(synchronizers) != 1:
        raise CensusError(f"{len(synchronizers)} flops named {CORE_SYNCHRONIZER}$* in the final DEF")
    if CORE_RESET_ROOT not in netlist.components:
        raise CensusError(f"{CORE_RESET_ROOT} missing from the final DEF")
    sync_net = netlist.net_of_pin.get((synchronizers[0], "Q"))
    if not any(instance == CORE_RESET_ROOT for instance, _ in netlist.loads_of.get(sync_net, [])):
        raise CensusError(f"{synchronizers[0]} does not drive {CORE_RESET_ROOT}")
    core_net = netlist.net_of_pin.get((CORE_RESET_ROOT, "X"))
    core = reset_row("core", CORE_RESET_ROOT, netlist, core_net)
    if core is None:
        raise CensusError("the core reset reaches no flop reset pin")
    rows = [core]

    # Every other root with many loads, found from the flop reset pins backwards
    roots = Counter()
    for name, master in netlist.components.items():
        if not is_flop(master):
            continue
        for pin in RESET_PINS:
            net = netlist.input_net(name, pin)
            seen = set()
            while net is not None and net not in seen:
                seen.add(net)
                drivers = netlist.driver_of.get(net, [])
                if len(drivers) != 1:
                    roots[("(port or open)", net)] += 1
                    break
                driver = drivers[0][0]
                driver_master = netlist.components[driver]
                if is_repeater(driver_master) or driver_master.startswith("sg13g2_dlygate"):
                    inputs = [p for p, info in netlist.masters[driver_master]["pins"].items()
                              if info["direction"] == "INPUT"]
                    net = netlist.input_net(driver, inputs[0])
                    continue
                roots[(driver, net)] += 1
                break
    for (driver, net), count in roots.most_common():
        if driver == CORE_RESET_ROOT or driver not in netlist.components:
            continue
        master = netlist.masters[netlist.components[driver]]
        synchronizer = driver.endswith(".u_bypass.u_cell")
        pad = master["class"].startswith("PAD")
        if not (synchronizer or pad or count > RESET_REPORT_LOADS):
            continue
        if synchronizer:
            label = driver.split(".")[-3]
        elif pad:
            label = "pad (first stages)"
        elif master["name"].startswith("sg13g2_tie"):
            label = "tied off (no reset)"
        else:
            label = "other"
        row = reset_row(label, driver, netlist, net)
        if row:
            rows.append(row)
    table("Reset nets, final DEF (levels count the buffers and inverters from the root to a flop)", header, rows,
          f"The core reset is traced from {synchronizers[0]} through {CORE_RESET_ROOT}. The other reset "
          f"synchronizers and the reset pad follow, and any other root of over {RESET_REPORT_LOADS} flop reset pins.")


# SETTINGS
def kit_lefs(project):
    sys.path.insert(0, str(project / "scripts"))
    import check_floorplan
    settings = check_floorplan.read_settings(str(project / "flow" / "lapwing.cfg.tcl"))
    files = [settings["kit_cell_lef"], settings["kit_io_lef"], settings["kit_bondpad_lef"]]
    files += [f"{settings['kit_dir']}/sg13g2_sram/lef/{name}.lef" for name in settings["kit_srams"].split()]
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/lapwing", help="folder with 1_synth.v and the stage DEFs")
    parser.add_argument("--lef", nargs="+", help="cell LEFs; by default those that the flow's settings name")
    parser.add_argument("--power", help="per-instance power table (instance, cell, internal_w, switching_w, "
                                        "leakage_w, total_w)")
    parser.add_argument("--report", help="sign-off report.json whose cell_area_um2 and placed_cells must match")
    arguments = parser.parse_args()
    project = Path(__file__).resolve().parents[1]

    try:
        masters = read_lef(arguments.lef or kit_lefs(project))
        final_path = Path(arguments.build) / STAGES[-1][0]
        final, nets = read_def(final_path, masters, True)
        print(f"Census of {Path(arguments.build).resolve()}\n")

        cells, area = census_by_kind(final, masters)
        if arguments.report:
            figures = json.load(open(readable(arguments.report, "sign-off report")))["figures"]
            for key, value in (("placed_cells", cells), ("cell_area_um2", area / 1e6)):
                if key not in figures:
                    raise CensusError(f"{arguments.report} has no figure {key}")
                if abs(figures[key] - value) > 1e-4:
                    raise CensusError(f"{key}: {value} here, {figures[key]} in {arguments.report}")
            print(f"Sign-off figures matched: placed_cells {cells:,}, cell_area_um2 {area / 1e6:,.4f}\n")

        stages, synth_cells = census_by_stage(arguments.build, masters, (final, nets))
        if arguments.report:
            if figures.get("synth_cells") != synth_cells:
                raise CensusError(f"synth_cells: {synth_cells} standard cells and signal pads here, "
                                  f"{figures.get('synth_cells')} in {arguments.report}")
            print(f"Sign-off figure matched: synth_cells {synth_cells:,} (standard cells and signal pads)\n")
        netlist = Netlist(final, nets, masters)
        tie_report(netlist, stages)
        clock_network, clock_flops = trace_clocks(netlist)
        units, attributed = units_of(netlist, masters)
        if arguments.power:
            power = read_power(arguments.power, final)
            census_power(power, final, masters, netlist, clock_network, clock_flops, units)
            print(f"Cells without a unit in their name: {attributed['one unit']:,} drive one unit, "
                  f"{attributed['shared']:,} drive several (shared), {attributed['no load']:,} drive none.\n")
        census_resets(netlist)
    except CensusError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
