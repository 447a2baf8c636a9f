#!/usr/bin/env python3
"""Self-test of the port budget judgement"""

import csv
import io
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_targets  # noqa: E402

failed = []


def row(port, direction, bits, func_max, func_min, note="", shift_max=None, shift_min=None):
    return {"port": port, "direction": direction, "bits": bits, "func_max_ps": func_max, "func_min_ps": func_min,
            "scan_shift_max_ps": shift_max, "scan_shift_min_ps": shift_min, "note": note}


def pin(name, direction, setup, hold, logic="X", tie="none", false="none"):
    return {"name": name, "direction": direction, "setup_ps": setup, "hold_ps": hold, "logic": logic, "tie": tie,
            "false": false}


def expect(case, condition):
    print(f"{'PASS' if condition else 'FAIL'}  {case}", flush=True)
    if not condition:
        failed.append(case)


def judge(title, mode, budgets, pins, func_timed=None):
    print(f"check_targets_selftest: judging {title} in {mode}", flush=True)
    bank = {entry["name"]: entry for entry in pins}
    verdict = check_targets.judge_bank(mode, budgets, bank, bank, func_timed)
    faults = {(name, reason, where) for name, reason, where in verdict["faults"]}
    for fault in sorted(faults):
        print(f"      fault {fault}", flush=True)
    return verdict, faults


def state(verdict, name, kind):
    entry = next((checks for pin_name, _, checks in verdict["pins"] if pin_name == name), [])
    return next((found for check, _, _, found in entry if check == kind), None)


# Build a bank with one pin of each kind
budgets = {entry["port"]: entry for entry in (
    row("clk", "input", 1, None, None, "clock port"),
    row("scan_en", "input", 1, None, None, "held at 0 in func"),
    row("rst_n", "input", 1, 520.0, 35.0),
    row("scan_in", "input", 2, 520.0, 35.0),
    row("req_key", "input", 5, 520.0, 35.0),
    row("req_id", "input", 1, 520.0, 35.0),
    row("rsp_sum", "output", 2, 520.0, 0.0),
    row("req_tag", "input", 2, 520.0, 35.0),
)}
pins = [
    pin("clk", "input", "201.9", "176.4"),
    pin("scan_en", "input", "none", "none", "0"),
    pin("rst_n", "input", "640.9", "549.0"),
    pin("scan_in[0]", "input", "none", "59.4", false="setup"),
    pin("scan_in[1]", "input", "none", "none", false="setup"),
    pin("req_key[0]", "input", "303.3", "61.0"),
    pin("req_key[1]", "input", "none", "none", "0"),
    pin("req_key[2]", "input", "none", "40.0"),
    pin("req_key[3]", "input", "none", "none", tie="TIEHIx1_ASAP7_75t_L"),
    pin("req_key[4]", "input", "310.0", "60.0", false="setup,hold"),
    pin("req_id", "input", "none", "none"),
    pin("rsp_sum[0]", "output", "243.7", "0.4"),
    pin("rsp_sum[1]", "output", "120.0", "-2.0"),
    pin("req_tag[0]", "input", "400.0", "50.0"),
    pin("spare", "input", "100.0", "50.0"),
]
verdict, faults = judge("a bank of fifteen pins", "func", budgets, pins)

# Check each rule on its own pin
expect("setup over budget fails", ("rst_n", "setup 640.9 ps at SS, over 520", "rst_n") in faults)
expect("bus bit takes its row", any(entry[0] == "req_key[0]" for entry in verdict["pins"]))
expect("pin without setup path fails", ("req_key", "no setup path at SS", "req_key[2]") in faults)
expect("hold under budget fails", ("rsp_sum", "hold -2.0 ps at FF, under 0", "rsp_sum[1]") in faults)
expect("pin without row fails", ("spare", "no row in the budget table", "spare") in faults)
expect("short bus fails", ("req_tag", "2 bits in the budget table, 1 on the bank", "") in faults)
expect("empty budget is listed with its note",
       verdict["unbudgeted"].get(("clk", "setup")) == "clock port"
       and verdict["unbudgeted"].get(("scan_en", "hold")) == "held at 0 in func")
expect("empty budget is not judged", not any(name in ("clk", "scan_en") for name, _, _ in faults))
expect("worst setup is rst_n", verdict["worst"]["rst_n"][:2] == ("rst_n", 640.9))
expect("worst req_ setup is req_tag[0]", verdict["worst"]["req_"][:2] == ("req_tag[0]", 400.0))
expect("least rsp_ hold is rsp_sum[1]", verdict["least"]["rsp_"][:2] == ("rsp_sum[1]", -2.0))
expect("bits are named briefly", check_targets.bits_of(["k[3]", "k[0]", "k[1]", "k[7]"]) == "k[0..1,3,7]")

# Rule 1, tied pins
expect("constant pin is listed as tied with its value", verdict["tied"].get("req_key[1]") == "0")
expect("pin on a TIEHI net is listed as tied at 1", verdict["tied"].get("req_key[3]") == "1")
expect("tied pins do not fail", not any(where in ("req_key[1]", "req_key[3]") for _, _, where in faults))
expect("tied pin shows its value in ports.csv", state(verdict, "req_key[1]", "hold") == "tied to 0, not judged")
expect("untimed pin held by no constant fails", ("req_id", "untimed", "req_id") in faults)
expect("other untimed pins are scan_en and req_id", verdict["untimed"] == ["req_id", "scan_en"])

