"""Routed wire length of a level's own nets on one layer, over each
hardened block and in the channels between them, from the level's DEF.

The length is the merged area of the layer's signal shapes over a region
divided by the layer's minimum width, so a via's landing pad counts as a
short wire. Supply wiring (special nets) and the blocks' own shapes are
left out.
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--width-nm", type=float, default=32.0, help="the layer's minimum width")
    parser.add_argument("--block", default="pag_bank", help="master name of the hardened blocks")
    parser.add_argument("--block-lef", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    size = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % re.escape(args.block),
                     open(args.block_lef).read(), re.S)
    if not units or not size:
        sys.exit("no DEF units or no SIZE of %s in %s" % (args.block, args.block_lef))
    dbu = int(units.group(1))
    width, height = (round(float(v) * dbu) for v in size.groups())
    blocks = {}
    for name, x, y, orient in re.findall(r"- (\S+) %s \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
                                          % re.escape(args.block), text):
        if orient not in ("N", "S", "FN", "FS"):
            sys.exit("block %s is turned (%s), which this script does not handle" % (name, orient))
        blocks[name] = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if not blocks:
        sys.exit("no %s instances in %s" % (args.block, args.def_file))

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = sorted(glob.glob(os.path.join(platform, "*.lef"))) + [args.block_lef]
    config.macro_resolution_mode = 1
    config.produce_special_routing = False
    config.produce_obstructions = False
    config.produce_pins = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    layers = [info for info in layout.layer_infos() if info.name == args.layer]
    if len(layers) != 1:
        sys.exit("%d layers named %s in the layout" % (len(layers), args.layer))
    # The top cell's own shapes only: the blocks' shapes stay in their cells
    wires = db.Region(top.shapes(layout.layer(layers[0])))
    wires.merge()
    scale = layout.dbu * 1000 / args.width_nm

    def length(region):
        return region.area() * layout.dbu * scale

    total = length(wires)
    print("%s %s signal wiring of the level's own nets: %.0f um" % (args.def_file, args.layer, total))
    covered = db.Region()
    for name, box in sorted(blocks.items()):
        region = db.Region(box)
        covered += region
        print("  over %-10s %9.0f um (%4.1f %%)" % (name, length(wires & region), 100 * length(wires & region) / total))
    outside = wires - covered
    print("  elsewhere        %9.0f um (%4.1f %%)" % (length(outside), 100 * length(outside) / total))


if __name__ == "__main__":
    main()
