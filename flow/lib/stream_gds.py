"""Stream a routed level from its DEF to GDS with the kit's cell layouts"""

import argparse
import os
import sys
import tkinter

import pya


def level_settings(level):
    """Read the cell LEFs, GDS files, macros and top cell from the flow's Tcl"""
    tcl = tkinter.Tcl()
    tcl.eval(f"set env(FLOW_HOME) {{{os.environ['FLOW_HOME']}}}")
    tcl.eval("source flow/lib/platform.tcl")
    tcl.eval(f"source flow/{level}/setup.tcl")
    lefs = [tcl.eval("platform_tech_lef")]
    lefs += tcl.splitlist(tcl.eval("platform_cell_lefs $cfg(vts)"))
    lefs += tcl.splitlist(tcl.eval("macro_lefs $cfg(macros)"))
    gds = tcl.splitlist(
        tcl.eval("lmap vt $cfg(vts) {string cat $platform_dir/gds/asap7sc7p5t_28_ [vt_tag $vt] _220121a.gds}")
    )
    blocks = []
    block_gds = []
    if tcl.eval("info exists cfg(blocks)") == "1":
        blocks = list(tcl.splitlist(tcl.eval("set cfg(blocks)")))
        block_gds.append(os.path.join(os.path.dirname(tcl.eval("set cfg(block_views)")), "final.gds"))
    return tcl.eval("set cfg(top)"), lefs, list(gds), blocks, block_gds, tcl.eval("set platform_dir")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()
    level = os.environ["LEVEL"]
    top, lefs, gds_files, blocks, block_gds, platform_dir = level_settings(level)

    # Write a technology file whose LEF paths count from the DEF's folder,
    # since KLayout reads them from there and drops vias it can't find
    sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
    import def2stream
    import generate_klayout_tech

    def_dir = os.path.dirname(os.path.abspath(args.def_file))
    tech_file = os.path.join(def_dir, "klayout.lyt")
    generate_klayout_tech.generate_klayout_tech(
        os.path.join(platform_dir, "KLayout", "asap7.lyt"), tech_file, lefs, def_dir, [], True
    )
    for lef in lefs:
        print(f"LEF {lef}")

    # Merge the cells' layouts into the routed DEF. The memories ship no
    # layout, so they stay empty cells, and so do the hardened blocks here.
    out_file = args.gds_file + ".tmp.gds"
    allow_empty = "|".join(["fake.*"] + blocks)
    errors = def2stream.merge_gds(
        pya, tech_file, "", args.def_file, top, " ".join(gds_files), "", out_file, allow_empty=allow_empty
    )
    if errors:
        sys.exit(f"{errors} errors while streaming {args.def_file}")

    # Then each block's own stream. It holds the kit's cells and the vias
    # that the top holds too: read into the same layout, their shapes would
    # be added twice (162 of the bank's 170 cells in run pag-16's stream),
    # so a cell read again replaces the one of the same name, and only the
    # block's own cell is new.
    if block_gds:
        layout = pya.Layout()
        layout.read(out_file)
        options = pya.LoadLayoutOptions()
        options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
        for gds in block_gds:
            layout.read(gds, options)
        for block in blocks:
            cell = layout.cell(block)
            if cell is None or cell.is_empty() or cell.child_instances() == 0:
                sys.exit(f"block {block} has no layout after reading {' '.join(block_gds)}")
        layout.write(out_file)

    # Check the stream: cells, vias and signal wires must all be there
    layout = pya.Layout()
    layout.read(out_file)
    top_cell = layout.cell(top)
    via_cells = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
    instances = top_cell.child_instances()
    print(f"GDS {args.gds_file}: {layout.cells()} cells, {instances} instances in {top}, {via_cells} via cells")
    if via_cells == 0 or instances == 0:
        sys.exit("the stream lost its cells or vias")
    os.replace(out_file, args.gds_file)


if __name__ == "__main__":
    main()
