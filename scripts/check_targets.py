#!/usr/bin/env python3
"""Targets that sign-off does not judge"""

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_cells import count  # noqa: E402

UTILIZATION_PCT = 52.0
SLVT_PCT = 35.0
CHANNEL_UM = 12.0
BUDGET_PS = 520.0
REQ_MIN_PS = 35.0
RSP_MIN_PS = 0.0
CLOCK_DIFFERENCE_PS = 40.0
SESSION_LIMIT_S = 1800

failures = []


class CannotRun(Exception):
    pass


def record(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item:<26} {detail}", flush=True)
    if not ok:
        failures.append(item)


def info(item, detail):
    print(f"INFO  {item:<26} {detail}", flush=True)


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


def openroad(args, level, task, design, sdc, corner, propagated=False, spef=""):
    """Run one session of check_targets.tcl and return its TARGET lines as (name, fields)."""
    log = Path(args.out) / f"{level}_{task}_{corner}.log"
    environment = dict(os.environ, LEVEL=level, TASK=task, DESIGN=design, SDC_FILE=sdc, CORNER=corner,
                       PROPAGATED="1" if propagated else "0", SPEF=spef, OUT_DIR=args.out, THREADS=str(args.threads))
    print(f"check_targets: {level} {task} at {corner.upper()} from {design}{' with ' + spef if spef else ''}", flush=True)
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


# Check the bank's port budgets in its four places
def check_ports(args):
    design = first_existing(args.top_final, args.top_placed)
    if design is None:
        return record(False, "ports/pag", f"not built: neither {args.top_final} nor {args.top_placed} exists")
    stage_spef = args.top_spef if design == args.top_final else ""
    late = {fields["instance"]: fields for _, fields in
            openroad(args, "pag", "ports", design, args.top_sdc, "ss", spef=spef_for(stage_spef, "ss"))}
    early = {fields["instance"]: fields for _, fields in
             openroad(args, "pag", "ports", design, args.top_sdc, "ff", spef=spef_for(stage_spef, "ff"))}
    if len(late) != 4 or set(late) != set(early):
        raise CannotRun(f"found banks {sorted(late)} at SS and {sorted(early)} at FF")
    for instance in sorted(late):
        ss, ff = late[instance], early[instance]
        if number(ss, "req_pins", "ports") == 0 or number(ss, "rsp_pins", "ports") == 0:
            raise CannotRun(f"{instance} has no timed req_ or rsp_ pin")
        req = number(ss, "req_worst_ps", "ports")
        rsp = number(ss, "rsp_worst_ps", "ports")
        req_early = number(ff, "req_least_ps", "ports")
        rsp_early = number(ff, "rsp_least_ps", "ports")
        ok = req <= BUDGET_PS and rsp <= BUDGET_PS and req_early >= REQ_MIN_PS and rsp_early >= RSP_MIN_PS
        record(ok, f"ports/{instance}",
               f"SS: req_ {req:.1f} ps ({ss['req_worst_pin']}), rsp_ {rsp:.1f} ps ({ss['rsp_worst_pin']}), "
               f"at most {BUDGET_PS:.0f}; FF: req_ {req_early:.1f} ps, at least {REQ_MIN_PS:.0f}, "
               f"rsp_ {rsp_early:.1f} ps, at least {RSP_MIN_PS:.0f}; {ss['unconstrained']} pins untimed")
    info("ports", f"from {design}, ideal clocks, {'extracted' if stage_spef else 'placement'} parasitics")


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
    parser.add_argument("--pin-order", default="flow/pag/pin_order.csv")
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)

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
