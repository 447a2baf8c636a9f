"""Placement picture of a level from its DEF"""

import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

from picture import save_view


def block_sizes(lef_files, dbu):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (round(float(words[1]) / dbu), round(float(words[3]) / dbu))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened block")
    args = parser.parse_args()

    # Read the DEF with the kit's and the macros' LEFs
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = False
    config.produce_regions = False
    print(f"Reading {args.def_file}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.def_file, options, True)

    # Draw instance boxes on layers of their own: macros, cells, die
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    layers = {
        "die": (layout.layer(db.LayerInfo(1000, 0)), 0xffffff, 0x000000),
        "cell": (layout.layer(db.LayerInfo(1001, 0)), 0x4a90d9, 0x2a5a99),
        "macro": (layout.layer(db.LayerInfo(1002, 0)), 0xb0b0b0, 0x404040),
    }
    top.shapes(layers["die"][0]).insert(top.bbox())
    sizes = block_sizes(args.lef, layout.dbu)
    for inst in top.each_inst():
        name = inst.cell.name
        if "VIA" in name.upper():
            continue
        kind = "cell" if "_ASAP7_75t_" in name else "macro"
        box = inst.bbox()
        # Draw a hardened block from its abstract's size, which KLayout
        # leaves empty when it reads the abstract as a black box
        if box.empty() and name in sizes:
            box = db.Box(0, 0, *sizes[name]).transformed(inst.cplx_trans)
            origin = inst.cplx_trans.disp
            box = box.moved(round(origin.x - box.left) if box.left < origin.x else 0, 0)
        top.shapes(layers[kind][0]).insert(box)

    view.clear_layers()
    for kind in ("die", "macro", "cell"):
        index, fill, frame = layers[kind]
        info = layout.get_info(index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = 0 if kind != "die" else 1
        view.insert_layer(view.end_layers(), props)
    save_view(view, layout.top_cell().dbbox(), args.width, args.png_file, {"inst-visible": "false"})


if __name__ == "__main__":
    main()
