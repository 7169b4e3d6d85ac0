import copy
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "power"
sys.path.insert(0, str(ROOT / "scripts"))

import power_ratio  # noqa: E402


def run_script(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "power_ratio.py"), *map(str, arguments)],
                          capture_output=True, text=True, timeout=60)


def scaled(reports, name, factor):
    reports = copy.deepcopy(reports)
    reports[name]["groups"] = {group: [value * factor for value in values]
                               for group, values in reports[name]["groups"].items()}
    return reports


def test_measured_reports_over_full_load_bound():
    reports, ratios, failures = power_ratio.evaluate(CASES / "within_limit")
    assert power_ratio.standard_cell_mw(reports["workload"]) == pytest.approx(65.9306, abs=1e-3)
    assert ratios["standard cells"] == pytest.approx(14.83, abs=0.01)
    assert ratios["with macros"] == pytest.approx(14.77, abs=0.01)
    assert failures == ["full-load standard-cell power is 65.931 mW, above 49.37 mW",
                        "idle standard-cell power is 9.775 mW, above 8.7 mW"]

    result = run_script("--reports", CASES / "within_limit")
    assert result.returncode == 1
    assert "FIGURE idle_power_ratio_pct 14.83" in result.stdout
    assert "idle annotated: 266435 of 266435 pins from the trace (100.00%)" in result.stdout
    assert result.stdout.rstrip().endswith("POWER FAIL")


def test_reports_within_every_bound_pass():
    reports, _, _ = power_ratio.evaluate(CASES / "within_limit")
    reports = scaled(scaled(reports, "workload", 0.7), "idle", 0.7)
    ratios, failures = power_ratio.judge(reports)
    assert ratios["standard cells"] == pytest.approx(14.83, abs=0.01)
    assert failures == []


def test_idle_over_its_bound_fails():
    reports, _, _ = power_ratio.evaluate(CASES / "within_limit")
    reports = scaled(scaled(reports, "workload", 0.748), "idle", 0.895)
    ratios, failures = power_ratio.judge(reports)
    idle = power_ratio.standard_cell_mw(reports["idle"])
    assert idle == pytest.approx(8.748, abs=1e-3)
    assert ratios["standard cells"] < 18.0
    assert failures == [f"idle standard-cell power is {idle:.3f} mW, above 8.7 mW"]


def test_idle_over_limit_fails():
    _, ratios, failures = power_ratio.evaluate(CASES / "over_limit")
    assert ratios["standard cells"] == pytest.approx(20.29, abs=0.01)
    assert "idle power (standard cells) is 20.29% of full load, above 18%" in failures

    result = run_script("--reports", CASES / "over_limit")
    assert result.returncode == 1
    assert "FIGURE idle_power_ratio_pct 20.29" in result.stdout
    assert result.stdout.rstrip().endswith("POWER FAIL")


def test_idle_macro_power_counts():
    reports, _, _ = power_ratio.evaluate(CASES / "within_limit")
    reports = scaled(scaled(reports, "workload", 0.7), "idle", 0.7)
    reports["idle"]["groups"]["Macro"][3] += 2.0
    reports["idle"]["groups"]["Total"][3] += 2.0
    ratios, failures = power_ratio.judge(reports)
    assert ratios["standard cells"] == pytest.approx(14.83, abs=0.01)
    assert failures == [f"idle power (with macros) is {ratios['with macros']:.2f}% of full load, above 18%"]


def test_low_annotation_fails():
    _, _, failures = power_ratio.evaluate(CASES / "low_annotation")
    assert failures[0] == "idle: 240000 of 266435 pins annotated from the trace, below 95%"

    result = run_script("--reports", CASES / "low_annotation")
    assert result.returncode == 1
    assert "(90.08%)" in result.stdout


def test_missing_row_fails():
    with pytest.raises(power_ratio.ReportError, match="no Combinational row"):
        power_ratio.evaluate(CASES / "missing_section")

    result = run_script("--reports", CASES / "missing_section")
    assert result.returncode == 1
    assert "FIGURE" not in result.stdout


def test_unparsed_line_fails():
    result = run_script("--reports", CASES / "unparsed_line")
    assert result.returncode == 1
    assert "unparsed report line: Clock" in result.stdout
    assert "FIGURE" not in result.stdout


def test_missing_report_fails():
    result = run_script("--reports", CASES)
    assert result.returncode == 1
    assert "workload.rpt is missing" in result.stdout


def test_missing_database_fails(tmp_path):
    result = run_script(tmp_path / "10_final.odb", "--work", tmp_path / "work")
    assert result.returncode == 1
    assert "10_final.odb is missing" in result.stdout
    assert result.stdout.rstrip().endswith("POWER FAIL")


def test_hash_codes_are_renamed(tmp_path):
    vcd = tmp_path / "window.vcd"
    vcd.write_text("$var real 64 #b( RESET_MINIMUM_NS $end\n$var wire 1 ~#b( taken $end\n"
                   "$var wire 4 #a bus [3:0] $end\n$var wire 1 ! clk $end\n$enddefinitions $end\n"
                   "#100\nr160 #b(\n1~#b(\nb0101 #a\n0#a\n1!\n#200\n")
    assert power_ratio.rename_hash_codes(vcd) == 2
    lines = vcd.read_text().splitlines()
    assert lines[0] == "$var real 64 ~~#b( RESET_MINIMUM_NS $end"
    assert lines[1] == "$var wire 1 ~#b( taken $end"
    assert lines[2] == "$var wire 4 ~#a bus [3:0] $end"
    assert lines[5:] == ["#100", "r160 ~~#b(", "1~#b(", "b0101 ~#a", "0~#a", "1!", "#200"]
    assert power_ratio.rename_hash_codes(vcd) == 0
