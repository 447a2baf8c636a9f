#!/usr/bin/env python3
"""Open each view of a hand-off folder once, as a user of the hand-off would.

Reads only the hand-off folder and the ASAP7 kit under $FLOW_HOME, and
fails where a text file of the folder names a path outside both. Prints
one PASS or FAIL line an item and ends with HANDOFF CHECK PASS or
HANDOFF CHECK FAIL. A missing file, an unparsed line or a tool error is a
FAIL. Needs KLayout's Python module, OpenROAD and OpenSTA.
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_targets  # noqa: E402
from handoff_manifest import sha256  # noqa: E402
from budgets import COLUMNS as BUDGET_COLUMNS  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SESSION_LIMIT_S = 1800
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "scan_shift")
PARTITION = "pag_bank"
# SRAM macros by level, and the 56 of the block with its four partitions
MACROS = {"pag_bank": ["fakeregfile_128x64", "fakeram7_64x256"], "pag": ["fakeregfile_32x46"]}
PARTITIONS_IN_BLOCK = 4
MACROS_IN_BLOCK = 56
# Cells without a timing view that a routed netlist may hold
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
SDC_FILES = {level: [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
             for level in ("pag", PARTITION)}
EXPECTED_FILES = {
    "pag": ["final.gds", "final.v", "final_ss.spef", "final_tt.spef", "final_ff.spef", "pag.lef", "pag_ss.lib",
            "pag_tt.lib", "pag_ff.lib", *SDC_FILES["pag"], "pin_order.csv"],
    "pag_bank": ["final.gds", "final.v", "final_ss.spef", "final_tt.spef", "final_ff.spef", "pag_bank.lef",
                 "pag_bank_ss.lib", "pag_bank_tt.lib", "pag_bank_ff.lib", *SDC_FILES["pag_bank"],
                 "pag_bank_budgets.csv"],
}
# A path is a word that starts at the root, at a home folder, at a
# variable or above the folder that holds it
PATH_WORD = re.compile(r"""(?:^|(?<=[\s"'=({\[,;:]))(/[\w.+-]+(?:/[\w.+*-]*)+|~/\S*|\$\{?\w+\}?/\S*|\.\./\S*)""", re.M)
SPEF_HEADER_END = re.compile(r"^\*(NAME_MAP|PORTS|D_NET)\b")

results = []


class CannotRun(Exception):
    pass


def record(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item:<30} {detail}", flush=True)
    results.append((item, ok))


def guarded(item, work):
    """Run one item; any exception is that item's FAIL."""
    try:
        work()
    except CannotRun as error:
        record(False, item, f"could not run: {error}")
    except Exception as error:  # noqa: BLE001 - every failure of an item is a FAIL line
        record(False, item, f"could not run: {type(error).__name__}: {error}")


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    return path


# Manifest: every file listed with its size and sha256, and no other file
def read_manifest(folder):
    text = need(folder / "MANIFEST.txt").read_text()
    entries = {}
    lines = text.split("\n")
    for index, line in enumerate(lines):
        if line.startswith("  bytes   ") and index > 0:
            name = lines[index - 1]
            fields = {}
            for offset, key in ((0, "bytes"), (1, "sha256"), (2, "for"), (3, "from")):
                row = lines[index + offset] if index + offset < len(lines) else ""
                match = re.fullmatch(rf"  {key}\s+(\S.*)", row)
                if not match:
                    raise CannotRun(f"unparsed manifest line after {name}: {row!r}")
                fields[key] = match[1]
            entries[name] = fields
    commit = re.search(r"^  commit     ([0-9a-f]{40}) ", text, re.M)
    tree = re.search(r"^  work tree  (.+?):?$", text, re.M)
    if not commit or not tree:
        raise CannotRun("no commit or work tree line in MANIFEST.txt")
    return text, entries, commit[1], tree[1]



def check_manifest(folder, state):
    text, entries, commit, tree = read_manifest(folder)
    state["manifest"] = text
    present = sorted(str(path.relative_to(folder)) for path in folder.rglob("*")
                     if path.is_file() and path.name != "MANIFEST.txt")
    faults = []
    for level, names in EXPECTED_FILES.items():
        faults += [f"missing {level}/{name}" for name in names if not (folder / level / name).is_file()]
    faults += [f"not listed: {name}" for name in present if name not in entries]
    for name, fields in entries.items():
        path = folder / name
        if not path.is_file():
            faults.append(f"listed but missing: {name}")
        elif int(fields["bytes"]) != path.stat().st_size:
            faults.append(f"{name} has {path.stat().st_size} bytes, the manifest {fields['bytes']}")
        elif sha256(path) != fields["sha256"]:
            faults.append(f"{name} sha256 differs from the manifest")
    record(not faults, "manifest", f"{len(entries)} files listed with size and sha256 at commit {commit[:12]}, "
           f"work tree: {tree}" + (": " + "; ".join(faults[:5]) if faults else ""))


# LEF pins, parsed here for the pin order and the budgets
def parse_lef(path):
    """Macro outline and each pin's direction, use and shapes from a LEF file."""
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(need(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if section == "obs":
            if line == "END":
                section = None
            elif keyword not in ("LAYER", "RECT", "POLYGON", "VIA"):
                raise CannotRun(f"unparsed line {number} of {path}: {line}")
            continue
        if pin is not None:
            if keyword == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif keyword == "END":
                layer = None
            elif keyword == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif keyword == "USE":
                pins[pin]["use"] = words[1].lower()
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None or len(words) != 5:
                    raise CannotRun(f"unparsed line {number} of {path}: {line}")
                pins[pin]["rects"].append((layer, *[float(value) for value in words[1:5]]))
            elif keyword in ("PORT", "SHAPE"):
                pass
            else:
                raise CannotRun(f"unparsed line {number} of {path}: {line}")
            continue
        if keyword == "MACRO":
            macro = words[1]
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "signal", "rects": []}
        elif keyword == "OBS":
            section = "obs"
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS",
                         "SITE", "SYMMETRY", "END"):
            pass
        else:
            raise CannotRun(f"unparsed line {number} of {path}: {line}")
    if macro is None or size is None or not pins:
        raise CannotRun(f"no macro, size or pins in {path}")
    return {"macro": macro, "size": size, "origin": origin, "pins": pins}


def signal_pins(lef):
    return {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("power", "ground")}


def pin_places(lef):
    """(name, fields) lines in the form that check_targets.check_pin_order reads."""
    width, height = lef["size"]
    x0, y0 = lef["origin"]
    lines = []
    for name, pin in signal_pins(lef).items():
        place = ("inside", "none", 0.0)
        for layer, left, bottom, right, top in pin["rects"]:
            left, right, bottom, top = left + x0, right + x0, bottom + y0, top + y0
            edge = ("south" if abs(bottom) < 1e-6 else "north" if abs(top - height) < 1e-6
                    else "west" if abs(left) < 1e-6 else "east" if abs(right - width) < 1e-6 else None)
            if edge:
                along = (left + right) / 2 if edge in ("south", "north") else (bottom + top) / 2
                place = (edge, layer, along)
                break
        lines.append(("pin", {"name": name, "edge": place[0], "layer": place[1], "along": str(place[2])}))
    return lines


def info(item, detail):
    print(f"INFO  {item:<30} {detail}", flush=True)


def check_pin_order(folder, state):
    lef = state["lef"]["pag"]
    csv_path = need(folder / "pag" / "pin_order.csv")
    # The project's own comparison of the pins' places against the table,
    # as the target check runs it on the database, reporting through the
    # lines of this check
    check_targets.record = record
    check_targets.info = info
    try:
        check_targets.check_pin_order(SimpleNamespace(pin_order=str(csv_path)), pin_places(lef))
    except check_targets.CannotRun as error:
        raise CannotRun(str(error))
    except (KeyError, ValueError) as error:
        raise CannotRun(f"unparsed row in {csv_path}: {error}")


def check_budgets(folder, state):
    path = need(folder / PARTITION / f"{PARTITION}_budgets.csv")
    with open(path) as table:
        rows = list(csv.reader(line for line in table if not line.startswith("#")))
    if not rows or rows[0] != BUDGET_COLUMNS:
        raise CannotRun(f"the header of {path} is not {','.join(BUDGET_COLUMNS)}")
    pins = signal_pins(state["lef"][PARTITION])
    covered = {}
    faults = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(BUDGET_COLUMNS):
            raise CannotRun(f"unparsed row {number} of {path}: {row}")
        fields = dict(zip(BUDGET_COLUMNS, row))
        bits = int(fields["bits"])
        names = [fields["port"]] if bits == 1 and fields["port"] in pins else \
            [f"{fields['port']}[{bit}]" for bit in range(bits)]
        for name in names:
            if name not in pins:
                faults.append(f"{name} is not a pin of the LEF")
            elif pins[name]["direction"] != fields["direction"]:
                faults.append(f"{name} is {pins[name]['direction']} in the LEF, {fields['direction']} in the table")
            covered[name] = covered.get(name, 0) + 1
        figures = [fields[key] for key in BUDGET_COLUMNS[4:8]]
        for value in figures:
            if value and not re.fullmatch(r"-?\d+(\.\d+)?", value):
                raise CannotRun(f"unparsed figure {value!r} in row {number} of {path}")
        if not all(figures) and not fields["note"]:
            faults.append(f"{fields['port']} lacks a figure and a note")
    faults += [f"{name} has no row" for name in sorted(set(pins) - set(covered))]
    faults += [f"{name} has {count} rows" for name, count in covered.items() if count > 1]
    record(not faults, "budgets/pag_bank", f"{len(rows) - 1} rows cover {len(covered)} of the LEF's {len(pins)} "
           "signal pins" + (": " + "; ".join(faults[:5]) if faults else ""))


# Sessions of scripts/check_handoff.tcl
CHECK_LINE = re.compile(r"CHECK (\w+)((?: \w+=\S*)*)")


def session(args, tool, log_name, **environment):
    log = Path(args.logs) / log_name
    command = ([tool, "-no_init", "-exit"] if tool == "openroad" else
               [tool, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads)])
    command.append(str(ROOT / "scripts" / "check_handoff.tcl"))
    env = dict(os.environ, HANDOFF=str(args.folder), THREADS=str(args.threads), PARTITION="", MACROS="",
               SDC="", MENDED=str(Path(args.logs) / "kit"))
    env.update(environment)
    started = time.time()
    try:
        done = subprocess.run(command, env=env, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=SESSION_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{tool} took over {SESSION_LIMIT_S} s")
    except FileNotFoundError:
        raise CannotRun(f"{tool} not found")
    log.write_text(done.stdout)
    if done.returncode != 0 or "CHECK DONE" not in done.stdout:
        errors = [line for line in done.stdout.splitlines() if line.startswith(("Error", "[ERROR"))]
        raise CannotRun(f"{tool} stopped with {done.returncode} ({errors[-1] if errors else 'no error line'}), "
                        f"see {log}")
    found = []
    for line in done.stdout.splitlines():
        if line.startswith("CHECK ") and line != "CHECK DONE":
            match = CHECK_LINE.fullmatch(line)
            if not match:
                raise CannotRun(f"unparsed line in {log}: {line}")
            found.append((match[1], dict(pair.split("=", 1) for pair in match[2].split())))
    return found, done.stdout, round(time.time() - started)


def liberty_notes(text):
    """The pin lines of the estimate comment block at the top of a Liberty file."""
    match = re.match(r"/\*\n((?: \*.*\n)*) \*/\n", text)
    if not match or "ESTIMATE" not in match[1]:
        return None
    lines = [line[3:] for line in match[1].splitlines()]
    start = next((index for index, line in enumerate(lines) if line.startswith("Pins whose figures")), None)
    if start is None:
        return None
    # Only the pin lines are indented
    return [line.strip() for line in lines[start:] if line.startswith("  ") and line.strip() != "none"]


def manifest_notes(manifest, name):
    """The pin lines that the manifest lists for one Liberty file."""
    match = re.search(rf"^  {re.escape(name)}\n((?:    .*\n)*)", manifest, re.M)
    if not match:
        return None
    return [line.strip() for line in match[1].splitlines()
            if not line.strip().startswith("data paths between") and line.strip() != "none"]


def check_views(args, state):
    libs = [args.folder / level / f"{level}_{corner}.lib" for level in (PARTITION, "pag") for corner in CORNERS]
    found, _, seconds = session(args, "openroad", "views.log", TASK="views",
                                LIBS=" ".join(str(path) for path in libs if path.is_file()))
    unread = {Path(fields["file"]).name for name, fields in found if name == "liberty_error"}
    lef_masters = {fields["level"]: fields for name, fields in found if name == "lef"}
    lef_pins = {}
    for name, fields in found:
        if name == "lefpin":
            lef_pins.setdefault(fields["level"], {})[fields["pin"]] = fields
    libraries = {}
    lib_pins = {}
    # The Liberty lines come from scripts/handoff_read_liberty.tcl
    log_text = (Path(args.logs) / "views.log").read_text()
    for match in re.finditer(r"^LIBERTY file=(\S+) library=(\S+) cell=(\S+) ports=(\d+) bits=(\d+) arcs=(\d+)$",
                             log_text, re.M):
        libraries[Path(match[1]).name] = {"library": match[2], "cell": match[3], "bits": int(match[5]),
                                          "arcs": int(match[6])}
    for match in re.finditer(r"^LIBPIN file=(\S+) pin=(\S+) direction=(\S+)$", log_text, re.M):
        lib_pins.setdefault(Path(match[1]).name, {})[match[2]] = match[3]

    for level in (PARTITION, "pag"):
        item = f"lef/{level}"
        lef = state["lef"].get(level)
        master = lef_masters.get(level)
        if lef is None or master is None:
            record(False, item, "not read")
            continue
        ours = set(lef["pins"])
        theirs = set(lef_pins.get(level, {}))
        same_size = abs(float(master["width"]) - lef["size"][0]) < 1e-3 and \
            abs(float(master["height"]) - lef["size"][1]) < 1e-3
        power = sorted(name for name, pin in lef["pins"].items() if pin["use"] in ("power", "ground"))
        record(ours == theirs and same_size, item,
               f"OpenROAD read macro {level} {master['width']} x {master['height']} um, {master['pins']} pins "
               f"({len(signal_pins(lef))} signal, supply {' '.join(power)}), as parsed from the file"
               + ("" if ours == theirs else f"; pins differ: {sorted(ours ^ theirs)[:5]}"))

    for level in (PARTITION, "pag"):
        lef = state["lef"].get(level)
        for corner in CORNERS:
            name = f"{level}_{corner}.lib"
            item = f"liberty/{name}"
            path = args.folder / level / name
            if not path.is_file():
                record(False, item, f"missing {path}")
                continue
            library = libraries.get(name)
            if library is None or name in unread:
                record(False, item, f"OpenROAD did not read it, see {args.logs}/views.log")
                continue
            faults = []
            if library["cell"] != level:
                faults.append(f"cell {library['cell']}")
            pins = lib_pins.get(name, {})
            if lef is not None:
                wanted = {pin: fields["direction"] for pin, fields in signal_pins(lef).items()}
                supply = [pin for pin in pins if pin not in wanted and lef["pins"].get(pin, {}).get("use")
                          in ("power", "ground")]
                plain = {pin: direction for pin, direction in pins.items() if pin not in supply}
                if plain != wanted:
                    faults.append(f"pins differ from the LEF: {sorted(set(plain) ^ set(wanted))[:5] or 'directions'}")
            notes = liberty_notes(path.read_text(errors="replace")[:200000])
            listed = manifest_notes(state.get("manifest", ""), f"{level}/{name}")
            if notes is None:
                faults.append("no estimate comment block at the top")
            elif listed is None:
                faults.append("no list in the manifest")
            elif notes != listed:
                faults.append(f"the comment block lists {len(notes)} pins, the manifest {len(listed)}")
            record(not faults, item, f"read back as library {library['library']}, {library['bits']} pins, "
                   f"{library['arcs']} arc sets; pins marked as estimates: {len(notes or [])}, "
                   f"as the manifest lists" + (": " + "; ".join(faults) if faults else ""))
    info("views", f"OpenROAD read the LEFs and Liberty files in {seconds} s, log {args.logs}/views.log")


def netlist_counts(path):
    """Instances of each SRAM macro and of the partition in a routed netlist."""
    names = MACROS["pag"] + MACROS[PARTITION] + [PARTITION]
    pattern = re.compile(r"^\s*(" + "|".join(names) + r")\s+\S+\s*\(", re.M)
    counts = dict.fromkeys(names, 0)
    for match in pattern.finditer(need(path).read_text()):
        counts[match[1]] += 1
    return counts


def check_timing(args, level, mode, corner, tool, state):
    item = f"timing/{level}/{mode}/{corner.upper()}"
    partition = PARTITION if level == "pag" else ""
    sdc = f"{level}_{mode}_{corner}.sdc"
    for path in (args.folder / level / "final.v", args.folder / level / f"final_{corner}.spef",
                 args.folder / level / sdc):
        need(path)
    found, _, seconds = session(args, tool, f"timing_{level}_{mode}_{corner}.log", TASK="timing", LEVEL=level,
                                MODE=mode, CORNER=corner, MACROS=" ".join(MACROS[level]), PARTITION=partition)
    fields = {}
    instances = {}
    references = {}
    for name, values in found:
        if name == "instances":
            instances[values["master"]] = int(values["count"])
        elif name == "reference":
            references[values["clock"]] = values["pin"]
        elif name == "unannotated_port":
            fields.setdefault("ports", []).append(values["name"])
        else:
            fields[name] = values
    if "timing" not in fields or "spef" not in fields or "netlist" not in fields:
        raise CannotRun(f"no timing, parasitics or netlist line from {tool}")
    setup = float(fields["timing"]["setup_ps"])
    hold = float(fields["timing"]["hold_ps"])
    loaded = int(fields["spef"]["unannotated_with_loads"])
    untimed = [entry for entry in fields["netlist"]["untimed"].split(",") if entry]
    stray = [entry for entry in untimed if not PHYSICAL_ONLY.match(entry.split(":")[0])]
    wanted = {macro: state["netlist_counts"][level][macro] for macro in MACROS[level] + ([partition] if partition else [])}
    faults = []
    if setup < 0 or hold < 0:
        faults.append("negative slack")
    if loaded:
        faults.append(f"{loaded} loaded nets without parasitics")
    if stray:
        faults.append(f"cells without a timing view: {', '.join(stray[:5])}")
    if instances != wanted:
        faults.append(f"instances {instances}, the netlist text has {wanted}")
    if references:
        faults.append(f"{sdc} still asks for a reference pin")
    # The figures of the project's SDC, which the hand-off step kept
    project = state.get("sdc_record", {}).get(level, {}).get(mode, {}).get(corner)
    if project is None:
        faults.append("no figures of the project's SDC in logs/handoff.json")
        against = ""
    else:
        against = f" (project's SDC {project['setup_ps']:+.2f} / {project['hold_ps']:+.2f} ps)"
        if abs(project["setup_ps"] - setup) > 0.005 or abs(project["hold_ps"] - hold) > 0.005:
            faults.append("the figures differ from the project's SDC")
    reads = "LEFs, Liberty" if tool == "openroad" else "Liberty"
    record(not faults, item, f"{tool}: setup {setup:+.2f} ps, hold {hold:+.2f} ps{against}; "
           f"read {reads}, final.v ({fields['netlist']['instances']} instances), final_{corner}.spef "
           f"({loaded} loaded nets unannotated), {sdc}; "
           + ", ".join(f"{count} {master}" for master, count in instances.items())
           + f"; {seconds} s" + (": " + "; ".join(faults) if faults else ""))


def allowed_roots(folder):
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    roots = {str(folder), os.path.realpath(folder), str(kit), os.path.realpath(kit),
             "$FLOW_HOME/platforms/asap7", "${FLOW_HOME}/platforms/asap7"}
    return tuple(root.rstrip("/") + "/" for root in roots)


def text_lines(path):
    """The lines of a text file to search; a SPEF file's header only."""
    with open(path, errors="replace") as source:
        for line in source:
            if path.suffix == ".spef" and SPEF_HEADER_END.match(line):
                return
            yield line


def check_paths(args, state):
    roots = allowed_roots(args.folder)
    searched = 0
    found = {}
    for path in sorted(args.folder.rglob("*")):
        if not path.is_file():
            continue
        with open(path, "rb") as source:
            if b"\0" in source.read(8192):
                continue
        searched += 1
        for number, line in enumerate(text_lines(path), 1):
            for match in PATH_WORD.finditer(line):
                word = match[1].rstrip(".,;:)]}'\"")
                if not word.startswith(roots):
                    name = str(path.relative_to(args.folder))
                    count, first = found.get(name, (0, f"line {number} {word}"))
                    found[name] = (count + 1, first)
    # One entry a file, SDC files first
    listed = sorted(found.items(), key=lambda item: (not item[0].endswith(".sdc"), item[0]))
    record(not found, "paths", f"{searched} text files (SPEF headers only) searched; "
           + (f"{len(found)} name paths outside the hand-off folder and the kit: "
              + "; ".join(f"{name} {count}x, first {first}" for name, (count, first) in listed)
              if found else "none names a path outside the hand-off folder and the kit"))


def check_sdc_resolved(args, state):
    faults = []
    for level, names in SDC_FILES.items():
        for name in names:
            path = need(args.folder / level / name)
            for number, line in enumerate(path.read_text().splitlines(), 1):
                if line.lstrip().startswith("#"):
                    continue
                # Braced words are taken as they stand, so a $ in a name is no variable
                bare = re.sub(r"\{[^{}]*\}", "{}", line)
                if re.match(r"^\s*(source|set|if|proc|foreach|for|while|namespace)\b", bare) or "$" in bare:
                    faults.append(f"{level}/{name} line {number}: {line.strip()[:60]}")
    total = sum(len(names) for names in SDC_FILES.values())
    record(not faults, "sdc/resolved", f"{total} SDC files hold no source, variable or Tcl control"
           if not faults else f"{len(faults)} lines are Tcl left unresolved: " + "; ".join(faults[:5]))


def check_gds(args, state):
    import handoff_gds

    bank_path = need(args.folder / PARTITION / "final.gds")
    block_path = need(args.folder / "pag" / "final.gds")
    partition = handoff_gds.read(bank_path)
    top = handoff_gds.top_cell(partition, bank_path)
    counts = handoff_gds.placed_counts(partition, top)
    wanted = state["netlist_counts"][PARTITION]
    size = state["lef"][PARTITION]["size"] if PARTITION in state["lef"] else None
    box = handoff_gds.bbox_um(partition, top)
    faults = []
    if top.name != PARTITION:
        faults.append(f"top cell {top.name}")
    for macro in MACROS[PARTITION]:
        if counts[macro] != wanted[macro]:
            faults.append(f"{counts[macro]} {macro}, the netlist {wanted[macro]}")
    if size is None or any(abs(a - b) > 1e-3 for a, b in zip(box, [0, 0, *size])):
        faults.append(f"outline {box} against the LEF's {size}")
    record(not faults, f"gds/{PARTITION}", f"KLayout: top cell {top.name}, "
           + ", ".join(f"{counts[macro]} {macro}" for macro in MACROS[PARTITION])
           + f", outline {box[2]:.3f} x {box[3]:.3f} um" + (": " + "; ".join(faults) if faults else ""))

    block = handoff_gds.read(block_path)
    top = handoff_gds.top_cell(block, block_path)
    counts = handoff_gds.placed_counts(block, top)
    direct = handoff_gds.direct_counts(block, top)
    size = state["lef"]["pag"]["size"] if "pag" in state["lef"] else None
    box = handoff_gds.bbox_um(block, top)
    block_netlist = state["netlist_counts"]["pag"]
    wanted = {macro: block_netlist[macro] for macro in MACROS["pag"]}
    for macro in MACROS[PARTITION]:
        wanted[macro] = block_netlist[PARTITION] * state["netlist_counts"][PARTITION][macro]
    faults = []
    if top.name != "pag":
        faults.append(f"top cell {top.name}")
    if direct[PARTITION] != PARTITIONS_IN_BLOCK or block_netlist[PARTITION] != PARTITIONS_IN_BLOCK:
        faults.append(f"{direct[PARTITION]} {PARTITION} instances, the netlist {block_netlist[PARTITION]}, "
                      f"not {PARTITIONS_IN_BLOCK}")
    for macro, count in wanted.items():
        if counts[macro] != count:
            faults.append(f"{counts[macro]} {macro}, the netlists {count}")
    total = sum(counts[macro] for macro in wanted)
    if total != MACROS_IN_BLOCK:
        faults.append(f"{total} SRAM macros, not {MACROS_IN_BLOCK}")
    if size is None or any(abs(a - b) > 1e-3 for a, b in zip(box, [0, 0, *size])):
        faults.append(f"outline {box} against the LEF's {size}")
    compared = handoff_gds.compare_subtree(block, partition, PARTITION)
    if compared["differing"]:
        faults.append(f"{len(compared['differing'])} cells of {PARTITION} differ from {bank_path.name}: "
                      + ", ".join(compared["differing"][:5]))
    if compared["doubled"]:
        faults.append(f"{len(compared['doubled'])} cells of {PARTITION} hold every shape twice: "
                      + ", ".join(compared["doubled"][:5]))
    empty = [macro for macro in wanted if block.has_cell(macro) and block.cell(macro).is_empty()]
    record(not faults, "gds/pag", f"KLayout: top cell {top.name}, {direct[PARTITION]} {PARTITION}, "
           f"{total} SRAM macros (" + ", ".join(f"{counts[macro]} {macro}" for macro in wanted) + "); "
           f"{PARTITION} and its {compared['cells'] - 1} cells match {PARTITION}/final.gds, "
           f"{len(compared['doubled'])} of them with every shape twice; "
           f"{len(empty)} macro cells empty (no layout in the kit); "
           f"outline {box[2]:.3f} x {box[3]:.3f} um" + (": " + "; ".join(faults) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", type=Path, nargs="?", default=Path("build/handoff"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--logs", help="folder for the sessions' logs (default: a folder beside the hand-off)")
    args = parser.parse_args()
    args.folder = Path(os.path.abspath(args.folder))
    args.logs = Path(os.path.abspath(args.logs or f"{args.folder}_check_logs"))
    args.logs.mkdir(parents=True, exist_ok=True)
    os.chdir(ROOT)
    print(f"Hand-off check of {args.folder}; session logs in {args.logs}", flush=True)
    state = {"lef": {}, "netlist_counts": {}}
    try:
        state["sdc_record"] = json.loads((args.folder / "logs" / "handoff.json").read_text()).get("sdc", {})
    except (OSError, ValueError):
        state["sdc_record"] = {}

    if not args.folder.is_dir():
        record(False, "folder", f"{args.folder} does not exist")
    else:
        guarded("manifest", lambda: check_manifest(args.folder, state))
        for level in (PARTITION, "pag"):
            def parse(level=level):
                state["lef"][level] = parse_lef(args.folder / level / f"{level}.lef")
                state["netlist_counts"][level] = netlist_counts(args.folder / level / "final.v")
            guarded(f"parse/{level}", parse)
        guarded("lef and liberty", lambda: check_views(args, state))
        guarded("pin_order/pag", lambda: check_pin_order(args.folder, state))
        guarded("budgets/pag_bank", lambda: check_budgets(args.folder, state))
        guarded("paths", lambda: check_paths(args, state))
        guarded("sdc/resolved", lambda: check_sdc_resolved(args, state))
        guarded("gds", lambda: check_gds(args, state))
        # One session at a time: the partition, then the block
        for level in (PARTITION, "pag"):
            for mode in MODES:
                for corner in CORNERS:
                    guarded(f"timing/{level}/{mode}/{corner.upper()}",
                            lambda level=level, mode=mode, corner=corner:
                            check_timing(args, level, mode, corner, "openroad", state))

    failed = [item for item, ok in results if not ok]
    if failed or not results:
        print(f"HANDOFF CHECK FAIL: {len(failed)} of {len(results)} items: {' '.join(failed)}")
        return 1
    print(f"HANDOFF CHECK PASS: {len(results)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
