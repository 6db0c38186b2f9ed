"""Picture of a corner of the routed revision: signal wiring by layer, pins, SRAM outlines, and the cells that the change
count lists as added drawn solid."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer, colour and name of what is drawn, bottom first
LAYERS = [
    ((235, 4), 0x606060, "outlines"),
    ((235, 5), 0xe08000, "new cells"),
    ((68, 20), 0x7fb2ff, "met1"),
    ((69, 20), 0xff8f8f, "met2"),
    ((70, 20), 0x7ed68a, "met3"),
    ((71, 20), 0xd9a6ff, "met4"),
    ((69, 16), 0x000000, "met2 pins"),
    ((70, 16), 0x000000, "met3 pins"),
]


def main(def_file, technology_file, png_file, box, width, added, lef_files):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_files]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_special_routing = False
    options.lefdef_config.instance_property_name = "name"
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Cells would hide the wires, so only the SRAM outlines and the new cells stay
    outlines = layout.layer(235, 4)
    marked = layout.layer(235, 5)
    new = 0
    for inst in top.each_inst():
        name = str(inst.property("name") or "")
        if layout.cell(inst.cell_index).dbbox().area() > 10000.0:
            top.shapes(outlines).insert(inst.bbox())
        elif name in added:
            top.shapes(marked).insert(inst.bbox().enlarged(int(1.0 / layout.dbu)))
            new += 1
    top.clear_insts()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier_levels = 1
    for (layer, datatype), colour, name in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source_layer = layer
        props.source_datatype = datatype
        props.source_cellview = index
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if name == "outlines" else 0
        props.name = name
        view.insert_layer(view.end_layers(), props)
    window = db.DBox(*box)
    view.zoom_box(window)
    height = int(width * window.height() / window.width())
    view.save_image(png_file, width, height)
    print(f"picture: {top.name} from ({box[0]}, {box[1]}) to ({box[2]}, {box[3]}) um, {new} marked cells, {width} x {height} pixels")


if __name__ == "__main__":
    box = [float(value) for value in sys.argv[4].split(",")]
    with open(sys.argv[6]) as count:
        added = {line.split()[1] for line in count if line.startswith("added ")}
    main(sys.argv[1], sys.argv[2], sys.argv[3], box, int(sys.argv[5]), added, sys.argv[7:])
