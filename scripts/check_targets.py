#!/usr/bin/env python3
"""Targets that sign-off does not judge"""

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_cells import count  # noqa: E402

UTILIZATION_PCT = 52.0
SLVT_PCT = 35.0
CHANNEL_UM = 12.0
CLOCK_DIFFERENCE_PS = 40.0
MODES = ("func", "scan_shift")
SESSION_LIMIT_S = 1800
SHIFT_UNTIMED = "no path with scan_en at 1, not judged; timed in func"

failures = []


class CannotRun(Exception):
    pass


def record(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item:<26} {detail}", flush=True)
    if not ok:
        failures.append(item)


def info(item, detail):
    print(f"INFO  {item:<26} {detail}", flush=True)


def listing(detail):
    print(f"      {'':<26} {detail}", flush=True)


def first_existing(*paths):
    for path in paths:
        if path and Path(path).exists():
            return path
    return None


def spef_for(pattern, corner):
    if not pattern:
        return ""
    path = pattern.replace("{corner}", corner).replace("{CORNER}", corner.upper())
    return path if Path(path).exists() else ""


def openroad(args, level, task, design, sdc, corner, propagated=False, spef="", mode=""):
    """Run one session of check_targets.tcl and return its TARGET lines as (name, fields)."""
    log = Path(args.out) / f"{level}_{task}{'_' + mode if mode else ''}_{corner}.log"
    environment = dict(os.environ, LEVEL=level, TASK=task, DESIGN=design, SDC_FILE=sdc, CORNER=corner,
                       PROPAGATED="1" if propagated else "0", SPEF=spef, OUT_DIR=args.out, THREADS=str(args.threads))
    print(f"check_targets: {level} {task}{' in ' + mode if mode else ''} at {corner.upper()} from {design}"
          f"{' with ' + spef if spef else ''}", flush=True)
    try:
        done = subprocess.run(["openroad", "-no_init", "-exit", "scripts/check_targets.tcl"], env=environment,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=SESSION_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"time-out after {SESSION_LIMIT_S} s, see {log}")
    except FileNotFoundError:
        raise CannotRun("openroad not found")
    log.write_text(done.stdout)
    if done.returncode != 0:
        raise CannotRun(f"openroad stopped with {done.returncode}, see {log}")
    found = []
    for line in done.stdout.splitlines():
        if not line.startswith("TARGET"):
            continue
        match = re.fullmatch(r"TARGET (\w+)((?: [\w.]+=\S+)+)", line)
        if not match:
            raise CannotRun(f"unparsed line in {log}: {line}")
        fields = dict(pair.split("=", 1) for pair in match[2].split())
        found.append((match[1], fields))
    if not found:
        raise CannotRun(f"no figures in {log}")
    return found


def number(fields, key, source):
    try:
        return float(fields[key])
    except (KeyError, ValueError):
        raise CannotRun(f"no number {key} in {source}")


def guarded(item, work):
    try:
        work()
    except CannotRun as error:
        record(False, item, f"could not run: {error}")


# Check the partition's utilization after routing
def check_utilization(args):
    if not Path(args.bank_final).exists():
        return record(False, "utilization/pag_bank", f"not built: {args.bank_final} does not exist")
    (_, fields), = openroad(args, "pag_bank", "utilization", args.bank_final, args.bank_sdc, "ss")
    percent = number(fields, "percent", "utilization")
    record(percent <= UTILIZATION_PCT, "utilization/pag_bank",
           f"{percent:.2f} % of {number(fields, 'core_um2', 'utilization'):.0f} um2 (at most {UTILIZATION_PCT:.0f} %, routed)")


# Check the SLVT share of each level's final netlist
def check_slvt(args):
    for level, netlist in (("pag_bank", args.bank_netlist), ("pag", args.top_netlist)):
        item = f"slvt/{level}"
        if not Path(netlist).exists():
            record(False, item, f"not built: {netlist} does not exist")
            continue
        _, totals = count(netlist)
        cells = totals["cells"]
        if cells == 0:
            record(False, item, f"could not run: no standard cells in {netlist}")
            continue
        share = 100.0 * totals["vt_SL"] / cells
        record(share <= SLVT_PCT, item, f"{share:.1f} % of {cells} cells in {netlist} (at most {SLVT_PCT:.0f} %)")


