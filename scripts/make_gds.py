"""Streams the final DEF to GDS with the cells' own layouts, the kit's seal ring and density fill.

Run in KLayout's batch mode with the kit's technology (KLAYOUT_PATH at its libs.tech/klayout):
klayout -n sg13g2 -zz -r scripts/make_gds.py -rd def_file=DEF -rd gds_file=GDS
The kit's filler.py with -rd no_activ then adds its metal fill around what this one placed.
"""

import os
import sys

import pya

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
REF = os.path.join(KIT, "libs.ref")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
# The kit ships no bond pad view; the one beside its flow platform is read in place.
BONDPAD = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

LEFS = [os.path.join(REF, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(REF, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(REF, "sg13g2_io", "lef", "sg13g2_io.lef"),
        os.path.join(BONDPAD, "lef", "bondpad_70x70.lef")]
LEFS += [os.path.join(REF, "sg13g2_sram", "lef", f"{sram}.lef") for sram in SRAMS]
GDS = [os.path.join(REF, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
       os.path.join(REF, "sg13g2_io", "gds", "sg13g2_io.gds"),
       os.path.join(BONDPAD, "gds", "bondpad_70x70.gds")]
GDS += [os.path.join(REF, "sg13g2_sram", "gds", f"{sram}.gds") for sram in SRAMS]


def main():
    for path in LEFS + GDS + [def_file]:  # noqa: F821 (given by -rd)
        if not os.path.exists(path):
            print(f"missing {path}")
            sys.exit(1)

    # CELL LAYOUTS
    cells = []
    for path in GDS:
        layout = pya.Layout()
        layout.read(path)
        cells.append(layout)

    # DESIGN
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(KIT, "libs.tech", "klayout", "tech", "sg13g2.map")
    config.lef_files = LEFS
    config.macro_layouts = cells
    config.read_lef_with_def = False
    config.produce_fills = True
    layout = pya.Layout()
    layout.read(def_file, options)  # noqa: F821

    # Every instance must have taken its layout from a GDS file, not an empty abstract.
    top = layout.top_cell()
    empty = sorted({layout.cell(i.cell_index).name for i in top.each_inst()
                    if layout.cell(i.cell_index).bbox().empty()})
    if empty:
        print(f"cells without a layout: {', '.join(empty)}")
        sys.exit(1)

    # SEAL RING
    # The kit's seal ring cell spans the die, less the margin that it keeps itself.
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        print("the kit's device library is not loaded: run with -n sg13g2 and the kit's KLAYOUT_PATH")
        sys.exit(1)
    declaration = library.layout().pcell_declaration("sealring")
    margin = float(declaration.params_as_hash(declaration.get_parameters())["edgeBox"].default.rstrip("um"))
    die = top.bbox().to_dtype(layout.dbu)
    seal = layout.add_pcell_variant(library, declaration.id(),
                                    {"w": f"{die.width() - 2 * margin}u", "l": f"{die.height() - 2 * margin}u"})
    top.insert(pya.DCellInstArray(seal, pya.DTrans(die.left, die.bottom)))

    # ACTIVE AND POLY FILL
    # The kit's own fill flattens every device shape and takes tens of GB on this die, so
    # Activ and GatPoly fill go only where no cell stands: between the core and the pads
    # and around the bond pads. One pattern holds an Activ square and two GatPoly bars,
    # 1.1 um apart (AFil.c, GFil.d), and keeps 1.1 um from every cell outline.
    # Fill stays clear of every drawn layer of the seal ring, not only of its outline;
    # layers that mark the whole die do not count.
    seal_ring = pya.Region(layout.cell(seal).begin_shapes_rec(layout.layer(39, 0)))
    seal_shapes = pya.Region()
    for index in layout.layer_indexes():
        shapes = pya.Region(layout.cell(seal).begin_shapes_rec(index))
        if shapes.area() < 0.5 * top.bbox().area():
            seal_shapes += shapes
    inside = seal_ring.holes() - seal_shapes.sized(int(round(2.0 / layout.dbu)))
    if inside.is_empty():
        print("no room inside the seal ring")
        sys.exit(1)
    outlines = pya.Region()
    for instance in top.each_inst():
        if instance.cell_index != seal:
            outlines.insert(instance.bbox())
    free = inside - outlines.sized(int(round(1.1 / layout.dbu)))
    pattern = layout.create_cell("active_poly_fill")
    pattern.shapes(layout.layer(1, 22)).insert(pya.DBox(0.8, 0.8, 4.2, 4.2))
    pattern.shapes(layout.layer(5, 22)).insert(pya.DBox(5.3, 0.8, 10.3, 2.2))
    pattern.shapes(layout.layer(5, 22)).insert(pya.DBox(5.3, 3.0, 10.3, 4.4))
    footprint = pya.DBox(0, 0, 10.6, 5.0)
    top.fill_region(free, pattern.cell_index(), footprint.to_itype(layout.dbu),
                    pya.DVector(footprint.width(), 0).to_itype(layout.dbu),
                    pya.DVector(0, footprint.height()).to_itype(layout.dbu),
                    pya.Point(0, 0), None, pya.Vector(), None)

    # METAL FILL
    # In the routed core the kit's metal fill of 5 x 2 um shapes finds little room, and
    # Metal2 to Metal5 fall short of their density there. Squares of 2 um and then of
    # 1 um go first, 0.42 um from the layer's metal (MFil.c) and from each other, outside
    # pads and outside the macros' own metals (Metal2 to Metal4). A square needs only its
    # own outline free, and each pass goes on with all the room left, shapes that it did
    # not touch included; squares that needed their whole step free, and passes that saw
    # only the shapes that the first had touched, left Metal2 under 25% in the windows
    # over the FFT banks. The kit's fill then keeps its distance from them.
    pads = pya.Region()
    macros = pya.Region()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("RM_IHPSG13"):
            macros.insert(instance.bbox())
        elif name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
            pads.insert(instance.bbox())
    space = 0.42
    for number in (10, 30, 50, 67):
        metal = pya.Region(top.begin_shapes_rec(layout.layer(number, 0)))
        region = inside - metal.sized(int(round(space / layout.dbu))) - pads
        if number != 67:
            region -= macros
        margin = int(round(space / layout.dbu))
        for size in (2.0, 1.0):
            square = layout.create_cell(f"metal_fill_{number}_{size:.0f}")
            outline = pya.DBox(0, 0, size, size).to_itype(layout.dbu)
            square.shapes(layout.layer(number, 22)).insert(outline)
            step = int(round((size + space) / layout.dbu))
            for origin in ((0, 0), (step // 2, 0), (0, step // 2), (step // 2, step // 2)):
                rest = pya.Region()
                unfilled = pya.Region()
                top.fill_region(region, square.cell_index(), outline, pya.Vector(step, 0), pya.Vector(0, step),
                                pya.Point(*origin), rest, pya.Vector(margin, margin), unfilled)
                # An untouched shape can lie closer to a new square than the fill's spacing.
                taken = region - rest - unfilled
                region = rest + (unfilled - taken.sized(margin))

        # On Metal2 and Metal3, the room that no square fits, mostly channels between
        # routed wires, takes fill of its own shape: that room opened by half the least
        # fill width and cut by a 5 um grid of gaps. Pieces that would break the fill's
        # width or spacing (MFil.a1, MFil.b) are left out. The upper metals need no more
        # for their windows, and Metal5 stays clear of its global limit of 60%.
        if number not in (10, 30):
            continue
        half = int(round(0.5 / layout.dbu))
        cut = pya.Region()
        box = region.bbox()
        grid = int(round(5.0 / layout.dbu))
        for x in range(box.left, box.right, grid):
            cut.insert(pya.Box(x, box.bottom, x + margin, box.top))
        for y in range(box.bottom, box.top, grid):
            cut.insert(pya.Box(box.left, y, box.right, y + margin))
        pieces = (region.sized(-half).sized(half) - cut).sized(-half).sized(half)
        faults = pieces.width_check(2 * half).polygons(1) + pieces.space_check(margin).polygons(1)
        pieces = pieces.not_interacting(faults)
        top.shapes(layout.layer(number, 22)).insert(pieces)

    if len(list(layout.top_cells())) != 1:
        print("fill found no room: " + ", ".join(cell.name for cell in layout.top_cells() if cell.name != top.name))
        sys.exit(1)

    options = pya.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(gds_file, options)  # noqa: F821
    print(f"wrote {gds_file} with top cell {top.name}")  # noqa: F821


main()
