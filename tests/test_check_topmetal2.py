import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
TOPMETAL1 = 126
TOPMETAL2 = 134


def kit_layer_map():
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.map"


def write_block(path, layers):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    strap = layout.create_cell("strap")
    for layer, datatype in layers:
        strap.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, 4000, 100000))
    top.insert(db.CellInstArray(strap.cell_index(), db.Trans(db.Point(20000, 0))))
    layout.write(str(path))
    return path


def check(gds, layer_map):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_topmetal2.py"), str(gds), "--layer-map", str(layer_map)],
        capture_output=True, text=True, cwd=ROOT)


def test_topmetal1_straps_pass(tmp_path):
    gds = write_block(tmp_path / "clean.gds", [(TOPMETAL1, 0), (TOPMETAL1, 2)])
    result = check(gds, kit_layer_map())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "TOPMETAL2 PASS: block has no shape on GDS layer 134" in result.stdout


def test_topmetal2_strap_in_a_subcell_fails(tmp_path):
    gds = write_block(tmp_path / "strap.gds", [(TOPMETAL1, 0), (TOPMETAL2, 0), (TOPMETAL2, 22)])
    result = check(gds, kit_layer_map())
    assert result.returncode == 1, result.stdout + result.stderr
    assert "134/0 in strap at (20,0;24,100)" in result.stdout
    assert "TOPMETAL2 FAIL: block has 2 shapes on GDS layer 134 (1 on 134/0, 1 on 134/22)" in result.stdout


def test_map_without_topmetal2_stops_the_check(tmp_path):
    layer_map = tmp_path / "partial.map"
    layer_map.write_text("TopMetal1        NET,SPNET,PIN,LEFPIN,VIA     126                0\n")
    gds = write_block(tmp_path / "clean.gds", [(TOPMETAL1, 0)])
    result = check(gds, layer_map)
    assert result.returncode == 1
    assert "maps no TopMetal2 layer" in result.stdout


def test_missing_gds_fails(tmp_path):
    result = check(tmp_path / "missing.gds", kit_layer_map())
    assert result.returncode == 1
    assert "TOPMETAL2 FAIL" in result.stdout