# Check the block's pin order and the channels between the banks
def check_floorplan(args):
    design = first_existing(args.top_final, args.top_placed)
    if design is None:
        for item in ("pin_order/pag", "channels/pag"):
            record(False, item, f"not built: neither {args.top_final} nor {args.top_placed} exists")
        return
    lines = openroad(args, "pag", "floorplan", design, args.top_sdc, "ss")
    guarded("pin_order/pag", lambda: check_pin_order(args, lines))
    guarded("channels/pag", lambda: check_channels(lines))


def check_pin_order(args, lines):
    with open(args.pin_order) as table:
        rows = [row for row in csv.DictReader(line for line in table if not line.startswith("#"))]
    if not rows:
        raise CannotRun(f"no pins in {args.pin_order}")
    wanted = {}
    for row in sorted(rows, key=lambda row: int(row["order"])):
        wanted.setdefault(row["edge"], []).append((row["pin"], row["layer"]))
    placed = {}
    for name, fields in lines:
        if name == "pin":
            placed.setdefault(fields["edge"], []).append((float(fields["along"]), fields["name"], fields["layer"]))
    faults = []
    for edge in sorted(set(wanted) | set(placed)):
        have = [(pin, layer) for _, pin, layer in sorted(placed.get(edge, []))]
        want = wanted.get(edge, [])
        if have == want:
            info("pin_order/pag", f"{len(have)} pins on the {edge} edge in order")
            continue
        for index, (got, expected) in enumerate(zip(have + [("none", "")] * len(want), want + [("none", "")] * len(have))):
            if got != expected:
                faults.append(f"{edge} edge place {index}: {got[0]} on {got[1] or '-'} where the table has "
                              f"{expected[0]} on {expected[1] or '-'}")
                break
    record(not faults, "pin_order/pag", f"{len(rows)} pins against {args.pin_order}" + (": " + "; ".join(faults) if faults else ""))


def check_channels(lines):
    banks = {fields["name"]: [float(fields[key]) for key in ("x0", "y0", "x1", "y1")] for name, fields in lines if name == "bank"}
    if len(banks) != 4:
        raise CannotRun(f"found {len(banks)} banks, not 4")
    channels = []
    names = sorted(banks)
    for first in names:
        for second in names:
            a, b = banks[first], banks[second]
            if a[2] <= b[0] and min(a[3], b[3]) > max(a[1], b[1]):
                channels.append((f"{first}|{second}", b[0] - a[2]))
            if a[3] <= b[1] and min(a[2], b[2]) > max(a[0], b[0]):
                channels.append((f"{first}/{second}", b[1] - a[3]))
    if len(channels) != 4:
        raise CannotRun(f"found {len(channels)} channels between the banks, not 4")
    wide = [width for _, width in channels if width > CHANNEL_UM + 1e-6 or width <= 0]
    record(not wide, "channels/pag", ", ".join(f"{pair} {width:.3f} um" for pair, width in channels)
           + f" (each at most {CHANNEL_UM:.0f} um)")


# Read the bank's port budgets
def read_budgets(path):
    with open(path) as table:
        rows = list(csv.DictReader(line for line in table if not line.startswith("#")))
    if not rows:
        raise CannotRun(f"no rows in {path}")
    budgets = {}
    for row in rows:
        if row["port"] in budgets:
            raise CannotRun(f"port {row['port']} twice in {path}")
        try:
            row["bits"] = int(row["bits"])
            for mode in MODES:
                for side in ("max", "min"):
                    value = row[f"{mode}_{side}_ps"].strip()
                    row[f"{mode}_{side}_ps"] = float(value) if value else None
        except (AttributeError, KeyError, ValueError) as error:
            raise CannotRun(f"unreadable row {row.get('port')} in {path}: {error}")
        budgets[row["port"]] = row
    return budgets


def row_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bit_key(pin):
    match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
    return (match[1], int(match[2])) if match else (pin, -1)


def pin_class(row):
    return next((prefix for prefix in ("req_", "rsp_") if row.startswith(prefix)), row)


def figure(fields, key):
    value = fields.get(key, "none")
    if value == "none":
        return None
    try:
        return float(value)
    except ValueError:
        raise CannotRun(f"unreadable {key}={value} for {fields.get('name')}")


