#!/usr/bin/env python3
"""Block pin order"""

import argparse
import re
import sys
from pathlib import Path

# Edges and their groups, in order: south west to east, west south to north
SOUTH = ["in0_valid", "in0_ready", "in0_data", "out0_valid", "out0_ready", "out0_data", "clk", "rst_n",
         "in1_valid", "in1_ready", "in1_data", "out1_valid", "out1_ready", "out1_data"]
WEST_FIRST = ["s_axi_aclk", "s_axi_aresetn"]
WEST_LAST = ["scan_en", "scan_in", "scan_out"]
LAYERS = {"south": "M5", "west": "M4"}


def constants(package):
    """Integer localparams of the package, in order."""
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", package.read_text()):
        try:
            values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
        except (SyntaxError, NameError, TypeError):
            pass
    return values


def ports(module, values):
    """(name, width) of each port of the module, in declaration order."""
    text = re.sub(r"//[^\n]*", "", module.read_text())
    header = re.search(r"\(\s*((?:input|output)\b.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no port list in {module}")
    found = []
    for direction, packed, name in re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header[1]):
        width = 1
        if packed:
            high, low = packed[1:-1].split(":")
            width = int(eval(high, {"__builtins__": {}}, values)) - int(eval(low, {"__builtins__": {}}, values)) + 1
        found.append((name, width))
    return found


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("module", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--package", type=Path, default=Path("rtl/pag_pkg.sv"))
    arguments = parser.parse_args()

    listed = ports(arguments.module, constants(arguments.package))
    widths = dict(listed)
    axi = [name for name, _ in listed if name.startswith("s_axi_") and name not in WEST_FIRST]
    order = [("south", name) for name in SOUTH] + [("west", name) for name in WEST_FIRST + axi + WEST_LAST]

    # Every port has exactly one place
    placed = [name for _, name in order]
    missing = sorted(set(widths) - set(placed))
    unknown = sorted(set(placed) - set(widths))
    if missing or unknown:
        sys.exit(f"ports without a place: {missing}; places without a port: {unknown}")

    rows = ["# Pin order of pag, written by scripts/pin_order.py from " + str(arguments.module) + "; do not edit",
            "edge,order,pin,layer"]
    counts = {}
    for edge, name in order:
        for pin in bits(name, widths[name]):
            counts[edge] = counts.get(edge, 0) + 1
            rows.append(f"{edge},{counts[edge] - 1},{pin},{LAYERS[edge]}")
    arguments.output.write_text("\n".join(rows) + "\n")
    print(f"Wrote {arguments.output}: " + ", ".join(f"{count} pins on the {edge} edge" for edge, count in counts.items()))


if __name__ == "__main__":
    main()
