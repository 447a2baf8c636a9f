#!/usr/bin/env python3
"""Hand-off views of the block and the partition, copied from the built levels.

Copies each level's GDS, LEF, Liberty, routed netlist and SPEF, with the
pin order (block) and the port budgets (partition), into one folder a
level, and writes each level's SDC for every mode and corner. It runs no
flow stage. It derives four things:
  - the block's GDS is checked to carry the partition's layout, as
    flow/lib/stream_gds.py merges it in, with no cell drawn twice; it is
    copied as sign-off judged it, never merged here;
  - each Liberty file gets a comment block at its top that marks the
    figures resting on the SRAM macros' typical-only models, found with
    OpenSTA on the level's routed netlist and SPEF, and is read back;
  - one SDC a mode and corner, the project's SDC with every value
    resolved: the register clock pins that its port delays count from
    are found with OpenROAD on the level's routed netlist and SPEF, as
    scripts/check_handoff.tcl times it, and the figures of that session
    are kept for the hand-off check to compare;
  - MANIFEST.txt, written by scripts/handoff_manifest.py.
Needs KLayout's Python module, OpenSTA (sta), OpenROAD and $FLOW_HOME.
"""

import argparse
import datetime
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from itertools import zip_longest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import handoff_gds  # noqa: E402
import handoff_manifest  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "scan_shift")
SESSION_LIMIT_S = 3600
# Macros of each level and the Liberty figures, from the flow's settings
MACROS = {"pag_bank": ["fakeregfile_128x64", "fakeram7_64x256"], "pag": ["fakeregfile_32x46"]}
PARTITION = "pag_bank"


class HandoffError(Exception):
    pass


def say(text):
    print(f"handoff: {text}", flush=True)


def shown(path):
    """A path as the repository names it, without following links."""
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(str(ROOT) + os.sep) else path


def sources(level, level_dir):
    """(name in the hand-off, source file, role) of each file of a level."""
    files = [("final.gds", level_dir / "final.gds", "gds"), ("final.v", level_dir / "final.v", "netlist")]
    files += [(f"final_{corner}.spef", level_dir / f"final_{corner}.spef", f"spef_{corner}") for corner in CORNERS]
    files.append((f"{level}.lef", level_dir / "views" / f"{level}.lef", "lef"))
    files += [(f"{level}_{corner}.lib", level_dir / "views" / f"{level}_{corner}.lib", f"lib_{corner}")
              for corner in CORNERS]
    if level == "pag":
        files.append(("pin_order.csv", ROOT / "flow" / "pag" / "pin_order.csv", "pin_order"))
    else:
        files.append(("pag_bank_budgets.csv", ROOT / "constraints" / "pag_bank_budgets.csv", "budgets"))
    return files


def project_sdc(level, mode):
    return ROOT / "constraints" / f"{level}_{mode}.sdc"


def scrubbed(text, work):
    """A session's output with the hand-off and checkout folders left out of its paths."""
    return text.replace(str(work) + os.sep, "").replace(str(ROOT) + os.sep, "")


def stage_times(level_dir):
    """Last finish time of each stage, from the level's logs/times.txt."""
    times = {}
    path = level_dir / "logs" / "times.txt"
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2:
                times[fields[1]] = fields[0]
    return times


def modified(path):
    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%dT%H:%M:%SZ")


def copy(source, target):
    # Copy through a temporary name, so that a failed copy leaves no file
    temporary = target.with_name(target.name + ".part")
    shutil.copyfile(source, temporary)
    temporary.rename(target)


