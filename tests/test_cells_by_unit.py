#!/usr/bin/env python3
# Self-test of scripts/cells_by_unit.py on a small netlist and LEF written here

import subprocess
import sys
import tempfile
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "cells_by_unit.py"
sys.path.insert(0, str(ROOT / "scripts"))
import cells_by_unit as cbu  # noqa: E402

# Cells with made-up sizes; only the names follow the kit
LEF = """VERSION 5.8 ;
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.2 BY 1.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.3 BY 1.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R
MACRO AND2x2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.4 BY 1.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2_ASAP7_75t_R
MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFHQNx1_ASAP7_75t_L
MACRO ICGx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.8 BY 1.0 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END ICGx1_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.1 BY 1.0 ;
END TAPCELL_ASAP7_75t_R
MACRO FILLER_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.1 BY 1.0 ;
END FILLER_ASAP7_75t_R
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 2.0 BY 5.0 ;
  PIN raddr_in[1]
    DIRECTION INPUT ;
  END raddr_in[1]
  PIN raddr_in[0]
    DIRECTION INPUT ;
  END raddr_in[0]
  PIN rdata_out[0]
    DIRECTION OUTPUT ;
  END rdata_out[0]
END fakeregfile_128x64
END LIBRARY
"""

# One register per unit, the inverter after a register, a gate that feeds one
# unit, a hold buffer before a register, a gate that feeds two units, a gate
# that feeds only a port, a memory, a clock gate and physical-only cells.
NETLIST = r"""module pag_bank (clk, scan_en, req_epoch, address, rsp_swept);
  input clk;
  input scan_en;
  input req_epoch;
  input [1:0] address;
  output rsp_swept;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire _5_;
  wire _6_;
  wire _7_;
  wire _8_;
  wire _9_;
  wire epoch;
  wire \u_counters.g_macro[0].read_data ;
  DFFHQNx1_ASAP7_75t_L \epoch$_DFF_P_  (.CLK(clk), .D(req_epoch), .QN(_1_));
  INVx1_ASAP7_75t_R _10_ (.A(_1_), .Y(epoch));
  DFFHQNx1_ASAP7_75t_L \u_counters.epoch_seen$_DFF_P_  (.CLK(clk), .D(_2_), .QN(_3_));
  AND2x2_ASAP7_75t_R _11_ (.A(epoch), .B(_4_), .Y(_2_));
  INVx1_ASAP7_75t_R _12_ (.A(_3_), .Y(_4_));
  BUFx2_ASAP7_75t_R hold1 (.A(\u_counters.g_macro[0].read_data ), .Y(_6_));
  DFFHQNx1_ASAP7_75t_L \u_exact.answer[0]$_DFF_P_  (.CLK(clk), .D(_6_), .QN(_7_));
  AND2x2_ASAP7_75t_R split (.A(_7_), .B(_7_), .Y(rsp_swept));
  AND2x2_ASAP7_75t_R clone14 (.A(epoch), .B(_4_), .Y(_8_));
  DFFHQNx1_ASAP7_75t_L \u_exact.answer[1]$_DFF_P_  (.CLK(clk), .D(_8_), .QN(_5_));
  DFFHQNx1_ASAP7_75t_L \u_counters.done[0]$_DFF_P_  (.CLK(clk), .D(_8_), .QN(_9_));
  fakeregfile_128x64 \u_counters.g_macro[0].u_ram.u_macro  (.raddr_in(address[1:0]),
    .rdata_out({ \u_counters.g_macro[0].read_data  }));
  ICGx1_ASAP7_75t_R \u_exact.u_hold_gate.u_icg  (.CLK(clk), .ENA(epoch), .SE(scan_en), .GCLK());
  TAPCELL_ASAP7_75t_R TAP_1 ();
  FILLER_ASAP7_75t_R FILLER_1 ();
endmodule
"""


