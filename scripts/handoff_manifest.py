#!/usr/bin/env python3
"""Write MANIFEST.txt of a hand-off folder.

Lists every file of the folder with its size, sha256, what it is for and
what wrote it, from the record that scripts/handoff.py leaves in
logs/handoff.json, and the Liberty figures marked as estimates.
Run alone on a hand-off folder to write its manifest again.
"""

import argparse
import datetime
import hashlib
import json
import sys
from pathlib import Path

RECORD = "logs/handoff.json"
NAME = "MANIFEST.txt"

KIND_TEXT = {
    "setup": "worst setup path",
    "hold": "worst hold path",
    "clock_min": "min_clock_tree_path (earliest clock tree path)",
    "clock_max": "max_clock_tree_path (latest clock tree path)",
}

# Role of a view: what it is for, and the flow stage that wrote it (None
# for a committed file)
ROLES = {
    "gds": ("layout of the {what}", "gds", "flow/lib/stream_gds.py"),
    "netlist": ("routed netlist of the {what}, with fill and tap cells", "fill", "flow/lib/fill.tcl (write_verilog)"),
    "lef": ("abstract of the {what}: outline, pins and obstructions", "final_views_lef",
            "flow/lib/final_views.tcl (write_abstract_lef through write_block_lef)"),
    "spef": ("extracted parasitics of the {what}'s routed wires for {corner}", "final_views_{corner}",
             "flow/lib/final_views.tcl (write_extracted_spef)"),
    "lib": ("timing view of the {what} at {corner}, func mode; figures through SRAM macros marked as estimates",
            "final_views_{corner}", "flow/lib/final_views.tcl (write_timing_model); comment block by scripts/handoff.py"),
    "sdc": ("constraints of the {what} in {mode} mode at {corner}, every value resolved", None,
            "scripts/handoff.py from {source}, with the reference pins that it chose at {corner}"),
    "pin_order": ("order, edge and layer of the block's pins", None,
                  "scripts/pin_order.py from rtl/pag.sv, committed as {source}"),
    "budgets": ("port budgets of the partition, both modes", None,
                "scripts/budgets.py from the partition's SDC files and RTL, committed as {source}"),
}
WHAT = {"pag": "block pag", "pag_bank": "partition pag_bank"}
LOGS = {
    "handoff.json": "record of the hand-off step that this manifest is written from",
    "liberty_read_back.log": "OpenSTA reading every hand-off Liberty file back",
    "sram_paths_": "OpenSTA session that found the Liberty figures through SRAM macro pins",
    "sram_pins_": "partition pins passed to the block's session as resting on a macro",
    "sdc_": "OpenROAD session that timed the level with the project's SDC and found its reference pins",
}


class ManifestError(Exception):
    pass


def pin_line(pin):
    """One listed pin, as the Liberty comment block and the manifest write it."""
    value = f"{pin['value']} ps" if pin["value"] != "none" else "no path"
    return f"{pin['name']}: {KIND_TEXT[pin['kind']]}, {value}, through {pin['via']}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(name, entry, record):
    """(what it is for, what wrote it) of one file of the folder."""
    if name.startswith("logs/"):
        base = name.split("/", 1)[1]
        for prefix, text in LOGS.items():
            if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
                return text, "scripts/handoff.py"
        raise ManifestError(f"no description of {name}")
    if entry is None:
        raise ManifestError(f"{name} is in the folder but not in {RECORD}")
    role = entry["role"]
    corner = mode = ""
    if role.startswith("sdc_"):
        mode, corner = role[4:].rsplit("_", 1)
        role, corner = "sdc", corner.upper()
    elif "_" in role and role.split("_", 1)[0] in ("spef", "lib"):
        role, detail = role.split("_", 1)
        corner = detail.upper()
        mode = detail
    purpose, stage, writer = ROLES[role]
    purpose = purpose.format(what=WHAT[entry["level"]], corner=corner, mode=mode)
    writer = writer.format(source=entry["source"], corner=corner)
    if stage is None:
        return purpose, writer
    stage = stage.format(corner=corner.lower())
    level_dir = record["level_dirs"][entry["level"]]
    finished = record["stage_times"].get(entry["level"], {}).get(stage, "not in its times.txt")
    writer = f"{writer}, stage {stage} of {level_dir} (finished {finished}; file of {entry['source_modified']})"
    if role == "gds" and entry["level"] == "pag":
        purpose = "layout of the block pag, with the partition pag_bank's layout merged in by its stream"
    return purpose, writer