# The block's GDS must carry the partition, as the stream merged it in
def block_gds(work, level_dirs, record):
    block_path = level_dirs["pag"] / "final.gds"
    partition_path = level_dirs[PARTITION] / "final.gds"
    target = work / "pag" / "final.gds"
    block = handoff_gds.read(block_path)
    if not block.has_cell(PARTITION):
        raise HandoffError(f"{shown(block_path)} has no cell {PARTITION}")
    if handoff_gds.is_empty(block.cell(PARTITION)):
        raise HandoffError(f"{shown(block_path)} holds {PARTITION} as an empty cell: stream the block again")
    copy(block_path, target)
    partition = handoff_gds.read(partition_path)
    compared = handoff_gds.compare_subtree(block, partition, PARTITION)
    if compared["differing"]:
        raise HandoffError(f"{PARTITION} in {shown(target)} differs from {shown(partition_path)} in "
                           f"{len(compared['differing'])} cells ({', '.join(compared['differing'][:5])}): "
                           f"the block was streamed with another partition GDS")
    if compared["doubled"]:
        raise HandoffError(f"{len(compared['doubled'])} cells of {PARTITION} in {shown(target)} hold every shape "
                           f"twice ({', '.join(compared['doubled'][:5])}): stream the block again")
    counts = handoff_gds.placed_counts(block, handoff_gds.top_cell(block, target))
    macros = {name: counts[name] for name in MACROS["pag"] + MACROS[PARTITION]}
    empty = sorted(name for name in macros if block.has_cell(name) and handoff_gds.is_empty(block.cell(name)))
    record["gds"] = {"partition_cells": compared["cells"],
                     "doubled_cells": len(compared["doubled"]), "partitions": counts[PARTITION],
                     "macros": macros, "empty_macro_cells": empty}
    say(f"pag/final.gds: {counts[PARTITION]} {PARTITION} instances, merged by flow/lib/stream_gds.py; "
        f"{compared['cells']} cells of {PARTITION} match {shown(partition_path)}, "
        f"{len(compared['doubled'])} of them with every shape twice; macros {macros}")


# Boundary pins whose figures pass through a macro, one OpenSTA session a
# level and corner
SRAM_LINE = re.compile(r"SRAMPIN name=(\S+) direction=(\w+) kind=(setup|hold|clock_min|clock_max) "
                       r"value=(\S+) via=(\S+)")
REACH_LINE = re.compile(r"SRAMREACH side=(max|min) inputs_to_macros=(\d+) macros_to_outputs=(\d+)")


