"""Routing picture of a level from its DEF"""

import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

from picture import COLOURS, add_layer, save_view

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    args = parser.parse_args()

    # Read the DEF with the kit's and the macros' LEFs: signal wires and
    # outlines only, since the supply grid would hide the rest
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = sorted(glob.glob(os.path.join(platform, "*.lef")))
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_pins = False
    config.produce_obstructions = False
    config.produce_special_routing = False
    print(f"Reading {args.def_file}")

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    layout = view.active_cellview().layout()
    top = layout.top_cell()

    # Outline the die and the macros on layers of their own
    die = layout.layer(db.LayerInfo(1000, 0))
    macros = layout.layer(db.LayerInfo(1001, 0))
    top.shapes(die).insert(top.bbox())
    for inst in top.each_inst():
        if "_ASAP7_75t_" not in inst.cell.name and not inst.cell.name.upper().startswith("VIA"):
            top.shapes(macros).insert(inst.bbox())

    # Drop the instances, whose frames would hide the wires
    top.clear_insts()

    view.clear_layers()
    wanted = args.layers.split(",")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name
        if name in wanted and info.datatype == 0:
            colour = COLOURS.get(name, 0x808080)
            add_layer(view, f"{info.layer}/{info.datatype}@1", colour, colour, 0, transparent=True)
    for index, fill, frame in ((die, 0xffffff, 0x000000), (macros, 0xd9d9d9, 0x404040)):
        info = layout.get_info(index)
        add_layer(view, f"{info.layer}/{info.datatype}@1", fill, frame, 1, width=1)

    save_view(view, top.dbbox(), args.width, args.png_file, {"grid-visible": "false", "text-visible": "false"})


if __name__ == "__main__":
    main()