def bits_of(pins):
    """Name a row's pins briefly, as req_key[0..3,7]."""
    groups = {}
    for pin in sorted(pins, key=bit_key):
        row, index = bit_key(pin)
        groups.setdefault(row, []).append(index)
    names = []
    for row, indices in groups.items():
        if indices == [-1]:
            names.append(row)
            continue
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        names.append(row + "[" + ",".join(f"{a}" if a == b else f"{a}..{b}" for a, b in runs) + "]")
    return ", ".join(names)


def constant_of(fields):
    """The logic value that holds an input pin at the top, or None."""
    if fields.get("direction") != "input":
        return None
    if fields.get("logic") in ("0", "1"):
        return fields["logic"]
    tie = fields.get("tie", "none")
    if tie.startswith("TIEHI"):
        return "1"
    if tie.startswith("TIELO"):
        return "0"
    return None


def has_path(late, early):
    return any(figure(fields, key) is not None for fields in (late, early) for key in ("setup_ps", "hold_ps"))


def false_checks(fields):
    value = fields.get("false", "none")
    return set() if value == "none" else set(value.split(","))


def judge_bank(mode, budgets, late_pins, early_pins, func_timed=None):
    """Judge one bank's pins in one mode: setup figures from SS, hold figures from FF.

    func_timed holds the bank's pins that have a path in func, or is None
    where that is not known. Returns a dict with the per-pin verdicts, the
    faults, the listed pins per reason and the worst figures per class.
    """
    verdict = {"pins": [], "faults": [], "worst": {}, "least": {}, "unbudgeted": {}, "untimed": [], "judged": 0,
               "tied": {}, "false": {"setup": [], "hold": []}, "shift_untimed": [], "listed_classes": set()}

    # Match the pins to the rows
    if set(late_pins) != set(early_pins):
        raise CannotRun(f"pins differ between SS and FF: {bits_of(set(late_pins) ^ set(early_pins))}")
    found = {}
    for pin in late_pins:
        found.setdefault(row_name(pin), []).append(pin)
    for row, pins in sorted(found.items()):
        if row not in budgets:
            verdict["faults"] += [(row, "no row in the budget table", pin) for pin in sorted(pins, key=bit_key)]
    for row, budget in budgets.items():
        count = len(found.get(row, []))
        if count != budget["bits"]:
            verdict["faults"].append((row, f"{budget['bits']} bits in the budget table, {count} on the bank", ""))

    for pin in sorted(late_pins, key=bit_key):
        late, early = late_pins[pin], early_pins[pin]
        row = budgets.get(row_name(pin))
        setup = figure(late, "setup_ps")
        hold = figure(early, "hold_ps")
        untimed = not has_path(late, early)
        constant = constant_of(late) or constant_of(early)
        false = false_checks(late) | false_checks(early)
        shift_untimed = mode != "func" and untimed and func_timed is not None and pin in func_timed
        if row is None:
            if untimed:
                verdict["untimed"].append(pin)
            continue
        if late.get("direction") != row["direction"]:
            verdict["faults"].append((row["port"], f"{late.get('direction')} on the bank, {row['direction']} in the table", pin))
        checks = []
        missing = False
        for side, value, corner in (("max", setup, "SS"), ("min", hold, "FF")):
            budget = row[f"{mode}_{side}_ps"]
            kind = "setup" if side == "max" else "hold"
            if budget is None:
                reason = row["note"].strip() or "no reason in the note column"
                verdict["unbudgeted"].setdefault((row["port"], kind), reason)
                checks.append((kind, value, budget, "not judged"))
                continue

            # List a tied pin, a false path and a pin that scan_en keeps untimed
            listed = None
            if constant is not None:
                verdict["tied"][pin] = constant
                listed = f"tied to {constant}, not judged"
            elif value is None and kind in false:
                if pin not in verdict["false"][kind]:
                    verdict["false"][kind].append(pin)
                listed = f"false path in {mode} by the SDC, not judged"
            elif value is None and shift_untimed:
                if pin not in verdict["shift_untimed"]:
                    verdict["shift_untimed"].append(pin)
                listed = SHIFT_UNTIMED
            if listed:
                verdict["listed_classes"].add((side, pin_class(row["port"])))
                checks.append((kind, value, budget, listed))
                continue
            if value is None:
                if not untimed:
                    verdict["faults"].append((row["port"], f"no {kind} path at {corner}", pin))
                missing = True
                checks.append((kind, value, budget, "FAIL"))
                continue
            ok = value <= budget if side == "max" else value >= budget
            margin = budget - value if side == "max" else value - budget
            best = verdict["worst" if side == "max" else "least"]
            group = pin_class(row["port"])
            if group not in best or margin < best[group][2]:
                best[group] = (pin, value, margin, budget)
            if not ok:
                word = "over" if side == "max" else "under"
                verdict["faults"].append((row["port"], f"{kind} {value:.1f} ps at {corner}, {word} {budget:.0f}", pin))
            checks.append((kind, value, budget, "pass" if ok else "FAIL"))
        if untimed and missing:
            verdict["faults"].append((row["port"], "untimed" + ("" if mode == "func" or func_timed is None
                                                                else ", and untimed in func too"), pin))
        if untimed and pin not in verdict["tied"] and pin not in verdict["shift_untimed"] \
                and not any(pin in pins for pins in verdict["false"].values()):
            verdict["untimed"].append(pin)
        if any(state in ("pass", "FAIL") for _, _, _, state in checks):
            verdict["judged"] += 1
        verdict["pins"].append((pin, row["port"], checks))

    # Keep a place in the summary for classes without a figure
    for row, budget in budgets.items():
        for side, best in (("max", verdict["worst"]), ("min", verdict["least"])):
            if budget[f"{mode}_{side}_ps"] is not None:
                best.setdefault(pin_class(row), "listed" if (side, pin_class(row)) in verdict["listed_classes"] else None)
    return verdict


