"""Holds a placed or routed layout and the flow's settings to the floorplan and scan targets of the plan."""

import argparse
import math
import os
import re
import subprocess
import sys

# PADS BY SIDE
# Signal ports by side as the interface specification gives them; the north side carries supplies only.
PORT_SIDES = [
    (r"smp_", "west"),
    (r"ring_|irq$|rst_n$", "east"),
    (r"clk$|scan_|test_mode$", "south"),
]
SUPPLY_PADS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss", "sg13g2_IOPadIOVdd": "iovdd", "sg13g2_IOPadIOVss": "iovss"}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_LIMIT = 0.70
LISTED = 20


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def read_settings(path, level_settings=None):
    """Settings of the flow, with a level's own settings read after them as the flow does."""
    env = dict(os.environ)
    env.setdefault("PDK_ROOT", "/opt/pdk")
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    sources = "".join(f"source {{{name}}}\n" for name in (path, level_settings) if name)
    script = sources + (
        "foreach name [info vars] {\n"
        "  if {[array exists $name]} {\n"
        "    foreach key [array names $name] { puts \"${name}(${key})\\t[string map {\\n { }} [set ${name}($key)]]\" }\n"
        "  } elseif {[info exists $name]} { puts \"${name}\\t[string map {\\n { }} [set $name]]\" }\n"
        "}\n"
        "puts settings_end\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, check=True).stdout
    if not output.rstrip().endswith("settings_end"):
        raise SystemExit(f"FAIL {path} {level_settings or ''} does not read: {output[-300:]}")
    return dict(line.split("\t", 1) for line in output.splitlines() if "\t" in line)


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pins": set()}
            elif name and len(words) >= 2 and words[0] == "CLASS":
                masters[name]["class"] = words[1]
                masters[name]["spacer"] = "SPACER" in words
            elif name and len(words) >= 4 and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and len(words) >= 2 and words[0] == "PIN":
                masters[name]["pins"].add(words[1])
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return masters


def read_def(path):
    text = open(path, errors="replace").read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in found.groups())
        rows.append((x / units, y / units, (x + max(count_x - 1, 0) * step_x) / units, y / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[name] = {"master": master, "status": status, "x": int(x) / units, "y": int(y) / units, "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components[name] = {"master": master, "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N"}
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section[1].split(";\n") if section else []):
        found = re.search(r"-\s+(\S+)", entry)
        if not found:
            continue
        nets[found[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    blockages = []
    for partial, *corners in re.findall(r"- PLACEMENT(?: \+ PARTIAL ([\d.]+))? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        blockages.append((float(partial) if partial else None, *(int(value) / units for value in corners)))
    return units, die, rows, components, nets, text, blockages


# WIRING
def read_tech_layers(path):
    """Layers bottom up, and the layers of each via that the technology defines."""
    order = []
    vias = {}
    via = None
    for line in open(path, errors="replace"):
        words = line.split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif keyword == "END" and len(words) >= 2 and words[1] == via:
            via = None
        elif keyword == "LAYER" and len(words) >= 2:
            if via is not None:
                vias[via].add(words[1])
            elif words[-1] != ";":
                order.append(words[1])
    return order, vias


DEF_ROUTE_WORDS = {"RECT", "NEW", "MASK", "VIRTUAL"}


def read_wiring(text, order, vias):
    """Layers of each net's wires and vias in NETS and SPECIALNETS, and the use of each net."""
    vias = dict(vias)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section[1].split(";") if section else []):
        found = re.search(r"-\s+(\S+)", entry)
        if found:
            layers = {layer for group in re.findall(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry) for layer in group}
            layers.update(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", entry))
            vias[found[1]] = layers
    known = set(order)
    uses = {}
    layers = {}
    unparsed = []
    for name in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        for entry in (section[1].split(";\n") if section else []):
            found = re.match(r"\s*-\s+(\S+)", entry)
            if not found:
                continue
            net = found[1]
            use = re.search(r"\+\s*USE\s+(\w+)", entry)
            if use:
                uses[net] = use[1] if uses.get(net) not in ("POWER", "GROUND") else uses[net]
            else:
                uses.setdefault(net, "SIGNAL")
            shapes = layers.setdefault(net, set())
            wiring = entry.split("+", 1)[1] if "+" in entry else ""
            for layer in re.findall(r"(?:(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(\S+)", wiring):
                shapes.add(layer)
            shapes.update(re.findall(r"\+\s*(?:RECT|POLYGON)\s+([A-Za-z]\S*)", wiring))
            for via in re.findall(r"\)\s+([A-Za-z_]\S*)", wiring) + re.findall(r"\+\s*VIA\s+(\S+)", wiring):
                if via in DEF_ROUTE_WORDS:
                    continue
                if via not in vias:
                    unparsed.append(f"{net}: via {via}")
                    continue
                shapes.update(vias[via])
            unparsed.extend(f"{net}: layer {layer}" for layer in shapes - known)
    return uses, layers, unparsed


def orient_box(orient, x1, y1, x2, y2):
    transform = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orient]
    (a, b), (c, d) = transform(x1, y1), transform(x2, y2)
    return min(a, c), min(b, d), max(a, c), max(b, d)


def read_pin_shapes(text, units):
    """Each port's shapes by net and layer, in microns."""
    shapes = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section[1].split(";\n") if section else []):
        found = re.search(r"-\s+\S+\s+\+\s+NET\s+(\S+)", entry)
        if not found:
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        for port in re.split(r"\+\s*PORT\b", entry):
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            for layer, *corners in re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                                              r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                if not place:
                    shapes.append((found[1], use[1] if use else "SIGNAL", layer, None))
                    continue
                box = orient_box(place[3], *(int(value) for value in corners))
                x, y = int(place[1]), int(place[2])
                shapes.append((found[1], use[1] if use else "SIGNAL", layer,
                               tuple(value / units for value in (box[0] + x, box[1] + y, box[2] + x, box[3] + y))))
    return shapes


def read_netlist_masters(path):
    text = open(path, errors="replace").read()
    return re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def keep_out_findings(macros, boxes, cells, masters, core, halo, channel, row_keep_out):
    """Cells in the hard halos and the row keep-outs of the macros, and the fill of each pin channel."""
    keep_outs = []
    in_halo = []
    near = []
    channels = {}
    placed = {name: box_of(c, masters) for name, c in cells.items() if c["status"] != "UNPLACED"}
    logic = {name: box for name, box in placed.items() if not masters[cells[name]["master"]].get("spacer")}
    for macro, (x1, y1, x2, y2) in boxes.items():
        if macros[macro]["orient"] == "N":
            sides = [(x1 - halo, y1, x1, y2), (x2, y1, x2 + halo, y2), (x1 - halo, y2, x2 + halo, y2 + halo)]
            pin_channel = (x1, y1 - channel, x2, y1)
        else:
            sides = [(x1 - halo, y1, x1, y2), (x2, y1, x2 + halo, y2), (x1 - halo, y1 - halo, x2 + halo, y1)]
            pin_channel = (x1, y2, x2, y2 + channel)
        sides = [(max(a, core[0]), max(b, core[1]), min(c, core[2]), min(d, core[3])) for a, b, c, d in sides]
        sides = [side for side in sides if side[2] - side[0] > 0.01 and side[3] - side[1] > 0.01]
        keep_outs.extend((macro, side) for side in sides)
        in_halo.extend((name, macro) for name, box in logic.items() if any(overlap(box, side) > 1e-6 for side in sides))
        grown = (x1 - row_keep_out, y1 - row_keep_out, x2 + row_keep_out, y2 + row_keep_out)
        near.extend((name, macro) for name, box in placed.items() if overlap(box, grown) > 1e-6)
        area = (pin_channel[2] - pin_channel[0]) * (pin_channel[3] - pin_channel[1])
        channels[macro] = sum(overlap(box, pin_channel) for box in logic.values()) / area
    return {"halo": in_halo, "rows": near, "channels": channels, "keep_outs": keep_outs}


def routing_findings(text, units, order, vias, top_layer, pad_boxes):
    """Signal nets with wires or vias above the top signal layer, and signal port shapes up there off the pads."""
    uses, layers, unparsed = read_wiring(text, order, vias)
    limit = order.index(top_layer)
    signal = [net for net, use in uses.items() if use not in ("POWER", "GROUND")]
    high = []
    for net in sorted(signal):
        above = sorted((layer for layer in layers.get(net, ()) if layer in order and order.index(layer) > limit), key=order.index)
        if above:
            high.append((net, above))
    off_pad = []
    high_pins = 0
    for net, use, layer, box in read_pin_shapes(text, units):
        if use in ("POWER", "GROUND") or layer not in order or order.index(layer) <= limit:
            continue
        high_pins += 1
        if box is None or not any(box[0] >= pad[0] - 1e-3 and box[1] >= pad[1] - 1e-3 and box[2] <= pad[2] + 1e-3
                                  and box[3] <= pad[3] + 1e-3 for pad in pad_boxes):
            off_pad.append((net, layer))
    return {"high": high, "unparsed": unparsed, "off_pad": off_pad, "high_pins": high_pins,
            "routed": sum(1 for net in signal if layers.get(net))}


# OUTLINE OF THE LEVEL
def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step * 1000) / 1000


def outline_findings(settings, masters, cell_area, macro_area):
    """Core and die that the level's frozen core side gives, as the floorplan derives them."""
    target = float(settings["floorplan_utilization"])
    frozen = settings.get("floorplan_core_side", "").strip()
    side = float(frozen) if frozen else math.sqrt((cell_area + macro_area) / target)
    core = (snap_up(side, float(settings["floorplan_track_pitch_x"])), snap_up(side, float(settings["kit_row_height"])))
    ring = (float(settings["floorplan_core_to_pads"]) + masters["sg13g2_IOPadIn"]["height"]
            + float(settings["floorplan_seal_ring_space"]) + masters[settings["pad_bond_master"]]["height"])
    return {"side": side, "frozen": bool(frozen), "core": core, "ring": ring,
            "die": snap_up(max(core) + 2 * ring, 2.0), "utilization": (cell_area + macro_area) / side ** 2}


def design_names(def_text, netlist_text):
    """Design named by the DEF and the modules that the netlist defines."""
    design = re.search(r"^DESIGN\s+(\S+)\s*;", def_text, re.M)
    return design[1] if design else None, re.findall(r"^\s*module\s+([\w$]+)\s*\(", netlist_text, re.M)


def fft_gap_bounds(settings):
    """Least and greatest gap between the FFT rows: the level's gap on the row grid, each row edge snapped apart."""
    row_height = float(settings["kit_row_height"])
    planned = settings.get("macro_fft_gap", "").strip()
    least = snap_up(float(planned), row_height) if planned else float(settings["macro_fft_gap_min"])
    return least, (least + 2 * row_height if planned else None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="layout; build/TOP/3_place.def of the level's top by default")
    parser.add_argument("--netlist", help="synthesized netlist; build/TOP/1_synth.v by default")
    parser.add_argument("--settings", default="flow/lapwing.cfg.tcl")
    parser.add_argument("--level-settings", default="flow/levels/lapwing.tcl", help="the chip's own layout settings")
    arguments = parser.parse_args()
    for path in (arguments.settings, arguments.level_settings):
        if not os.path.exists(path):
            print(f"FAIL {path} missing")
            return 1
    settings = read_settings(arguments.settings, arguments.level_settings)
    top = settings.get("design_top")
    if not top:
        print(f"FAIL {arguments.level_settings} gives no design_top")
        return 1
    arguments.def_file = arguments.def_file or f"build/{top}/3_place.def"
    arguments.netlist = arguments.netlist or f"build/{top}/1_synth.v"
    for path in (arguments.def_file, arguments.netlist):
        if not os.path.exists(path):
            print(f"FAIL {path} missing")
            return 1

    lefs = [settings["kit_cell_lef"], settings["kit_io_lef"], settings["kit_bondpad_lef"]]
    lefs += [f"{settings['kit_dir']}/sg13g2_sram/lef/{sram}.lef" for sram in settings["kit_srams"].split()]
    masters = read_lef_masters(lefs)
    units, die, rows, components, nets, text, blockages = read_def(arguments.def_file)
    report = Report()

    # OUTLINE
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    row_height = float(settings["kit_row_height"])
    site_width = float(settings["floorplan_track_pitch_x"])
    core = (core[0], core[1], core[2] + site_width, core[3] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    report.check(abs((die[2] - die[0]) - (die[3] - die[1])) < 0.001,
                 f"die is square: {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")

    # UTILIZATION
    def area(master_name):
        master = masters.get(master_name)
        return master["width"] * master["height"] if master else 0.0

    synthesized = read_netlist_masters(arguments.netlist)
    macro_area = sum(area(m) for m in synthesized if masters.get(m, {}).get("class") == "BLOCK")
    cell_area = sum(area(m) for m in synthesized if masters.get(m, {}).get("class") == "CORE")
    target = float(settings["floorplan_utilization"])
    utilization = (cell_area + macro_area) / core_area
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization of the synthesized netlist {100 * utilization:.1f}% "
                 f"(target {100 * target:.0f}%, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um)")
    placed_cells = [c for c in components.values() if masters.get(c["master"], {}).get("class") == "CORE"
                    and not masters[c["master"]].get("spacer")]
    placed_area = sum(area(c["master"]) for c in placed_cells) + macro_area
    report.check(placed_area / core_area <= PLACED_UTILIZATION_LIMIT,
                 f"utilization as placed {100 * placed_area / core_area:.1f}% (limit {100 * PLACED_UTILIZATION_LIMIT:.0f}%)")
    design, modules = design_names(text, open(arguments.netlist, errors="replace").read())
    report.check(design == top and top in modules, f"layout and netlist of {top}, the top of {arguments.level_settings} "
                 f"(DEF design {design or 'none'}, netlist modules {', '.join(modules) or 'none'})")
    frozen = outline_findings(settings, masters, cell_area, macro_area)
    core_size = (core[2] - core[0], core[3] - core[1])
    report.check(all(abs(a - b) < 0.005 for a, b in zip(core_size, frozen["core"]))
                 and abs(frozen["utilization"] - target) <= UTILIZATION_TOLERANCE,
                 f"core of the {'frozen ' if frozen['frozen'] else ''}side {frozen['side']:.1f} um"
                 f"{' of ' + arguments.level_settings if frozen['frozen'] else ' from the netlist'}: "
                 f"{core_size[0]:.2f} x {core_size[1]:.2f} um (grid gives {frozen['core'][0]:.2f} x {frozen['core'][1]:.2f}), "
                 f"{100 * frozen['utilization']:.1f}% of the side squared")
    report.check(abs((die[2] - die[0]) - frozen["die"]) < 0.001 and abs((die[3] - die[1]) - frozen["die"]) < 0.001,
                 f"die {die[2] - die[0]:.1f} um as the core and pad ring give "
                 f"({max(frozen['core']):.2f} + 2 x {frozen['ring']:.1f} um on a 2 um grid, {frozen['die']:.1f} um)")
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} not)")

    # MACROS
    macros = {name: c for name, c in components.items() if masters.get(c["master"], {}).get("class") == "BLOCK"}
    report.check(len(macros) == 9, f"nine macros ({len(macros)})")
    turned = sorted(name for name, c in macros.items() if c["orient"] not in ("N", "FS"))
    report.check(not turned, f"macros in R0 or MX only ({', '.join(turned) or 'all'})")
    boxes = {name: box_of(c, masters) for name, c in macros.items()}
    outside = [n for n, b in boxes.items() if b[0] < core[0] - 1e-3 or b[1] < core[1] - 1e-3 or b[2] > core[2] + 1e-3 or b[3] > core[3] + 1e-3]
    report.check(not outside, f"macros inside the core ({', '.join(outside) or 'all'})")
    names = sorted(boxes)
    overlapping = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b]) > 0]
    report.check(not overlapping, f"macros apart ({len(overlapping)} overlaps)")

    def role(pattern):
        found = {}
        for name in macros:
            match = re.search(settings[pattern], name)
            if match:
                found[int(match[1]) if match.groups() else 0] = name
        return found

    rings, banks, packet = role("macro_sample_ring"), role("macro_fft_bank"), role("macro_packet_buffer")
    for index, name in sorted(rings.items()):
        north = index < 2
        flush = abs(boxes[name][3] - core[3]) < 0.01 if north else abs(boxes[name][1] - core[1]) < 0.01
        orient = "N" if north else "FS"
        report.check(flush and macros[name]["orient"] == orient,
                     f"sample ring {index} on the {'north' if north else 'south'} edge, pins facing the core")
    if len(banks) == 4:
        facing = all(macros[banks[i]]["orient"] == "N" for i in (0, 1)) and all(macros[banks[i]]["orient"] == "FS" for i in (2, 3))
        facing = facing and min(boxes[banks[0]][1], boxes[banks[1]][1]) > max(boxes[banks[2]][3], boxes[banks[3]][3])
        gap = min(boxes[banks[0]][1], boxes[banks[1]][1]) - max(boxes[banks[2]][3], boxes[banks[3]][3])
        report.check(facing, f"FFT banks in two facing rows, {gap:.1f} um apart")
        least, most = fft_gap_bounds(settings)
        report.check(least - 0.01 <= gap and (most is None or gap <= most + 0.01),
                     f"FFT row gap {gap:.1f} um within the level's {least:.2f} um"
                     + (f" and two rows more ({most:.2f} um)" if most is not None else " and up"))
    else:
        report.check(False, "four FFT banks")
    if packet:
        east = core[2] - boxes[packet[0]][2] <= float(settings["macro_halo"])
        report.check(east, "packet buffer by the east edge")

    # KEEP-OUTS
    halo = float(settings["macro_halo"])
    channel = float(settings["macro_channel"])
    channel_density = float(settings["macro_channel_density"]) / 100
    row_keep_out = float(settings["macro_row_keepout"])
    cells = {name: c for name, c in components.items() if masters.get(c["master"], {}).get("class") == "CORE"}
    findings = keep_out_findings(macros, boxes, cells, masters, core, halo, channel, row_keep_out)
    in_halo = sorted({cell for cell, _ in findings["halo"]})
    report.check(not in_halo, f"no cell but fill and decap in a macro halo of {halo:.0f} um ({len(in_halo)} found)")
    for cell, macro in sorted(findings["halo"])[:LISTED]:
        print(f"     {cell} ({components[cell]['master']}) in the halo of {macro}")
    near = sorted({cell for cell, _ in findings["rows"]})
    report.check(not near, f"no cell, fill included, within {row_keep_out:.0f} um of a macro ({len(near)} found)")
    for cell, macro in sorted(findings["rows"])[:LISTED]:
        print(f"     {cell} ({components[cell]['master']}) by {macro}")
    worst_channel = max(findings["channels"].values(), default=0.0)
    report.check(worst_channel <= channel_density,
                 f"pin channels of {channel:.0f} um at most {100 * channel_density:.0f}% full (worst {100 * worst_channel:.1f}%)")
    hard = [b[1:] for b in blockages if b[0] is None]
    if hard:
        missing = [(macro, box) for macro, box in findings["keep_outs"]
                   if not any(all(abs(a - b) < 0.01 for a, b in zip(box, other)) for other in hard)]
        report.check(not missing, f"every halo of the settings is a hard blockage in the DEF ({len(missing)} missing)")
    else:
        print("NOTE the DEF holds no hard placement blockages, so the halos come from the settings alone")

    # PADS
    pads = {name: c for name, c in components.items() if masters.get(c["master"], {}).get("class") == "PAD"
            and c["master"].startswith("sg13g2_IOPad")}
    side_pads = {side: len(settings[f"pad_order({side})"].split()) for side in ("west", "east", "south", "north")}
    report.check(len(pads) == sum(side_pads.values()), f"{sum(side_pads.values())} pads ({len(pads)})")

    def side_of(component):
        box = box_of(component, masters)
        if box[2] <= core[0]:
            return "west"
        if box[0] >= core[2]:
            return "east"
        if box[3] <= core[1]:
            return "south"
        return "north"

    sides = {name: side_of(c) for name, c in pads.items()}
    for side, count in side_pads.items():
        on_side = [n for n, s in sides.items() if s == side]
        kinds = [SUPPLY_PADS.get(pads[n]["master"]) for n in on_side]
        report.check(len(on_side) == count, f"{count} pads on the {side} side ({len(on_side)})")
        report.check(kinds.count("vdd") >= 1 and kinds.count("vss") >= 1,
                     f"core supply pads on the {side} side: {kinds.count('vdd')} VDD, {kinds.count('vss')} VSS")
        report.check(kinds.count("iovdd") >= 1 and kinds.count("iovss") >= 1,
                     f"I/O supply pads on the {side} side: {kinds.count('iovdd')} IOVDD, {kinds.count('iovss')} IOVSS")
        spans = sorted((box_of(pads[n], masters)[1], box_of(pads[n], masters)[3]) if side in ("west", "east")
                       else (box_of(pads[n], masters)[0], box_of(pads[n], masters)[2]) for n in on_side)
        gaps = [b[0] - a[1] for a, b in zip(spans, spans[1:])]
        report.check(all(gap >= 1.0 for gap in gaps), f"no pads abut on the {side} side (least gap {min(gaps, default=0):.1f} um)")
    kinds = [SUPPLY_PADS.get(c["master"]) for c in pads.values()]
    report.check(kinds.count("vdd") == 5 and kinds.count("vss") == 5, "five core VDD and five VSS pads")
    misplaced = []
    for name, pad in pads.items():
        port = name[len("u_pad_"):]
        if pad["master"] in SUPPLY_PADS:
            if f"_{sides[name]}_" not in name:
                misplaced.append(name)
            continue
        expected = next((side for pattern, side in PORT_SIDES if re.match(pattern, port)), None)
        if expected != sides[name]:
            misplaced.append(name)
    report.check(not misplaced, f"pads on the sides of the interface specification ({', '.join(sorted(misplaced)) or 'all'})")

    # SCAN CHAINS
    pins = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pins[(instance, pin)] = net
    # Spare flops stand apart from the chains until an ECO uses them.
    scan_flops = {name for name, c in components.items()
                  if "SCD" in masters.get(c["master"], {}).get("pins", ()) and "spare" not in name}
    plain = sorted(name for name, c in components.items() if re.match(r"sg13g2_df", c["master"]))
    report.check(not plain, f"every flop a scan flop ({len(plain)} plain)")
    sync_pattern = settings["scan_sync_first_stage"]
    chains = int(settings["scan_chains"])
    lengths = []
    visited = set()
    outputs = {"Q", "Q_N", "X", "Y", "p2c"}
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if pin in outputs:
                drivers[net] = (instance, pin)

    def scan_source(net):
        """The flop or pad that drives a scan net, through buffers, inverters and test-mode gates."""
        inverted = False
        while net in drivers:
            instance, pin = drivers[net]
            master = components.get(instance, {}).get("master", "")
            if instance in scan_flops and pin == "Q":
                return instance, inverted
            if pin == "p2c":
                return instance, inverted
            if re.match(r"sg13g2_(buf_|dlygate|inv_)", master) or (re.match(r"sg13g2_and2_", master) and instance.startswith("scan_")):
                inverted ^= "_inv_" in master
                net = pins.get((instance, "A"))
                continue
            return None, inverted
        return None, inverted

    following = {}
    for flop in scan_flops:
        source, inverted = scan_source(pins.get((flop, "SCD")))
        following.setdefault(source, []).append((flop, inverted))

    visited = set()
    for chain in range(chains):
        in_pad, out_pad = f"u_pad_scan_in_{chain}", f"u_pad_scan_out_{chain}"
        last, inversions = scan_source(pins.get((out_pad, "c2p")))
        stage, length, inverted_links, forks = in_pad, 0, 0, 0
        while stage in following and stage != last:
            if len(following[stage]) != 1:
                forks += 1
                break
            stage, inverted = following[stage][0]
            if stage in visited:
                break
            visited.add(stage)
            inverted_links += inverted
            length += 1
        lengths.append(length)
        report.check(stage == last and last in scan_flops and forks == 0 and inverted_links + inversions == 0,
                     f"chain {chain} runs from {in_pad} to {out_pad} through {length} flops")
        last_names = [last or "", pins.get((last, "Q"), "")]
        report.check(last is not None and not any(re.search(sync_pattern, n) for n in last_names),
                     f"chain {chain} ends on {last}, no synchronizer first stage")
    report.check(len(visited) == len(scan_flops), f"every scan flop on a chain ({len(visited)} of {len(scan_flops)})")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        balance = float(settings["scan_balance"])
        report.check(spread <= balance, f"chains balanced within {100 * balance:.0f}% ({lengths})")

    # ROUTING LAYERS
    # Supply nets may use the top metals. Signal port shapes lie on the pads'
    # own pin edges, and the geometry inside the pads is not in the DEF.
    signal_layers = settings["route_signal_layers"].split()
    report.check(all(layer in ROUTING_LAYERS for layer in signal_layers),
                 f"signal routing layers {'-'.join(signal_layers)} within Metal1 to Metal5")
    order, vias = read_tech_layers(settings["kit_tech_lef"])
    pad_boxes = [box_of(c, masters) for c in components.values() if masters.get(c["master"], {}).get("class") in ("PAD", "COVER")]
    routing = routing_findings(text, units, order, vias, ROUTING_LAYERS[-1], pad_boxes)
    report.check(not routing["unparsed"], f"every wire and via of the DEF on a known layer ({len(routing['unparsed'])} not)")
    for line in routing["unparsed"][:LISTED]:
        print(f"     {line}")
    report.check(not routing["high"], f"no signal wire or via above {ROUTING_LAYERS[-1]} "
                 f"({len(routing['high'])} nets of {routing['routed']} routed signal nets)")
    for net, layers in routing["high"][:LISTED]:
        print(f"     {net} on {', '.join(layers)}")
    report.check(not routing["off_pad"], f"signal port shapes above {ROUTING_LAYERS[-1]} only on pads "
                 f"({len(routing['off_pad'])} of {routing['high_pins']} elsewhere)")
    for net, layer in routing["off_pad"][:LISTED]:
        print(f"     port {net} on {layer}")

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
