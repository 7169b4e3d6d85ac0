import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "strap_currents"


def run(folder):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "strap_currents.py"), str(folder),
         "--sources", str(folder / "sources.toml")],
        capture_output=True, text=True, cwd=ROOT)


def copy_case(tmp_path):
    folder = tmp_path / "ir"
    shutil.copytree(CASE, folder)
    return folder


def test_feed_points_summed_by_strap():
    result = run(CASE)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = [line.split() for line in result.stdout.splitlines()]
    assert ["VDD", "25", "um", "2", "7.00", "mA", "4000", "uA", "at", "x", "=", "20.00", "um"] in lines
    assert ["VDD", "125", "um", "1", "2.00", "mA", "2000", "uA", "at", "x", "=", "10.00", "um"] in lines
    assert ["VSS", "75", "um", "1", "2.00", "mA", "2000", "uA", "at", "x", "=", "15.00", "um"] in lines
    assert "VDD: 3 feed points, 9.00 mA, mean 3000.0 uA per feed point" in result.stdout


def test_worst_drop_names_a_cell_before_a_filler():
    result = run(CASE)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "VDD  1.000 mV, 0.083%  ``cell_a`` at (12.50, 50.40)" in result.stdout
    assert "VSS  0.800 mV, 0.067%  ``cell_c`` at (15.00, 90.00)" in result.stdout


def test_missing_file_fails(tmp_path):
    folder = copy_case(tmp_path)
    (folder / "VSS.voltage.csv").unlink()
    result = run(folder)
    assert result.returncode != 0
    assert "VSS.voltage.csv is missing" in result.stderr


def test_unparsed_current_fails(tmp_path):
    folder = copy_case(tmp_path)
    path = folder / "VDD.current.csv"
    path.write_text(path.read_text().replace("3.000e-03", "3.000e-0x", 1))
    result = run(folder)
    assert result.returncode != 0
    assert "'3.000e-0x' is not a number" in result.stderr


def test_short_row_fails(tmp_path):
    folder = copy_case(tmp_path)
    path = folder / "VSS.current.csv"
    path.write_text(path.read_text() + "TopMetal1,15.0000,75.0000\n")
    result = run(folder)
    assert result.returncode != 0
    assert "3 fields, expected 7" in result.stderr


def test_unbalanced_feed_fails(tmp_path):
    folder = copy_case(tmp_path)
    path = folder / "VDD.log"
    path.write_text(path.read_text().replace("1.08e-02 W", "1.20e-02 W"))
    result = run(folder)
    assert result.returncode != 0
    assert "VDD: feed points carry 9.000 mA, the analysis 10.000 mA" in result.stderr


def test_feed_point_away_from_the_grid_fails(tmp_path):
    folder = copy_case(tmp_path)
    path = folder / "sources.toml"
    path.write_text(path.read_text().replace('["TopMetal1", 15.000, 75.000]', '["TopMetal1", 15.000, 40.000]'))
    result = run(folder)
    assert result.returncode != 0
    assert "nearest TopMetal1 node to (15.0, 40.0) is 35.00 um away" in result.stderr