def listed_counts(verdict):
    """The pins listed, not judged, per reason, as (reason, count)."""
    counts = [("tied", len(verdict["tied"]))]
    counts += [(f"false path {kind}", len(verdict["false"][kind])) for kind in ("setup", "hold")]
    counts.append(("no path with scan_en at 1", len(verdict["shift_untimed"])))
    return [(reason, number) for reason, number in counts if number]


def figures_line(best, corner, word):
    parts = []
    for group in sorted(best, key=lambda name: (name not in ("req_", "rsp_"), name)):
        entry = best[group]
        if entry is None or entry == "listed":
            parts.append(f"{group} {entry or 'none'}")
            continue
        pin, value, _, budget = entry
        name = "" if pin == group else f" ({pin})"
        parts.append(f"{group} {value:.1f}{name} {word} {budget:.0f}")
    return f"{corner}: " + ", ".join(parts) + " ps"


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def report_bank(item, mode, verdict, table):
    faults = verdict["faults"]
    failing = len({pin for _, _, pin in faults if pin})
    counts = listed_counts(verdict)
    listed = len(set(verdict["tied"]) | set(verdict["false"]["setup"]) | set(verdict["false"]["hold"])
                 | set(verdict["shift_untimed"]))
    reasons = f" ({', '.join(f'{number} {reason}' for reason, number in counts)})" if counts else ""
    record(not faults, item, f"{plural(verdict['judged'], 'pin')} judged, {listed} listed{reasons}, {failing} failing; "
           + figures_line(verdict["worst"], "SS setup", "at most"))
    info(item, figures_line(verdict["least"], "FF hold", "at least"))
    kinds = {}
    for (row, kind), reason in verdict["unbudgeted"].items():
        kinds.setdefault((row, reason), []).append(kind)
    unbudgeted = ", ".join(row + ("" if len(sides) == 2 else f" {sides[0]}") + f" ({reason})"
                           for (row, reason), sides in sorted(kinds.items()))
    if unbudgeted:
        info(item, f"not judged, no budget: {unbudgeted}")
    by_value = {}
    for pin, value in verdict["tied"].items():
        by_value.setdefault(value, []).append(pin)
    if by_value:
        info(item, f"{plural(len(verdict['tied']), 'pin')} tied, not judged: "
             + "; ".join(f"{bits_of(pins)} at {value}" for value, pins in sorted(by_value.items())))
    for kind in ("setup", "hold"):
        if verdict["false"][kind]:
            info(item, f"{bits_of(verdict['false'][kind])} {kind}: false path in {mode} by the SDC, not judged")
    if verdict["shift_untimed"]:
        info(item, f"{plural(len(verdict['shift_untimed']), 'pin')}: {SHIFT_UNTIMED} (every name in ports.csv)")
    if verdict["untimed"]:
        info(item, f"{plural(len(verdict['untimed']), 'other pin')} untimed: {bits_of(verdict['untimed'])}")

    # List the faults a row and reason at a time
    grouped = {}
    for row, reason, pin in faults:
        grouped.setdefault((row, reason), []).append(pin)
    for (row, reason), pins in sorted(grouped.items()):
        named = bits_of([pin for pin in pins if pin]) or row
        listing(f"{named}: {reason}")

    for pin, row, checks in verdict["pins"]:
        cells = []
        for kind, value, budget, state in checks:
            cells += ["" if value is None else f"{value:.1f}", "" if budget is None else f"{budget:.0f}", state]
        table.writerow([item.split("/")[1], mode, pin, row] + cells)


