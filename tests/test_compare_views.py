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
    sdc = compare_views.wrapper_sdc(statements(), ARRIVALS, model_edges=False, derated=True)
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

    sdc = compare_views.wrapper_sdc(statements(), ARRIVALS, model_edges=True, derated=False)
    assert "set_timing_derate" not in sdc
    assert "set_driving_cell" not in sdc


def test_model_edges_leave_the_edges_out_of_the_wrapper():
    edges = statements() + ["set_input_transition -rise -max 0.058815 [get_ports {clk}]"]
    assert "set_input_transition" not in compare_views.wrapper_sdc(edges, ARRIVALS, model_edges=True, derated=True)
    assert "set_input_transition" in compare_views.wrapper_sdc(edges, ARRIVALS, model_edges=False, derated=True)


def test_missing_reference_arrival_stops():
    with pytest.raises(KeyError):
        compare_views.wrapper_sdc(statements(), {}, model_edges=False, derated=True)


def slacks(**changes):
    figures = {(side, timing, kind): (3.397, 3.397) if side == "max" else (0.895, 0.895)
               for timing, kind, _ in compare_views.COMPARISONS for side in ("max", "min")}
    for key, value in changes.items():
        side, timing, kind = key.split("_", 2)
        figures[side, timing, kind.replace("_", " ")] = value
    return figures


def test_close_slacks_pass():
    close = slacks(max_derated_model=(3.397, 3.360), min_nominal_nominal_model=(0.895, 0.903))
    assert compare_views.slack_failures("slow ADC in", close, 60.0, 10.0) == []


def test_optimistic_model_fails():
    optimistic = slacks(min_derated_model=(0.455, 0.699))
    failures = compare_views.slack_failures("slow link in", optimistic, 60.0, 10.0)
    assert failures == ["slow link in min: block 0.455 ns, model 0.699 ns, both with derates, optimistic"]

    slightly = slacks(max_nominal_model=(7.115, 7.131))
    failures = compare_views.slack_failures("slow rst_n in", slightly, 60.0, 10.0)
    assert failures == ["slow rst_n in max: block 7.115 ns, model 7.131 ns, both without derates, optimistic"]


def test_derated_model_is_held_to_optimism_alone_without_derates():
    pessimistic = slacks(min_nominal_model=(0.758, 0.520))
    assert compare_views.slack_failures("slow link in", pessimistic, 60.0, 10.0) == []

    pessimistic = slacks(min_derated_model=(0.758, 0.520))
    failures = compare_views.slack_failures("slow link in", pessimistic, 60.0, 10.0)
    assert failures == ["slow link in min: block 0.758 ns, model 0.520 ns, both with derates"]


def test_slack_gap_over_tolerance_fails():
    wrong_corner = slacks(max_nominal_nominal_model=(3.397, 2.582), min_nominal_nominal_model=(0.895, 1.924))
    failures = compare_views.slack_failures("slow ADC in", wrong_corner, 60.0, 10.0)
    assert len(failures) == 2
    assert failures[0] == "slow ADC in max: block 3.397 ns, nominal model 2.582 ns, both without derates"
    assert failures[1].endswith("nominal model 1.924 ns, both without derates, optimistic")

    one_side = slacks(max_derated_model=(3.397, None), min_derated_model=(None, None))
    assert compare_views.slack_failures("slow ADC in", one_side, 60.0, 10.0) == [
        "slow ADC in max: a path on one side only, model, both with derates"]


def test_resets_are_compared_port_by_port():
    groups = {name: ports for name, direction, ports in compare_views.GROUPS if direction == "in"}
    assert groups["rst_n"] == "rst_n"
    assert groups["presetn"] == "presetn"


def test_wrapper_verilog_buses():
    pins = compare_views.model_pins(CASES / "model.lib")
    verilog = compare_views.wrapper_verilog(pins)
    assert "  input [1:0] adc_data" in verilog
    assert "  output link_valid" in verilog
    assert "sinu_tsp u_block (" in verilog


def test_clock_tree_arcs_off_the_registers_fail():
    block = {"min": 1.857, "max": 2.489}
    assert compare_views.tree_failures("slow clk", block, {"min": 1.857, "max": 2.489}, 60.0) == []

    failures = compare_views.tree_failures("slow clk", block, {"min": 1.857, "max": 2.229}, 60.0)
    assert failures == ["slow clk tree max: block's latest register 2.489 ns, model 2.229 ns, both without derates"]

    failures = compare_views.tree_failures("slow clk", block, {"max": 2.489}, 60.0)
    assert failures == ["slow clk tree min: no min_clock_tree_path arc in the model"]


def test_slacks_are_read_below_the_optimism_limit(tmp_path):
    script = compare_views.groups_tcl(tmp_path, "derated")
    assert "report_checks" not in script
    assert "%.9e" in script and "[$path_end slack]" in script
    report = tmp_path / "slacks.json"
    report.write_text('{"checks": [{"slack": 1.018685047e-08}, {"slack": 1.018203122e-08}]}')
    assert compare_views.worst_slack(report) == pytest.approx(10.18203122)
    slacks = {(side, timing, kind): (None, None) for timing, kind, _ in compare_views.COMPARISONS
              for side in ("max", "min")}
    slacks["max", "nominal", "nominal model"] = (10.18203, 10.18685)
    assert compare_views.slack_failures("slow APB in", slacks, 60.0, 10.0) == []
    slacks["max", "nominal", "nominal model"] = (10.18203, 10.19300)
    assert len(compare_views.slack_failures("slow APB in", slacks, 60.0, 10.0)) == 1
