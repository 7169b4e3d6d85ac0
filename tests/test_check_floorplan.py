import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"


def check(def_name, *options):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--settings", str(CASES / "settings.tcl"), str(CASES / def_name), *options],
        capture_output=True, text=True, cwd=ROOT)


def test_plan_floorplan_passes():
    result = check("good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "57 checks, 0 failed" in result.stdout


@pytest.mark.parametrize("def_name, message", [
    ("rotated.def", "FAIL rotation g_fitter[1].u_fitter.u_walk_table.u_memory.u_macro: orientation E"),
    ("pin_edge.def", "adc_data[0] on the north edge, plan south"),
])
def test_broken_floorplan_fails(def_name, message):
    result = check(def_name)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout


def test_missing_settings_stop_the_check(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text("set signal_layers Metal1-Metal5\n")
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--settings", str(settings),
         str(CASES / "good.def")], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "does not set" in result.stderr


def test_chain_report_passes():
    result = check("good.def", "--chains", str(CASES / "chains.txt"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ok   scan balance" in result.stdout


@pytest.mark.parametrize("report, message", [
    ("chains_unbalanced.txt", "FAIL scan balance: clk chains of 1269 to 1500 flops"),
    ("chains_first_stage.txt", "FAIL scan chain ends: u_apb_reset.stage1_reg end a chain"),
])
def test_broken_chains_fail(report, message):
    result = check("good.def", "--chains", str(CASES / report))
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout


def test_final_layout_reports_utilization_only():
    result = check("good.def", "--final")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "skip utilization" in result.stdout


def test_frozen_area_holds_the_utilization():
    # core of good.def: 4,021 sites of 0.48 um by 340 rows of 3.78 um
    core_area = 4021 * 0.48 * 340 * 3.78
    result = check("good.def", "--frozen-area", str(0.46 * core_area))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "for the frozen netlist" in result.stdout


def test_wrong_frozen_area_fails():
    core_area = 4021 * 0.48 * 340 * 3.78
    result = check("good.def", "--frozen-area", str(0.50 * core_area))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL utilization" in result.stdout