# Rule 2, false paths
expect("false setup path is listed", verdict["false"]["setup"] == ["scan_in[0]", "scan_in[1]"])
expect("false setup path does not fail", ("scan_in", "no setup path at SS", "scan_in[0]") not in faults)
expect("false path names the mode", state(verdict, "scan_in[0]", "setup") == "false path in func by the SDC, not judged")
expect("hold beside a false setup path is judged", state(verdict, "scan_in[0]", "hold") == "pass")
expect("missing hold beside a false setup path fails", ("scan_in", "untimed", "scan_in[1]") in faults)
expect("timed pin under a false path is judged", state(verdict, "req_key[4]", "setup") == "pass"
       and "req_key[4]" not in verdict["false"]["hold"])

expect("judged count leaves out clk, scan_en and tied pins", verdict["judged"] == 10)
expect("listed counts per reason", check_targets.listed_counts(verdict) == [("tied", 2), ("false path setup", 2)])
expect("class with every setup listed shows listed", verdict["worst"]["scan_in"] == "listed")

# Report the bank as the check does
print("check_targets_selftest: reporting the bank", flush=True)
rows = io.StringIO()
check_targets.report_bank("ports/u_bank0/func", "func", verdict, csv.writer(rows))
states = {line[2]: line[6] for line in csv.reader(io.StringIO(rows.getvalue()))}
expect("ports.csv names the reason", states.get("scan_in[0]") == "false path in func by the SDC, not judged"
       and states.get("req_key[3]") == "tied to 1, not judged")
expect("report counts the bank as failing", check_targets.failures == ["ports/u_bank0/func"])

# Rule 3, pins that scan_en at 1 leaves untimed
shift_budgets = {name: dict(entry, scan_shift_max_ps=entry["func_max_ps"] and 3000.0,
                            scan_shift_min_ps=entry["func_min_ps"]) for name, entry in budgets.items()}
shift_budgets["scan_in"]["scan_shift_max_ps"] = 5000.0
shift_pins = [
    pin("clk", "input", "201.9", "176.4"),
    pin("scan_en", "input", "none", "none", "1"),
    pin("rst_n", "input", "640.9", "549.0"),
    pin("scan_in[0]", "input", "3133.5", "59.4"),
    pin("scan_in[1]", "input", "3108.1", "59.4"),
    pin("req_key[0]", "input", "none", "none"),
    pin("req_key[1]", "input", "none", "none", "0"),
    pin("req_key[2]", "input", "none", "none"),
    pin("req_key[3]", "input", "none", "none", tie="TIELOx1_ASAP7_75t_L"),
    pin("req_key[4]", "input", "none", "none"),
    pin("req_id", "input", "none", "none"),
    pin("rsp_sum[0]", "output", "none", "none"),
    pin("rsp_sum[1]", "output", "130.0", "5.0"),
    pin("req_tag[0]", "input", "400.0", "50.0"),
    pin("req_tag[1]", "input", "400.0", "50.0"),
]
func_timed = {entry["name"] for entry in pins if check_targets.has_path(entry, entry)}
verdict, faults = judge("the same bank", "scan_shift", shift_budgets, shift_pins, func_timed)
expect("pin timed in func and untimed in shift is listed",
       verdict["shift_untimed"] == ["req_key[0]", "req_key[2]", "req_key[4]", "rsp_sum[0]"])
expect("shift-untimed pin says sign-off times it", state(verdict, "rsp_sum[0]", "setup") == check_targets.SHIFT_UNTIMED)
expect("shift-untimed pins do not fail", not any(where in verdict["shift_untimed"] for _, _, where in faults))
expect("pin untimed in func too still fails", ("req_id", "untimed, and untimed in func too", "req_id") in faults)
expect("tied pins are listed in shift too", verdict["tied"] == {"req_key[1]": "0", "req_key[3]": "0"})
expect("scan_in meets its shift budget of 5000", state(verdict, "scan_in[0]", "setup") == "pass"
       and verdict["worst"]["scan_in"][:2] == ("scan_in[0]", 3133.5))
expect("only req_id fails in shift", {where for _, _, where in faults} == {"req_id"})
verdict, faults = judge("the same bank without func figures", "scan_shift", shift_budgets, shift_pins)
expect("without func figures an untimed pin fails", ("req_key", "untimed", "req_key[0]") in faults
       and not verdict["shift_untimed"])

# Rule 3 with the clock gates mended: the same pins timed in shift
gated = ("req_key[0]", "req_key[2]", "req_key[4]", "rsp_sum[0]")
mended_pins = [dict(entry, setup_ps="400.0", hold_ps="50.0") if entry["name"] in gated else entry
               for entry in shift_pins]
verdict, faults = judge("the same bank, mended", "scan_shift", shift_budgets, mended_pins, func_timed)
expect("pins timed in shift are judged, not listed", not verdict["shift_untimed"]
       and all(state(verdict, name, "setup") == "pass" for name in gated))
expect("mended bank lists tied pins only", check_targets.listed_counts(verdict) == [("tied", 2)])
expect("only req_id fails in the mended shift", {where for _, _, where in faults} == {"req_id"})

if failed:
    print(f"CHECK TARGETS SELFTEST FAIL: {len(failed)} cases")
    sys.exit(1)
print("CHECK TARGETS SELFTEST PASS")
