"""Helpers shared by the layout pictures (placement, routing, merged GDS)"""

import re

import klayout.lay as lay

# Metal colours, lowest first, so that upper layers are drawn on top
COLOURS = {
    "M1": 0xbdbdbd,
    "M2": 0x9ecae1,
    "M3": 0x74c476,
    "M4": 0xfd8d3c,
    "M5": 0xde2d26,
    "M6": 0x756bb1,
    "M7": 0x636363,
}


def add_layer(view, source, fill, frame, pattern, transparent=False, width=None):
    """Draw the layer given as "layer/datatype@1" with these colours"""
    props = lay.LayerPropertiesNode()
    props.source = source
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    if transparent:
        props.transparent = True
    if width is not None:
        props.width = width
    view.insert_layer(view.end_layers(), props)


def lef_sizes(paths):
    """SIZE of each MACRO in the given LEF files, in um"""
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            # A macro starts at the line's first column; property
            # definitions of the same keyword are indented
            match = re.match(r"MACRO\s+(\S+)", line)
            if match:
                macro = match[1]
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro is not None:
                sizes.setdefault(macro, (float(match[1]), float(match[2])))
                macro = None
    return sizes


def save_view(view, box, width, png_file, config):
    """Draw the top cell's own shapes of the view within box, width pixels
    wide, on white, with the given view settings, into png_file"""
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.set_config("background-color", "#ffffff")
    for key, value in config.items():
        view.set_config(key, value)
    height = int(width * box.height() / box.width())
    view.resize(width, height)
    view.zoom_box(box)
    view.save_image(png_file, width, height)
    print(f"Wrote {png_file} ({width} x {height})")
