import copy
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "power"
sys.path.insert(0, str(ROOT / "scripts"))

import power_ratio  # noqa: E402


def run_script(folder):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "power_ratio.py"), "--reports", str(folder)],
                          capture_output=True, text=True, timeout=60)


def test_idle_over_limit_fails():
    reports, ratio, failures = power_ratio.evaluate(CASES / "over_limit")
    assert ratio == pytest.approx(41.3, abs=0.1)
    assert any("above 18%" in failure for failure in failures)

    result = run_script(CASES / "over_limit")
    assert result.returncode == 1
    assert "FIGURE idle_power_ratio_pct 41.3" in result.stdout
    assert result.stdout.rstrip().endswith("POWER FAIL")


def test_missing_section_fails():
    with pytest.raises(power_ratio.ReportError, match="Combinational"):
        power_ratio.evaluate(CASES / "missing_section")

    result = run_script(CASES / "missing_section")
    assert result.returncode == 1
    assert "FIGURE" not in result.stdout


def test_missing_report_fails():
    result = run_script(CASES)
    assert result.returncode == 1
    assert "missing" in result.stdout


def test_ratio_within_limit_passes():
    reports, _, _ = power_ratio.evaluate(CASES / "over_limit")
    quiet = copy.deepcopy(reports)
    quiet["idle"]["groups"]["Total"][3] = 10.0
    ratio, failures = power_ratio.judge(quiet)
    assert ratio == pytest.approx(100.0 * (10.0 - 2.611) / 42.86343, abs=0.01)
    assert failures == []


def test_unannotated_registers_fail():
    reports, _, _ = power_ratio.evaluate(CASES / "over_limit")
    reports["idle"]["groups"]["Total"][3] = 10.0
    reports["workload"]["annotation"]["registers"] = (8000, 8978)
    _, failures = power_ratio.judge(reports)
    assert failures == ["workload: 8000 of 8978 register outputs annotated, below 95%"]
