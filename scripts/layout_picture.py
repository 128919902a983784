# ============================================================================
# layout_picture.py  Picture of a placed block, cells coloured by unit
# ============================================================================
# Flops keep their unit's name after synthesis, so they carry the colour and
# the unnamed logic cells are grey.
# Run as: openroad -python -exit scripts/layout_picture.py DB BOXES
#    then: klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES -rd png=PNG
import sys

try:
    import odb
except ImportError:
    odb = None

# ---- openroad side: dump each instance's box and unit ----
if odb is not None:
    from openroad import Design, Tech

    database_path, boxes_path = sys.argv[1], sys.argv[2]
    tech = Tech()
    design = Design(tech)
    design.readDb(database_path)
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()
    with open(boxes_path, "w") as out:
        die = block.getDieArea()
        out.write(f"die {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isFiller() or master.getType() == "CORE_WELLTAP":
                continue
            unit = "macro" if master.isBlock() else inst.getName().split(".")[0].split("/")[0]
            if not unit.startswith("u_") and unit != "macro":
                unit = "other"
            box = inst.getBBox()
            out.write(f"{unit} {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\n")
    sys.exit(0)

# ---- klayout side: one layer a unit, saved as PNG ----
import pya

colours = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f,
           0xbcbd22, 0x17becf, 0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for line in open(boxes):  # noqa: F821 (klayout -rd defines boxes and png)
    unit, *numbers = line.split()
    x0, y0, x1, y1 = (float(value) for value in numbers)
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0, unit)
    shape = pya.DBox(x0, y0, x1, y1)
    if unit == "die":
        top.shapes(layers[unit]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                   pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.5))
    else:
        top.shapes(layers[unit]).insert(shape)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for number, (unit, index) in enumerate(sorted(layers.items())):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0"
    node.source_layer_index = index
    node.fill_color = {"die": 0x000000, "other": 0xd8d8d8, "macro": 0x404040}.get(unit, colours[number % len(colours)])
    node.frame_color = node.fill_color
    node.dither_pattern = 0
    node.name = unit
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 640, 640)  # noqa: F821
