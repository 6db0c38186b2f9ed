"""Picture of the routed layout for runs/: signal wiring by layer, with the outlines of the SRAMs."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer, colour and name of what is drawn, bottom first
LAYERS = [
    ((235, 4), 0x606060, "outlines"),
    ((68, 20), 0x7fb2ff, "met1"),
    ((69, 20), 0xff8f8f, "met2"),
    ((70, 20), 0x7ed68a, "met3"),
    ((71, 20), 0xd9a6ff, "met4"),
]


def main(def_file, technology_file, png_file, width, lef_files):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_files]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    # The supply rails and straps would cover the signal wires
    options.lefdef_config.produce_special_routing = False
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Standard cells would hide the wires at this scale, so only the SRAM outlines stay
    outlines = layout.layer(235, 4)
    for inst in top.each_inst():
        child = layout.cell(inst.cell_index)
        if child.dbbox().area() > 10000.0:
            top.shapes(outlines).insert(inst.bbox())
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
    view.zoom_box(top.bbox().to_dtype(layout.dbu))
    height = int(width * top.bbox().height() / top.bbox().width())
    view.save_image(png_file, width, height)
    print(f"picture: {top.name} routed, {width} x {height} pixels")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5:])