def sram_pins(args, work, level, corner, level_dirs, record):
    log = work / "logs" / f"sram_paths_{level}_{corner}.log"
    block_pins = ""
    block_libs = ""
    if level == "pag":
        block_libs = str(work / PARTITION / f"{PARTITION}_{corner}.lib")
        block_pins = work / "logs" / f"sram_pins_{PARTITION}_{corner}.txt"
        listed = record["sram"][PARTITION][corner]["pins"]
        block_pins.write_text("".join(f"{PARTITION}/{pin['name']} {pin['kind']}\n" for pin in listed))
        block_pins = str(block_pins)
    sdc = level_dirs[level] / "views" / f"{level}_final_views.sdc"
    if not sdc.exists():
        raise HandoffError(f"no {shown(sdc)}, the SDC that the timing views were written with")
    environment = dict(os.environ, LEVEL=level, CORNER=corner, NETLIST=str(work / level / "final.v"),
                       SPEF=str(work / level / f"final_{corner}.spef"), SDC=str(sdc), BLOCK_LIBS=block_libs,
                       BLOCK_PINS=block_pins)
    command = [args.sta, "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
               str(ROOT / "scripts" / "handoff_sram_paths.tcl")]
    say(f"{level} at {corner.upper()}: OpenSTA on final.v and final_{corner}.spef, log {shown(log)}")
    try:
        done = subprocess.run(command, env=environment, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=SESSION_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise HandoffError(f"OpenSTA took over {SESSION_LIMIT_S} s, see {shown(log)}")
    except FileNotFoundError:
        raise HandoffError(f"{args.sta} not found")
    log.write_text(scrubbed(done.stdout, work))
    lines = done.stdout.splitlines()
    finished = [line for line in lines if line.startswith("SRAMPATHS DONE")]
    if done.returncode != 0 or len(finished) != 1:
        raise HandoffError(f"OpenSTA stopped with {done.returncode} before the end, see {shown(log)}")
    pins = []
    reach = {}
    selftest = None
    for line in lines:
        if line.startswith("SRAMPIN "):
            match = SRAM_LINE.fullmatch(line)
            if not match:
                raise HandoffError(f"unparsed line in {shown(log)}: {line}")
            name, direction, kind, value, via = match.groups()
            if via != "-":
                pins.append({"name": name, "direction": direction, "kind": kind, "value": value, "via": via})
        elif line.startswith("SRAMREACH "):
            match = REACH_LINE.fullmatch(line)
            if not match:
                raise HandoffError(f"unparsed line in {shown(log)}: {line}")
            reach[match[1]] = {"inputs_to_macros": int(match[2]), "macros_to_outputs": int(match[3])}
        elif line.startswith("SRAMSELFTEST "):
            selftest = line.split("via=", 1)[1]
    masters = re.search(r"^SRAMMACROS masters=(\S+) instances=(\d+)$", done.stdout, re.M)
    if not masters or masters[1].split(",") != sorted(MACROS[level]) or int(masters[2]) == 0:
        raise HandoffError(f"the level's macros in {shown(log)} are not {', '.join(MACROS[level])}")
    counted = int(re.search(r"pins=(\d+)", finished[0])[1])
    listed = sum(1 for line in lines if line.startswith("SRAMPIN "))
    if listed != 2 * counted or counted == 0:
        raise HandoffError(f"{listed} pin lines for {counted} pins in {shown(log)}")
    if set(reach) != {"max", "min"}:
        raise HandoffError(f"no reach lines in {shown(log)}")
    if not selftest or selftest == "-":
        raise HandoffError(f"the session did not find a macro pin on a path to a macro, see {shown(log)}")
    slacks = re.findall(r"worst slack (max|min) (\S+)", done.stdout)
    record["sram"][level][corner] = {"pins": pins, "boundary_pins": counted, "reach": reach,
                                     "selftest_via": selftest, "log": f"logs/{log.name}",
                                     "worst_slack_ps": [value for _, value in slacks]}
    say(f"{level} at {corner.upper()}: {counted} boundary pins; figures through a macro pin: {len(pins)}; "
        f"data paths between the boundary and the macros: "
        + ", ".join(f"{side} {reach[side]['inputs_to_macros']} in, {reach[side]['macros_to_outputs']} out"
                    for side in ("max", "min")))


def estimate_block(level, corner, found):
    """The comment block at the top of a hand-off Liberty file."""
    macros = " and ".join(MACROS[level])
    lines = [
        f"Hand-off copy of the timing view of {level} at {corner.upper()}, func mode.",
        "Written by flow/lib/final_views.tcl (write_timing_model); scripts/handoff.py added this",
        "comment block, and the library below it is unchanged.",
        "",
        "ESTIMATE: figures in this file rest in part on SRAM macro models whose Liberty is a",
        f"typical view only, used at every corner: {macros}.",
    ]
    if level == "pag":
        lines.append(f"The partition's own view rests on {' and '.join(MACROS[PARTITION])}.")
    lines += [
        "The SDC derates the macros' cell delays by 10 % each way; write_timing_model sets the",
        "SDC's derates aside.",
        "",
        "Pins whose figures at this corner pass through a macro pin (OpenSTA on final.v and",
        f"final_{corner}.spef; each data pin's worst setup and hold path, each clock pin's earliest",
        "and latest clock tree path" + ("; pins of pag_bank count where its own list names them):"
                                        if level == "pag" else "):"),
    ]
    if found["pins"]:
        lines += [f"  {handoff_manifest.pin_line(pin)}" for pin in found["pins"]]
    else:
        lines.append("  none")
    reach = found["reach"]
    if all(reach[side]["inputs_to_macros"] == 0 and reach[side]["macros_to_outputs"] == 0 for side in reach):
        lines.append("No data path of any slack joins a boundary pin and a macro data pin at this corner.")
    else:
        lines.append("Data paths between boundary pins and macro data pins: " + ", ".join(
            f"{side} {reach[side]['inputs_to_macros']} from inputs, {reach[side]['macros_to_outputs']} to outputs"
            for side in ("max", "min")) + ".")
    for line in lines:
        if "*/" in line:
            raise HandoffError(f"comment text holds */: {line}")
    return "/*\n" + "".join(f" * {line}".rstrip() + "\n" for line in lines) + " */\n"


def mark_liberty(work, level, corner, level_dirs, record):
    source = level_dirs[level] / "views" / f"{level}_{corner}.lib"
    target = work / level / f"{level}_{corner}.lib"
    body = source.read_bytes()
    header = estimate_block(level, corner, record["sram"][level][corner]).encode()
    temporary = target.with_name(target.name + ".part")
    temporary.write_bytes(header + body)
    temporary.rename(target)
    if target.read_bytes()[len(header):] != body:
        raise HandoffError(f"{shown(target)} does not end in the unchanged library")


LIBERTY_LINE = re.compile(r"LIBERTY file=(\S+) library=(\S+) cell=(\S+) ports=(\d+) bits=(\d+) arcs=(\d+)")


def read_back(args, work, record):
    """Read every hand-off Liberty file back with OpenSTA."""
    files = [work / level / f"{level}_{corner}.lib" for level in (PARTITION, "pag") for corner in CORNERS]
    log = work / "logs" / "liberty_read_back.log"
    environment = dict(os.environ, LIBS=" ".join(str(path) for path in files))
    command = [args.sta, "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "handoff_read_liberty.tcl")]
    done = subprocess.run(command, env=environment, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True, timeout=SESSION_LIMIT_S)
    log.write_text(scrubbed(done.stdout, work))
    read = {}
    for line in done.stdout.splitlines():
        match = LIBERTY_LINE.fullmatch(line)
        if match:
            read[Path(match[1]).name] = {"library": match[2], "cell": match[3], "ports": int(match[4]),
                                         "bits": int(match[5]), "arcs": int(match[6])}
    if done.returncode != 0 or "LIBERTY DONE" not in done.stdout or len(read) != len(files):
        raise HandoffError(f"OpenSTA did not read every Liberty file back, see {shown(log)}")
    for path in files:
        level = path.parent.name
        found = read[path.name]
        if found["cell"] != level or found["library"] != path.stem:
            raise HandoffError(f"{shown(path)} read back as library {found['library']} cell {found['cell']}")
        text = path.read_text()
        # Bits as the file lists them: pin groups, counted in the text
        written = len(re.findall(r"^\s*pin\(", text, re.M))
        if found["bits"] != written:
            raise HandoffError(f"{shown(path)} read back with {found['bits']} pins, the text has {written}")
    # write_timing_model lists the supply pins as plain inputs
    power = sorted({match[1] for match in re.finditer(r"^LIBPIN file=\S+ pin=(VDD|VSS) ", done.stdout, re.M)})
    record["liberty_read_back"] = {"log": f"logs/{log.name}", "files": read, "power_pins": power}
    say("Liberty read back with OpenSTA: " + ", ".join(
        f"{name} {found['bits']} pins {found['arcs']} arc sets" for name, found in sorted(read.items())))


# Resolved SDC files, one a level, mode and corner
CHECK_LINE = re.compile(r"CHECK (\w+)((?: \w+=\S*)*)")
VARIABLE = re.compile(r"(\{\*\})?\$(\w+)")
CHOSEN = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
SETTING = re.compile(r"^set (\w+) (\[.*\])$")
CLOCK_DRIVER_GUARD = "if {![info exists ::views_without_clock_driver]} {"
SIGNOFF_SDC = "/opt/signoff/sdc.tcl"


def time_with_project_sdc(args, work, level, mode, corner, kit, record):
    """Time a level with the project's SDC; the chosen reference pins and the slacks."""
    log = work / "logs" / f"sdc_{level}_{mode}_{corner}.log"
    environment = dict(os.environ, TASK="timing", HANDOFF=str(work), LEVEL=level, MODE=mode, CORNER=corner,
                       SDC=str(project_sdc(level, mode)), MENDED=str(kit), THREADS=str(args.threads), CENSUS="0",
                       MACROS=" ".join(MACROS[level]), PARTITION=PARTITION if level == "pag" else "")
    command = [args.openroad, "-no_init", "-exit", str(ROOT / "scripts" / "check_handoff.tcl")]
    say(f"{level} {mode} at {corner.upper()}: OpenROAD with {shown(project_sdc(level, mode))}, log {shown(log)}")
    try:
        done = subprocess.run(command, env=environment, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=SESSION_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise HandoffError(f"OpenROAD took over {SESSION_LIMIT_S} s, see {shown(log)}")
    except FileNotFoundError:
        raise HandoffError(f"{args.openroad} not found")
    log.write_text(scrubbed(done.stdout, work))
    if done.returncode != 0 or "CHECK DONE" not in done.stdout:
        raise HandoffError(f"OpenROAD stopped with {done.returncode} before the end, see {shown(log)}")
    references = {}
    timing = None
    for line in done.stdout.splitlines():
        match = CHECK_LINE.fullmatch(line)
        if match and match[1] in ("reference", "timing"):
            fields = dict(pair.split("=", 1) for pair in match[2].split())
            if match[1] == "reference":
                references[fields["clock"]] = fields["pin"]
            else:
                timing = fields
    if timing is None:
        raise HandoffError(f"no timing line in {shown(log)}")
    record["sdc"].setdefault(level, {}).setdefault(mode, {})[corner] = {
        "references": references, "setup_ps": float(timing["setup_ps"]), "hold_ps": float(timing["hold_ps"]),
        "log": f"logs/{log.name}"}
    say(f"{level} {mode} at {corner.upper()}: setup {float(timing['setup_ps']):+.2f} ps, hold "
        f"{float(timing['hold_ps']):+.2f} ps; port delays count from "
        + (", ".join(f"{pin} ({clock})" for clock, pin in sorted(references.items())) or "the clock edge"))
    return references


def resolved_sdc(level, mode, corner, references):
    """The project's SDC of a mode with its variables, the sign-off procedures and the guard resolved for one corner."""
    source = project_sdc(level, mode)
    lines = source.read_text().replace("\\\n", " ").split("\n")
    values = {}
    body = []
    guarded = False

    def expand(line, number):
        def value(match):
            if match[2] not in values:
                raise HandoffError(f"{shown(source)} line {number}: no value for ${match[2]}")
            return values[match[2]]
        return VARIABLE.sub(value, line)

    for number, line in enumerate(lines[1:], 2):
        stripped = line.strip()
        if stripped.startswith("#") or not stripped:
            body.append(line)
            continue
        if stripped == CLOCK_DRIVER_GUARD:
            # The guard only holds while the timing views are written, so
            # the hand-off keeps its body; its comment is about the views
            while body and body[-1].startswith("#"):
                body.pop()
            body.append("# Clock port driver")
            guarded = True
            continue
        if guarded and stripped == "}":
            guarded = False
            continue
        if stripped.startswith("source "):
            if stripped.split(None, 1)[1] != SIGNOFF_SDC:
                raise HandoffError(f"{shown(source)} line {number} sources {stripped.split(None, 1)[1]}")
            continue
        chosen = CHOSEN.match(stripped)
        if chosen:
            clock = chosen[2]
            values[chosen[1]] = f"-clock {clock}" + (f" -reference_pin [get_pins {{{references[clock]}}}]"
                                                     if clock in references else "")
            continue
        setting = SETTING.match(stripped)
        if setting:
            values[setting[1]] = expand(setting[2], number)
            continue
        if re.match(r"^(if|for|foreach|while|proc|set|source)\b|^\}", stripped):
            raise HandoffError(f"{shown(source)} line {number} is Tcl that the hand-off cannot resolve: {stripped}")
        body.append(expand(stripped if guarded else line, number))
    if guarded:
        raise HandoffError(f"{shown(source)} ends inside the clock driver guard")

    # Blank lines where the resolved lines stood collapse into one
    text = []
    for line in body:
        if not line.strip() and (not text or not text[-1].strip()):
            continue
        text.append(line.rstrip())
    while text and not text[-1].strip():
        text.pop()
    head = [
        f"{lines[0]}, at {corner.upper()}",
        "",
        f"# Written by scripts/handoff.py from constraints/{source.name}, with every",
        f"# value resolved at {corner.upper()}. Read the level's SPEF of this corner first, then",
        "# this file, then propagate the clocks.",
    ]
    if references:
        head += ["#", "# Port delays count from the clock pin of the register nearest the mean",
                 "# clock arrival on the routed level at this corner:"]
        head += [f"#   {clock}: {pin}" for clock, pin in sorted(references.items())]
    head.append("")
    return "\n".join(head + text) + "\n"


def write_sdcs(args, work, level_dirs, record):
    with tempfile.TemporaryDirectory(prefix="handoff_kit_") as kit:
        for level in (PARTITION, "pag"):
            for mode in MODES:
                for corner in CORNERS:
                    references = time_with_project_sdc(args, work, level, mode, corner, Path(kit), record)
                    name = f"{level}_{mode}_{corner}.sdc"
                    target = work / level / name
                    temporary = target.with_name(target.name + ".part")
                    temporary.write_text(resolved_sdc(level, mode, corner, references))
                    temporary.rename(target)
                    source = project_sdc(level, mode)
                    record["files"][f"{level}/{name}"] = {"source": shown(source), "role": f"sdc_{mode}_{corner}",
                                                          "level": level, "source_modified": modified(source)}


# The SDC that each level's timing views were written with, against the
# project's SDC: final_views.tcl drops the set_driving_cell lines
def compare_view_sdc(level, level_dirs, record):
    handed = project_sdc(level, "func").read_text().replace("\\\n", " ")
    expected = [line for line in handed.split("\n") if not re.match(r"^\s*set_driving_cell\b", line)]
    written = (level_dirs[level] / "views" / f"{level}_final_views.sdc").read_text().split("\n")
    strip = lambda lines: [line.rstrip() for line in lines if line.strip()]  # noqa: E731
    missing = [line for line in strip(expected) if line not in strip(written)]
    extra = [line for line in strip(written) if line not in strip(expected)]
    record["view_sdc"][level] = {"file": shown(level_dirs[level] / "views" / f"{level}_final_views.sdc"),
                                 "same": not missing and not extra, "only_in_handoff": missing,
                                 "only_in_views": extra}


def spef_corners(work, level, record):
    """Whether a level's SPEF files differ only in their *DATE line."""
    def lines(corner):
        with open(work / level / f"final_{corner}.spef") as source:
            for line in source:
                if not line.startswith("*DATE"):
                    yield line
    first = CORNERS[0]
    same = True
    for corner in CORNERS[1:]:
        for line_a, line_b in zip_longest(lines(first), lines(corner)):
            if line_a != line_b:
                same = False
                break
    record["spef_corners"][level] = same


def git_state():
    def run(*command):
        done = subprocess.run(["git", *command], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
        if done.returncode != 0:
            raise HandoffError(f"git {' '.join(command)} failed: {done.stderr.strip()}")
        return done.stdout
    return {"commit": run("rev-parse", "HEAD").strip(), "status": run("status", "--porcelain").splitlines()}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-dir", default="build/pag", help="the block's build folder")
    parser.add_argument("--bank-dir", default="build/pag_bank", help="the partition's build folder")
    parser.add_argument("--out", default="build/handoff", help="the hand-off folder, written afresh")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    # Paths count from where the step was started; the sessions run in the
    # repository, which the flow's Tcl files are named from
    level_dirs = {"pag": Path(os.path.abspath(args.top_dir)), PARTITION: Path(os.path.abspath(args.bank_dir))}
    out = Path(os.path.abspath(args.out))
    os.chdir(ROOT)
    work = out.with_name(out.name + ".partial")

    # Every source must be there before anything is written
    missing = [shown(source) for level, folder in level_dirs.items()
               for _, source, _ in sources(level, folder) if not source.is_file()]
    missing += [shown(folder / "views" / f"{level}_final_views.sdc") for level, folder in level_dirs.items()
                if not (folder / "views" / f"{level}_final_views.sdc").is_file()]
    missing += [shown(project_sdc(level, mode)) for level in level_dirs for mode in MODES
                if not project_sdc(level, mode).is_file()]
    if missing:
        raise HandoffError("missing " + ", ".join(missing))

    shutil.rmtree(work, ignore_errors=True)
    for level in level_dirs:
        (work / level).mkdir(parents=True)
    (work / "logs").mkdir()
    record = {"generated_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
              "command": " ".join([shown(Path(__file__).resolve())] + sys.argv[1:]), "git": git_state(),
              "level_dirs": {level: shown(folder) for level, folder in level_dirs.items()},
              "macros": MACROS, "files": {}, "stage_times": {}, "sram": {PARTITION: {}, "pag": {}}, "view_sdc": {},
              "spef_corners": {}, "sdc": {}}

    # Copy every view but the block's GDS and the Liberty files
    for level, folder in level_dirs.items():
        record["stage_times"][level] = stage_times(folder)
        for name, source, role in sources(level, folder):
            record["files"][f"{level}/{name}"] = {"source": shown(source), "role": role, "level": level,
                                                  "source_modified": modified(source)}
            if (level, role) != ("pag", "gds") and not role.startswith("lib_"):
                copy(source, work / level / name)
        say(f"{level}: copied from {shown(folder)}")

    block_gds(work, level_dirs, record)
    for level in (PARTITION, "pag"):
        compare_view_sdc(level, level_dirs, record)
        spef_corners(work, level, record)
        for corner in CORNERS:
            sram_pins(args, work, level, corner, level_dirs, record)
            mark_liberty(work, level, corner, level_dirs, record)
    read_back(args, work, record)
    write_sdcs(args, work, level_dirs, record)

    (work / "logs" / "handoff.json").write_text(json.dumps(record, indent=1) + "\n")
    handoff_manifest.write(work)

    shutil.rmtree(out, ignore_errors=True)
    work.rename(out)
    say(f"wrote {shown(out)}")
    for path in sorted(out.rglob("*")):
        if path.is_file():
            print(f"{path.stat().st_size:>12}  {shown(path)}")


if __name__ == "__main__":
    try:
        main()
    except (HandoffError, handoff_gds.GdsError, handoff_manifest.ManifestError, OSError) as error:
        print(f"handoff: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