def setup(directory, netlist=NETLIST):
    lef_dir = Path(directory) / "lef"
    lef_dir.mkdir(exist_ok=True)
    (lef_dir / "cells.lef").write_text(LEF)
    path = Path(directory) / "netlist.v"
    path.write_text(netlist)
    cells = {}
    cbu.read_lef(str(lef_dir / "cells.lef"), cells)
    return str(lef_dir), str(path), cells


def unit_of(count, name):
    return count.unit_names[count.units[count.names.index(name)]]


def test_attribution():
    with tempfile.TemporaryDirectory() as directory:
        _, path, cells = setup(directory)
        count = cbu.Count(path, cells)
    assert count.module == "pag_bank"
    expected = {
        "epoch$_DFF_P_": ("request registers", "name"),
        "_10_": ("request registers", "register output"),
        "_11_": ("scrubber", "fan-out"),
        "_12_": ("scrubber", "register output"),
        "hold1": ("exact table", "fan-out"),
        "split": ("exact table", "fan-in"),
        "clone14": (cbu.UNNAMED_UNIT, "none"),
        "u_counters.g_macro[0].u_ram.u_macro": ("count-min update units", "name"),
        "u_exact.u_hold_gate.u_icg": ("exact table", "name"),
    }
    for name, (unit, rule) in expected.items():
        index = count.names.index(name)
        assert (unit_of(count, name), count.rules[index]) == (unit, rule), (name, unit_of(count, name))
    assert count.kinds[count.names.index("hold1")] == "hold"
    assert count.physical == {"TAPCELL": [1, 0.1], "FILLER": [1, 0.1]}
    assert count.totals["cells"] == 12 and count.totals["memories"] == 1
    assert abs(count.totals["cell area"] - 7.7) < 1e-9


def test_script_output():
    with tempfile.TemporaryDirectory() as directory:
        lef_dir, path, _ = setup(directory)
        result = subprocess.run([sys.executable, str(SCRIPT), "--lef-dir", lef_dir, path],
                                capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "FAIL" not in result.stdout
    assert "Check: the units add up to the total cells: 12 against 12: pass" in result.stdout


BAD = [
    ("a missing comma", ".D(_2_), .QN(_3_));", ".D(_2_) .QN(_3_));", "cannot parse the pin list"),
    ("an unknown character", "wire _9_;", "wire _9_#;", "cannot parse the character"),
    ("an unknown cell", "AND2x2_ASAP7_75t_R clone14", "AND9x9_ASAP7_75t_R clone14", "is in no LEF file"),
    ("an unknown pin", ".A(epoch), .B(_4_), .Y(_8_)", ".A(epoch), .C(_4_), .Y(_8_)", "has no pin C"),
    ("an undeclared net", ".D(req_epoch)", ".D(req_epochs)", "is not declared"),
    ("two drivers", ".A(_7_), .B(_7_), .Y(rsp_swept)", ".A(_7_), .B(_7_), .Y(_8_)", "second driver"),
    ("a name outside the table", "\\u_counters.done[0]$_DFF_P_", "\\u_nowhere.done[0]$_DFF_P_",
     "the unit table has no unit for u_nowhere.done[0]$_DFF_P_"),
    ("a bus of the wrong width", ".raddr_in(address[1:0])", ".raddr_in(address[0])", "has 2 bits"),
    ("a missing endmodule", "endmodule\n", "\n", "no endmodule"),
]


def test_bad_input():
    for label, old, new, message in BAD:
        assert old in NETLIST, label
        with tempfile.TemporaryDirectory() as directory:
            lef_dir, path, cells = setup(directory, NETLIST.replace(old, new, 1))
            try:
                cbu.Count(path, cells)
            except cbu.NetlistError as error:
                assert message in str(error), (label, str(error))
            else:
                raise AssertionError(f"{label}: no error")
            result = subprocess.run([sys.executable, str(SCRIPT), "--lef-dir", lef_dir, path],
                                    capture_output=True, text=True)
            assert result.returncode == 1 and message in result.stderr, (label, result.stderr)


def main():
    failed = 0
    for test in (test_attribution, test_script_output, test_bad_input):
        try:
            test()
            print(f"PASS  {test.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL  {test.__name__}")
            traceback.print_exc()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