# Check every budgeted pin of the bank in its four places and both modes
def check_ports(args):
    design = first_existing(args.top_final, args.top_placed)
    if design is None:
        return record(False, "ports/pag", f"not built: neither {args.top_final} nor {args.top_placed} exists")
    budgets = read_budgets(args.budgets)
    stage_spef = args.top_spef if design == args.top_final else ""
    with open(Path(args.out) / "ports.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["instance", "mode", "pin", "row", "setup_ps", "max_ps", "setup", "hold_ps", "min_ps", "hold"])
        func_timed = {}
        for mode, sdc in (("func", args.top_sdc), ("scan_shift", args.top_scan_sdc)):
            guarded(f"ports/{mode}", lambda: check_mode(args, design, stage_spef, mode, sdc, budgets, table, func_timed))
    info("ports", f"from {design}, ideal clocks, {'extracted' if stage_spef else 'placement'} parasitics, "
         f"budgets from {args.budgets}, every pin in {Path(args.out) / 'ports.csv'}")


def bank_pins(lines):
    banks = {}
    for name, fields in lines:
        if name == "bank_pin":
            banks.setdefault(fields["instance"], {})[fields["name"]] = fields
    return banks


def check_mode(args, design, stage_spef, mode, sdc, budgets, table, func_timed):
    """Judge the four banks in one mode. func_timed gathers each bank's pins with a path in func."""
    late = bank_pins(openroad(args, "pag", "ports", design, sdc, "ss", spef=spef_for(stage_spef, "ss"), mode=mode))
    early = bank_pins(openroad(args, "pag", "ports", design, sdc, "ff", spef=spef_for(stage_spef, "ff"), mode=mode))
    if len(late) != 4 or set(late) != set(early):
        raise CannotRun(f"found banks {sorted(late)} at SS and {sorted(early)} at FF")
    if mode == "func":
        for instance in late:
            func_timed[instance] = {pin for pin in late[instance]
                                    if has_path(late[instance][pin], early[instance].get(pin, {}))}
    elif not func_timed:
        info(f"ports/{mode}", "no func figures, so every pin without a path fails")
    remaining = {}

    def judge_and_report(instance, item):
        timed = None if mode == "func" else func_timed.get(instance)
        verdict = judge_bank(mode, budgets, late[instance], early[instance], timed)
        remaining[instance] = len(verdict["shift_untimed"])
        report_bank(item, mode, verdict, table)

    for instance in sorted(late):
        item = f"ports/{instance}/{mode}"
        guarded(item, lambda: judge_and_report(instance, item))

    # Count what the mended clock gates leave untimed
    if mode != "func" and func_timed:
        info(f"ports/{mode}", "pins with a path in func and none with scan_en at 1: "
             + ", ".join(f"{instance} {count}" for instance, count in sorted(remaining.items())))


# Measure each level's clock insertion delay and skew after the tree
def clock_figures(args, level, design, sdc, spef_pattern, corner):
    lines = openroad(args, level, "clock", design, sdc, corner, propagated=True, spef=spef_for(spef_pattern, corner))
    groups = {fields["group"]: fields for name, fields in lines if name == "clock"}
    banks = {fields["instance"]: number(fields, "arrival_ps", "clock") for name, fields in lines if name == "bank_clock"}
    return groups, banks


def check_clocks(args):
    bank_design = first_existing(args.bank_final, args.bank_cts)
    bank_means = {}
    if bank_design is None:
        record(False, "clock/pag_bank", f"not built: neither {args.bank_final} nor {args.bank_cts} exists")
    else:
        spef = args.bank_spef if bank_design == args.bank_final else ""
        for corner in ("ss", "ff"):
            item = f"clock/pag_bank/{corner.upper()}"
            groups, _ = clock_figures(args, "pag_bank", bank_design, args.bank_sdc, spef, corner)
            registers = groups.get("registers")
            if not registers or "mean_ps" not in registers:
                record(False, item, "could not run: no register clock pins timed")
                continue
            bank_means[corner] = number(registers, "mean_ps", "clock")
            macros = groups.get("macros", {})
            record(registers["unclocked"] == "0",
                   item, f"registers {registers['pins']}: insertion {registers['min_ps']} to {registers['max_ps']} ps, "
                   f"mean {registers['mean_ps']}, skew {registers['skew_ps']} ps; macro pins {macros.get('pins', 0)}: "
                   f"mean {macros.get('mean_ps', '-')} ps; {registers['unclocked']} registers unclocked")
        info("clock/pag_bank", f"from {bank_design}, {'extracted' if spef_for(spef, 'ss') else 'placement'} parasitics")

    top = first_existing(args.top_final, args.top_cts)
    if top is None:
        return record(False, "clock/pag", f"not built: neither {args.top_final} nor {args.top_cts} exists")
    spef = args.top_spef if top == args.top_final else ""
    for corner in ("ss", "ff"):
        item = f"clock/pag/{corner.upper()}"
        if corner not in bank_means:
            record(False, item, "could not run: no bank insertion delay at this corner")
            continue
        groups, banks = clock_figures(args, "pag", top, args.top_sdc, spef, corner)
        hub = groups.get("registers")
        if not hub or "mean_ps" not in hub or len(banks) != 4:
            record(False, item, f"could not run: {len(banks)} bank clock pins and no hub registers timed")
            continue
        hub_mean = number(hub, "mean_ps", "clock")
        differences = {name: arrival + bank_means[corner] - hub_mean for name, arrival in sorted(banks.items())}
        worst = max(abs(value) for value in differences.values())
        record(worst <= CLOCK_DIFFERENCE_PS and hub["unclocked"] == "0", item,
               f"hub registers mean {hub_mean:.1f} ps, skew {hub['skew_ps']} ps; bank registers minus hub: "
               + ", ".join(f"{name} {value:+.1f}" for name, value in differences.items())
               + f" ps (within {CLOCK_DIFFERENCE_PS:.0f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/own_checks/targets")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bank-final", default="build/pag_bank/final.odb")
    parser.add_argument("--bank-cts", default="build/pag_bank/cts.odb")
    parser.add_argument("--bank-netlist", default="build/pag_bank/final.v")
    parser.add_argument("--bank-spef", default="build/pag_bank/final_{corner}.spef",
                        help="SPEF of the routed bank, {corner} or {CORNER} standing for the corner")
    parser.add_argument("--bank-sdc", default="constraints/pag_bank_func.sdc")
    parser.add_argument("--top-final", default="build/pag/final.odb")
    parser.add_argument("--top-cts", default="build/pag/cts.odb")
    parser.add_argument("--top-placed", default="build/pag/placed.odb")
    parser.add_argument("--top-netlist", default="build/pag/final.v")
    parser.add_argument("--top-spef", default="build/pag/final_{corner}.spef")
    parser.add_argument("--top-sdc", default="constraints/pag_func.sdc")
    parser.add_argument("--top-scan-sdc", default="constraints/pag_scan_shift.sdc")
    parser.add_argument("--budgets", default="constraints/pag_bank_budgets.csv")
    parser.add_argument("--pin-order", default="flow/pag/pin_order.csv")
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)

    # Mend the kit afresh for this run
    kit = Path(args.out) / "kit"
    shutil.rmtree(kit, ignore_errors=True)
    print(f"check_targets: every session reads the kit's sequential Liberty with the clock gates' arcs mended, "
          f"into {kit}", flush=True)

    for item, check in (("utilization", check_utilization), ("slvt", check_slvt), ("floorplan", check_floorplan),
                        ("ports", check_ports), ("clock", check_clocks)):
        guarded(item, lambda: check(args))

    if failures:
        print(f"TARGETS FAIL: {len(failures)} items: {' '.join(failures)}")
        return 1
    print("TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
