import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "macro_reset"
MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"


def kit_liberty():
    pdk_root = os.environ.get("PDK_ROOT")
    assert pdk_root, "PDK_ROOT is not set, so the kit's Liberty files cannot be read"
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    paths = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
             kit / "sg13g2_sram" / "lib" / f"{MACRO}_typ_1p20V_25C.lib"]
    for path in paths:
        assert path.is_file(), f"{path} is missing"
    return paths


def check(netlist, *options):
    kit_liberty()
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_macro_reset.py"), str(netlist), *options],
        capture_output=True, text=True, cwd=ROOT)


def edited(tmp_path, old, new):
    text = (CASES / "good.v").read_text()
    assert old in text
    path = tmp_path / "edited.v"
    path.write_text(text.replace(old, new, 1))
    return path


def test_kit_liberty_is_installed():
    kit_liberty()


def test_tied_reset_passes():
    result = check(CASES / "good.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "macros: 1 of RM_IHPSG13_1P_256x32_c2_bm_bist under u_walk_table" in result.stdout
    assert "reached: 2 flops or latches, 1 clock gates" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("MACRO RESET PASS")


def test_reset_flop_on_macro_enable_fails():
    result = check(CASES / "bad.v")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "u_walk_table.bus_access_reg (sg13g2_dfrbp_1) clear RESET_B on core_reset_n" in result.stdout
    assert ("path: u_walk_table.bus_access_reg/Q > u_walk_table.u_memory.access_gate/B_N > "
            "u_walk_table.u_memory.u_macro/A_MEN") in result.stdout
    assert "violations: 1" in result.stdout
    assert result.stdout.splitlines()[-1] == "MACRO RESET FAIL: 1 violation"


def test_scan_reset_passes_only_with_test_mode_held_low():
    result = check(CASES / "good.v", "--case", "scan_en=0")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "u_walk_table.memory_enable_reg (sg13g2_dfrbp_1) clear RESET_B on scan_reset_n" in result.stdout
    assert "u_walk_table.u_clock_gate.u_cell/GATE > u_walk_table.u_memory.u_macro/A_CLK" in result.stdout


def test_reset_port_on_macro_enable_fails(tmp_path):
    netlist = edited(tmp_path, ".B_N(\\u_walk_table.bus_access )", ".B_N(rst_n)")
    result = check(netlist)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "reset port rst_n reaches a macro combinationally" in result.stdout
    assert "MACRO RESET FAIL: 1 violation" in result.stdout


@pytest.mark.parametrize("old, new, message", [
    ("sg13g2_and2_1", "sg13g2_and2_9", "cells not in the Liberty files: sg13g2_and2_9"),
    (" wire core_reset_n;", " wire core_reset_n;\n always @(posedge clk) core_reset_n <= 1'b1;",
     "cannot parse"),
    ("    .A_DLY(tie_high),\n", "", "u_walk_table.u_memory.u_macro/A_DLY is unconnected"),
    ("    .B(walk_write),", "    .B(floating),", "net floating has no driver"),
    ("    .A_BIST_BM(32'h00000000));", "    .A_BIST_BM(16'h0000));", "16 bits on a pin of 32"),
    ("endmodule\n", "", "ends without endmodule"),
])
def test_broken_netlist_stops_the_check(tmp_path, old, new, message):
    result = check(edited(tmp_path, old, new))
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout
    assert result.stdout.splitlines()[-1] == "MACRO RESET FAIL: the check did not run"


def test_no_walk_table_macro_stops_the_check():
    result = check(CASES / "good.v", "--scope", "u_event_buffer")
    assert result.returncode == 1
    assert "no instance of RM_IHPSG13_1P_256x32_c2_bm_bist under u_event_buffer" in result.stdout


def test_missing_netlist_stops_the_check(tmp_path):
    result = check(tmp_path / "missing.v")
    assert result.returncode == 1
    assert "cannot read netlist" in result.stdout
    assert "MACRO RESET FAIL: the check did not run" in result.stdout


def test_missing_liberty_stops_the_check(tmp_path):
    result = check(CASES / "good.v", "--liberty", str(tmp_path / "missing.lib"))
    assert result.returncode == 1
    assert "cannot read Liberty" in result.stdout