def write(folder):
    folder = Path(folder)
    try:
        record = json.loads((folder / RECORD).read_text())
    except (OSError, ValueError) as error:
        raise ManifestError(f"cannot read {folder / RECORD}: {error}")
    files = sorted(str(path.relative_to(folder)) for path in folder.rglob("*")
                   if path.is_file() and path.name != NAME)
    git = record["git"]
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    out = [
        "Hand-off manifest of Polybasite-PAG",
        "",
        f"Generated by scripts/handoff_manifest.py at {now}, from the record that",
        f"scripts/handoff.py wrote at {record['generated_utc']} ({RECORD}). Do not edit it:",
        "run make handoff again.",
        "",
        "Checkout",
        f"  commit     {git['commit']} (git rev-parse HEAD)",
    ]
    if git["status"]:
        out.append(f"  work tree  has uncommitted changes in {len(git['status'])} paths (git status --porcelain):")
        out += [f"               {line}" for line in git["status"]]
    else:
        out.append("  work tree  no uncommitted changes (git status --porcelain is empty)")
    out += [
        f"  views of   {record['level_dirs']['pag']} (block) and {record['level_dirs']['pag_bank']} (partition), "
        "copied as they stand.",
        "             make handoff runs no flow stage, and the hand-off step does not check",
        "             that the built levels were built from the commit above.",
        f"  command    {record['command']}",
        "",
        "Files",
        "  One block a file: path, size in bytes, sha256, what it is for, and the",
        f"  generator or flow stage that wrote it. {NAME} itself is not listed.",
        "",
    ]
    for name in files:
        path = folder / name
        purpose, writer = describe(name, record["files"].get(name), record)
        out += [name, f"  bytes   {path.stat().st_size}", f"  sha256  {sha256(path)}", f"  for     {purpose}",
                f"  from    {writer}", ""]
    listed = set(record["files"]) - set(files)
    if listed:
        raise ManifestError(f"files of the record missing from the folder: {', '.join(sorted(listed))}")

    out += [
        "Estimates",
        "  The SRAM macros have a typical Liberty view only, used at every corner:",
        "  " + ", ".join(record["macros"]["pag_bank"]) + " in the partition, "
        + ", ".join(record["macros"]["pag"]) + " in the block. The SDC derates",
        "  their cell delays by 10 % each way. Each Liberty file below starts with a",
        "  comment block that marks its figures as estimates and lists the pins whose",
        "  figures pass through a macro pin (OpenSTA on the level's final.v and SPEF",
        "  of that corner, without derates as write_timing_model times them: each",
        "  data pin's worst setup and hold path, each clock pin's earliest and latest",
        "  clock tree path; for the block, partition pins count where the",
        "  partition's list names them). The same lists:",
    ]
    for level in ("pag_bank", "pag"):
        for corner, found in record["sram"][level].items():
            out.append(f"  {level}/{level}_{corner}.lib")
            out += [f"    {pin_line(pin)}" for pin in found["pins"]] or ["    none"]
            reach = found["reach"]
            joined = sum(reach[side]["inputs_to_macros"] + reach[side]["macros_to_outputs"] for side in reach)
            out.append(f"    data paths between boundary pins and macro data pins: {joined}"
                       f" ({found['boundary_pins']} boundary pins searched; {found['log']})")
    out.append("")

    gds = record["gds"]
    macros = gds["macros"]
    out += [
        "GDS",
        f"  pag/final.gds holds {gds['partitions']} pag_bank instances and {sum(macros.values())} SRAM macros: "
        + ", ".join(f"{count} {name}" for name, count in macros.items()) + ".",
        f"  Its pag_bank cell and the {gds['partition_cells'] - 1} cells under it match pag_bank/final.gds (KLayout);",
        f"  {gds['doubled_cells']} of those cells, standard and via cells that the block's stream read both",
        "  from the kit and from the partition's GDS, hold every shape twice in pag/final.gds.",
        "  The kit ships no layout for the macros: " + ", ".join(gds["empty_macro_cells"])
        + " are empty cells in both GDS files,",
        "  to be replaced by the memory layouts.",
        "",
        "Reading the views",
    ]
    for level, compared in record["view_sdc"].items():
        if compared["same"]:
            out.append(f"  {level}'s Liberty files were written with {compared['file']}, which is")
            out.append(f"  constraints/{level}_func.sdc without its set_driving_cell lines.")
        else:
            out.append(f"  {level}'s Liberty files were written with {compared['file']}, which differs from")
            out.append(f"  constraints/{level}_func.sdc without its set_driving_cell lines:")
            out += [f"    only here:  {line}" for line in compared["only_in_handoff"]]
            out += [f"    only there: {line}" for line in compared["only_in_views"]]
    for level, same in record["spef_corners"].items():
        out.append(f"  {level}: final_ss, final_tt and final_ff.spef "
                   + ("differ only in their *DATE line: the flow extracts every corner with the kit's"
                      " one rules file (rcx_patterns.rules, flow/lib/stage.tcl)." if same
                      else "differ beyond their *DATE line."))
    out += [
        "  Each SDC is the project's SDC of its mode with every value resolved for one corner.",
        "  Its port delays count from the register clock pin that the project's SDC chose as",
        "  nearest the mean clock arrival at that corner. Read the SPEF of the corner first,",
        "  then the SDC, then propagate the clocks. Read the kit's sequential Liberty files with",
        "  the condition of each ICG cell's falling-only CLK to GCLK arc removed, as sign-off",
        "  does: OpenSTA otherwise stops every rising edge at a gate that scan_en holds open,",
        "  and leaves the registers behind it untimed in scan_shift mode.",
        "  The project's SDC timed each level in OpenROAD as follows (setup and hold slack):",
    ]
    for level, modes in record["sdc"].items():
        for mode, corners in modes.items():
            out.append(f"    {level} {mode}: " + ", ".join(
                f"{corner.upper()} {found['setup_ps']:+.2f} / {found['hold_ps']:+.2f} ps"
                for corner, found in corners.items()))
    power = record["liberty_read_back"].get("power_pins", [])
    if power:
        out.append("  The Liberty files list the supply pins " + ", ".join(power)
                   + " as plain input pins, as write_timing_model writes them.")
    out.append("")
    (folder / NAME).write_text("\n".join(out))
    return folder / NAME


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", help="the hand-off folder")
    args = parser.parse_args()
    try:
        print(f"Wrote {write(args.folder)}")
    except ManifestError as error:
        print(f"handoff_manifest: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
