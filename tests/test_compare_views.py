import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "views"
sys.path.insert(0, str(ROOT / "scripts"))

import compare_views  # noqa: E402

ARRIVALS = {"u_channel.sample[0]_reg/CLK": {"min": 2.5, "max": 2.8}}


def statements():
    return compare_views.sdc_statements(CASES / "block.sdc")


def test_model_figures():
    pins = compare_views.model_pins(CASES / "model.lib")
    assert set(pins) == {"clk", "link_valid", "rst_n", "adc_data[1]", "adc_data[0]"}
    assert pins["adc_data[0]"]["direction"] == "input"

    setup, hold, output = compare_views.model_figures(pins, {}, "in", "adc_data*")
    assert setup == pytest.approx(-1.2)
    assert hold == pytest.approx(1.7)
    assert output is None

    loads = {"link_valid": 0.02}
    _, _, output = compare_views.model_figures(pins, loads, "out", "link_valid")
    assert output == pytest.approx(3.0 + 0.4 * (0.02 - 0.001) / (0.0468 - 0.001))

    assert compare_views.clock_tree(pins, "clk") == {"min": 1.5, "max": 2.5}


def test_wrapper_shifts_budgets_by_the_reference_arrival():
    sdc = compare_views.wrapper_sdc(statements(), ARRIVALS, ideal_edges=False, derated=True)
    assert "set_input_delay 2.6000 " not in sdc
    assert "set_input_delay 5.4000 -clock [get_clocks {clk}] -max -add_delay [get_ports {adc_data[0]}]" in sdc
    assert "set_input_delay 2.5000 -clock [get_clocks {clk}] -min" in sdc
    assert "set_output_delay 0.9500 -clock [get_clocks {clk}] -max" in sdc
    assert "set_output_delay -2.5000 -clock [get_clocks {clk}] -min" in sdc
    assert "reference_pin" not in sdc
    assert "get_cells" not in sdc
    assert "-from [list [get_ports {rst_n}]] 7.5000" in sdc
    assert "set_propagated_clock" in sdc
    assert "set_timing_derate -late 1.0500" in sdc
    assert "set_driving_cell" in sdc

    sdc = compare_views.wrapper_sdc(statements(), ARRIVALS, ideal_edges=True, derated=False)
    assert "set_timing_derate" not in sdc
    assert "set_driving_cell" not in sdc


def test_missing_reference_arrival_stops():
    with pytest.raises(KeyError):
        compare_views.wrapper_sdc(statements(), {}, ideal_edges=False, derated=True)


def test_slack_gap_over_tolerance_fails():
    close = {("max", "nominal"): (3.397, 3.360), ("min", "nominal"): (0.895, 0.926)}
    assert compare_views.slack_failures("slow ADC in", close, 60.0) == []

    wrong_corner = {("max", "nominal"): (3.397, 2.582), ("min", "nominal"): (0.895, 1.924)}
    failures = compare_views.slack_failures("slow ADC in", wrong_corner, 60.0)
    assert len(failures) == 2
    assert failures[0].startswith("slow ADC in max: block 3.397 ns, model 2.582 ns")

    one_side = {("max", "nominal"): (3.397, None), ("min", "nominal"): (None, None)}
    assert compare_views.slack_failures("slow ADC in", one_side, 60.0) == ["slow ADC in max: a path on one side only"]


def test_wrapper_verilog_buses():
    pins = compare_views.model_pins(CASES / "model.lib")
    verilog = compare_views.wrapper_verilog(pins)
    assert "  input [1:0] adc_data" in verilog
    assert "  output link_valid" in verilog
    assert "sinu_tsp u_block (" in verilog
