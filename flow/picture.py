"""Picture of a placed layout for runs/: SRAMs in grey, standard cells coloured by the top-level unit that owns them."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0xbfef45, 0xfabed4, 0x469990]


def main(def_file, png_file, width, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lef_files]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    config.instance_property_name = 1
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # One layer for the SRAMs and one for each unit; cells the flow added go with the rest
    macro_layer = layout.layer(20000, 0)
    unit_layers = {}
    boxes = []
    for inst in top.each_inst():
        name = inst.property(1)
        child = layout.cell(inst.cell_index)
        if name is None or "tapvpwrvgnd" in child.name:
            continue
        box = inst.bbox()
        if child.dbbox().area() > 10000.0:
            top.shapes(macro_layer).insert(box)
            continue
        unit = name.split(".")[0] if "." in name else "added by the flow"
        boxes.append((unit, box))
    counts = {}
    for unit, _ in boxes:
        counts[unit] = counts.get(unit, 0) + 1
    named = sorted(unit for unit, count in counts.items() if count * 100 >= len(boxes) and unit != "added by the flow")
    for unit, box in boxes:
        key = unit if unit in named else "added by the flow"
        if key not in unit_layers:
            unit_layers[key] = layout.layer(20001 + len(unit_layers), 0)
        top.shapes(unit_layers[key]).insert(box)

    top.clear_insts()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier_levels = 1

    def add_layer(layer, colour, name):
        props = lay.LayerPropertiesNode()
        props.source_layer = layout.get_info(layer).layer
        props.source_datatype = 0
        props.source_cellview = index
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.name = name
        view.insert_layer(view.end_layers(), props)

    add_layer(macro_layer, 0x9a9a9a, "SRAM")
    for position, (unit, layer) in enumerate(sorted(unit_layers.items())):
        colour = 0xc8c8c8 if unit == "added by the flow" else COLOURS[position % len(COLOURS)]
        add_layer(layer, colour, unit)
        print(f"picture: {unit} {counts.get(unit, 0)} cells, colour #{colour:06x}")
    view.zoom_box(top.bbox().to_dtype(layout.dbu))
    height = int(width * top.bbox().height() / top.bbox().width())
    view.save_image(png_file, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4:])
