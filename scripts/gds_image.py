#!/usr/bin/env python3
"""Picture of a whole level from its merged GDS

Reads a level's streamed GDS (build/pag/final.gds, which holds the bank
partition's cells as well) and draws its signal metal through the
hierarchy, with the outline of each hardened block and each memory macro
on top. The kit's memory macros have no layout, so they are empty cells
in the GDS: their outlines are drawn from the place of each instance in
the GDS and the SIZE of its LEF macro. Layer numbers are read from the
kit's KLayout layer properties ($FLOW_HOME/platforms/asap7/KLayout/asap7.lyp).

The script stops, and writes no picture, when a layer is not in the layer
properties or holds no shape, when a memory cell has no LEF size, or when
no memory or block instance is found.
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib"))
from picture import COLOURS, add_layer, lef_sizes, save_view  # noqa: E402

# Memory outlines filled, block outlines framed
MACRO_FILL = 0x3182bd
BLOCK_FRAME = 0x000000


class PictureError(Exception):
    pass


def layer_numbers(lyp):
    """Layer and datatype of each '<name> drawing' entry of a .lyp file"""
    text = open(lyp).read()
    numbers = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing\s*", name)
        if match:
            numbers[match[3]] = (int(match[1]), int(match[2]))
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--max-wire", type=float, default=0.035, help="widest shape drawn, um")
    parser.add_argument("--macros", default="fakeram7_64x256,fakeregfile_128x64,fakeregfile_32x46",
                        help="memory cells, drawn from their LEF size")
    parser.add_argument("--blocks", default="pag_bank", help="hardened blocks, outlined")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    numbers = layer_numbers(os.path.join(platform, "KLayout", "asap7.lyp"))
    sizes = lef_sizes(sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))))

    view = lay.LayoutView()
    view.load_layout(args.gds_file, True)
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    print(f"Read {args.gds_file}: top cell {top.name}, {layout.cells()} cells")

    # Outlines of the memories and blocks, through the hierarchy, on
    # layers of their own in the top cell
    macro_layer = layout.layer(db.LayerInfo(1001, 0))
    block_layer = layout.layer(db.LayerInfo(1002, 0))
    found = {}
    wanted = args.macros.split(",") + args.blocks.split(",")
    targets = [layout.cell(name).cell_index() for name in wanted if layout.cell(name) is not None]
    if not targets:
        raise PictureError(f"none of {', '.join(wanted)} is a cell of {args.gds_file}")
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = targets
    while not iterator.at_end():
        cell = layout.cell(iterator.inst_cell().cell_index())
        name = cell.name
        trans = iterator.dtrans() * iterator.inst_dtrans()
        if name in args.macros.split(","):
            if name not in sizes:
                raise PictureError(f"no LEF size for memory cell {name}")
            width, height = sizes[name]
            top.shapes(macro_layer).insert(trans * db.DBox(0, 0, width, height))
        else:
            top.shapes(block_layer).insert(trans * cell.dbbox())
        found[name] = found.get(name, 0) + 1
        iterator.next()
    for name in wanted:
        print(f"  {found.get(name, 0)} instances of {name}")
    if sum(found.get(name, 0) for name in args.macros.split(",")) == 0:
        raise PictureError("no memory instance found")

    # Signal wires only: the supply straps and their via landings, 0.046 um
    # wide, would hide them. Each metal's shapes no wider than
    # --max-wire go, flattened, onto a layer of its own in the top cell.
    view.clear_layers()
    limit = int(round(args.max_wire / layout.dbu))
    for number, name in enumerate(args.layers.split(",")):
        if name not in numbers:
            raise PictureError(f"layer {name} is not in the kit's layer properties")
        layer, datatype = numbers[name]
        index = layout.find_layer(layer, datatype)
        if index is None or top.begin_shapes_rec(index).at_end():
            raise PictureError(f"layer {name} ({layer}/{datatype}) holds no shape in {args.gds_file}")
        signal = layout.layer(db.LayerInfo(1100 + number, 0))
        target = top.shapes(signal)
        total = 0
        kept = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            box = shape.bbox().transformed(iterator.trans())
            total += 1
            if min(box.width(), box.height()) <= limit:
                target.insert(shape.polygon.transformed(iterator.trans()))
                kept += 1
            iterator.next()
        print(f"  {name}: {kept} of {total} shapes at most {args.max_wire} um wide")
        colour = COLOURS.get(name, 0x808080)
        add_layer(view, f"{1100 + number}/0@1", colour, colour, 0, transparent=True)
    for index, fill, frame, pattern, width in ((macro_layer, MACRO_FILL, MACRO_FILL, 0, 1),
                                                (block_layer, 0xffffff, BLOCK_FRAME, 1, 2)):
        info = layout.get_info(index)
        add_layer(view, f"{info.layer}/{info.datatype}@1", fill, frame, pattern, width=width)

    # Drop the instances, whose frames would hide the wires; their shapes
    # that the picture draws are copied into the top cell above
    box = top.dbbox()
    top.clear_insts()
    save_view(view, box, args.width, args.png_file, {"grid-visible": "false", "text-visible": "false"})


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        print(f"gds_image: {error}", file=sys.stderr)
        sys.exit(1)
