"""The nets at the pad cells' core-side pins as the final GDS connects them: the gate, diffusion and metal on each."""

import argparse
import re
import sys

import klayout.db as kdb

# GDS layers of the kit (layer, datatype)
LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Via1": (19, 0),
    "Metal2": (10, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
    "Via3": (49, 0),
    "Metal4": (50, 0),
    "Via4": (66, 0),
    "Metal5": (67, 0),
    "TopVia1": (125, 0),
    "TopMetal1": (126, 0),
    "TopVia2": (133, 0),
    "TopMetal2": (134, 0),
}
STACK = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
METALS = [name for name in STACK if "Metal" in name]

# Core-side pins of the pad cells, probed on Metal2 at the middle of the pin, and the cells' outline
PAD_OUTLINE = kdb.DBox(0.0, 0.0, 80.0, 180.0)
PAD_PINS = {
    "sg13g2_IOPadOut16mA": ("c2p", (40.0, 173.5)),
    "sg13g2_IOPadIn": ("p2c", (39.975, 170.0)),
}


def read_pads(def_path):
    """Pad instances with their master, location in um and the net on their core-side pin."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pads = {}
    component = re.compile(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, master, x, y, orient in component.findall(text):
        if master in PAD_PINS:
            pads[name] = {"master": master, "x": int(x) / units, "y": int(y) / units,
                          "orient": orient, "net": None}
    nets = text[text.index("\nNETS "):]
    for block in nets.split(";\n"):
        head = re.match(r"\s*- (\S+)", block)
        if not head:
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block):
            if inst in pads and pin == PAD_PINS[pads[inst]["master"]][0]:
                pads[inst]["net"] = head.group(1)
    return pads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", default="lapwing")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    pads = read_pads(args.def_path)
    for master in PAD_PINS:
        if not any(pad["master"] == master for pad in pads.values()):
            sys.exit(f"FAIL no {master} instance in {args.def_path}")
    missing = [name for name, pad in pads.items() if pad["net"] is None]
    if missing:
        sys.exit(f"FAIL no net on the core-side pin of {', '.join(sorted(missing))}")

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL no top cell {args.top} in {args.gds}")
    dbu = layout.dbu

    # PAD CELL PLACEMENTS
    placed = {}
    for instance in top.each_inst():
        master = instance.cell.name
        if master in PAD_PINS:
            box = instance.dcplx_trans * PAD_OUTLINE
            placed[(master, round(box.left, 3), round(box.bottom, 3))] = instance.dcplx_trans
    for master in PAD_PINS:
        in_gds = sum(1 for key in placed if key[0] == master)
        in_def = sum(1 for pad in pads.values() if pad["master"] == master)
        if in_gds != in_def:
            sys.exit(f"FAIL {in_gds} {master} cells in the GDS against {in_def} in the DEF")

    # EXTRACTION
    l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, top, []))
    l2n.threads = args.threads
    regions = {name: l2n.make_layer(layout.layer(*LAYERS[name]), name) for name in LAYERS}
    gate = regions["GatPoly"] & regions["Activ"]
    diffusion = regions["Activ"] - regions["GatPoly"]
    l2n.register(gate, "gate")
    l2n.register(diffusion, "diffusion")
    for name in ["GatPoly", "diffusion", "gate"] + STACK:
        l2n.connect(l2n.layer_by_name(name))
    l2n.connect(l2n.layer_by_name("gate"), regions["GatPoly"])
    l2n.connect(regions["GatPoly"], regions["Cont"])
    l2n.connect(l2n.layer_by_name("diffusion"), regions["Cont"])
    for lower, upper in zip(STACK, STACK[1:]):
        l2n.connect(regions[lower], regions[upper])
    l2n.extract_netlist()

    top_circuit = l2n.netlist().circuit_by_name(args.top)
    print(f"extracted nets in the top cell: {sum(1 for _ in top_circuit.each_net())}")

    # PAD NETS
    # A net counts only where it belongs to the top cell and its metal leaves the pad cell, so that
    # a pin with no wire on it never reads as the pad's own inner net.
    print(f"{'pad':24} {'net':36} {'gate um2':>9} {'diffusion um2':>14} {'metal um2':>10} {'outside um2':>12}")
    failures = 0
    for name in sorted(pads):
        pad = pads[name]
        pin, point = PAD_PINS[pad["master"]]
        key = (pad["master"], round(pad["x"], 3), round(pad["y"], 3))
        if key not in placed:
            print(f"FAIL {name} is not at ({pad['x']}, {pad['y']}) in the GDS")
            failures += 1
            continue
        probe = placed[key] * kdb.DPoint(*point)
        net = l2n.probe_net(regions["Metal2"], probe)
        if net is None or net.circuit().name != args.top:
            print(f"FAIL no net of the top cell at {name} {pin} ({probe})")
            failures += 1
            continue

        def area(layer, outside=None):
            shapes = l2n.shapes_of_net(net, layer, True)
            if outside is not None:
                shapes -= outside
            return shapes.area() * dbu * dbu

        outline = kdb.Region((placed[key] * PAD_OUTLINE).to_itype(dbu))
        gate_area = area(l2n.layer_by_name("gate"))
        diffusion_area = area(l2n.layer_by_name("diffusion"))
        metal_area = sum(area(regions[layer]) for layer in METALS)
        outside_area = sum(area(regions[layer], outline) for layer in METALS)
        print(f"{name:24} {pad['net']:36} {gate_area:9.3f} {diffusion_area:14.3f} {metal_area:10.1f} {outside_area:12.1f}")
        if gate_area <= 0:
            print(f"FAIL {name} {pin} reaches no gate")
            failures += 1
        elif outside_area <= 0:
            print(f"FAIL {name} {pin} has no wire outside the pad cell")
            failures += 1

    judged = len(pads) - failures
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} pad nets extracted with a gate and a wire to the core: {judged} of {len(pads)}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
