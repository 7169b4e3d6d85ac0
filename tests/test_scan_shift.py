import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import scan_shift  # noqa: E402

LENGTHS = [3, 2, 4, 1, 2, 2, 2, 3]
PATTERN = random.Random(1)


def shift_output(lengths, cycles, delays=None):
    delays = delays or lengths
    inputs = [[PATTERN.randint(0, 1) for _ in range(cycles)] for _ in lengths]
    lines = []
    for cycle in range(cycles):
        scan_in = "".join(str(inputs[chain][cycle]) for chain in reversed(range(len(lengths))))
        scan_out = "".join(str(inputs[chain][cycle - delays[chain]]) if cycle >= delays[chain] else "0"
                           for chain in reversed(range(len(lengths))))
        lines.append(f"SHIFT {cycle} {scan_in} {scan_out}")
    return lines + ["SHIFT DONE", "- tb/scan_shift_tb.sv:41: Verilog $finish"]


def chain_plan(lengths):
    return {chain: ("pclk" if chain == 7 else "clk", length) for chain, length in enumerate(lengths)}


def test_matching_shift_passes():
    lines = shift_output(LENGTHS, 4 + scan_shift.CHECKED_BITS)
    assert scan_shift.check_output(lines, chain_plan(LENGTHS)) == []


def test_short_chain_fails():
    delays = list(LENGTHS)
    delays[2] -= 1
    lines = shift_output(LENGTHS, 4 + scan_shift.CHECKED_BITS, delays)
    assert scan_shift.check_output(lines, chain_plan(LENGTHS)) == [
        "chain 2 (clk): input seen after 3 clocks, length 4"]


@pytest.mark.parametrize("change, message", [
    (lambda lines: lines[:5] + ["%Warning: something"] + lines[5:], "unparsed line: %Warning: something"),
    (lambda lines: lines[:-2], "the simulation stopped before its last shift"),
    (lambda lines: lines[:3] + lines[4:], "sample 4 out of order"),
    (lambda lines: lines[:60], "chain 2: 60 shifts leave 56 bits to check"),
])
def test_broken_output_fails(change, message):
    lines = change(shift_output(LENGTHS, 4 + scan_shift.CHECKED_BITS))
    assert message in scan_shift.check_output(lines, chain_plan(LENGTHS))


@pytest.mark.parametrize("function, expression", [
    ("!(A*B)", "~((A & B))"),
    ("(SCE*SCD)+(SCE'*D)", "(((SCE & SCD)) | ((~SCE & D)))"),
    ("!(A+!B_N)", "~((A | ~B_N))"),
    ("CLK * int_GATE", "(CLK & int_GATE)"),
    ("0", "1'b0"),
])
def test_liberty_functions(function, expression):
    assert scan_shift.verilog_expression(function) == expression


def small_netlist(lengths):
    """A netlist written the way OpenROAD writes one, with a clock gate, a buffer in a chain and pclk."""
    scan_in = [f"\\scan_in[{chain}] " for chain in range(len(lengths))]
    scan_out = [f"\\scan_out[{chain}] " for chain in range(len(lengths))]
    inputs = ["clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "\\adc_data[0] "] + scan_in
    lines = [f"module sinu_tsp ({', '.join(scan_out + inputs)});"]
    lines += [f" output {port};" for port in scan_out] + [f" input {port};" for port in inputs]
    lines.append(" sg13g2_slgcp_1 gate (.CLK(clk), .GATE(\\adc_data[0] ), .SCE(scan_en), .GCLK(gated_clk));")
    for chain, length in enumerate(lengths):
        clock = {1: "gated_clk", 7: "pclk"}.get(chain, "clk")
        previous = scan_in[chain]
        for stage in range(length):
            output = scan_out[chain] if stage == length - 1 else f"\\chain{chain}.q[{stage}] "
            if chain == 2 and stage == 1:
                lines.append(f" sg13g2_buf_1 hold{chain} (.A({previous}), .X(hold_net{chain}));")
                previous = f"hold_net{chain}"
            lines.append(f" sg13g2_sdfrbpq_1 \\chain{chain}.flop[{stage}]_reg  (.Q({output}),\n"
                         f"    .CLK({clock}),\n    .RESET_B(rst_n),\n    .SCD({previous}),\n"
                         f"    .D(\\adc_data[0] ),\n    .SCE(scan_en));")
            previous = output
    return "\n".join(lines + ["endmodule", ""])


def test_small_netlist_shifts_and_cut_is_caught(tmp_path):
    netlist = tmp_path / "netlist.v"
    netlist.write_text(small_netlist(LENGTHS))
    chains = tmp_path / "chains.txt"
    chains.write_text("chain clock length wire_um first, last\n" + "".join(
        f"{chain} {'pclk' if chain == 7 else 'clk'} {length} 0 a, b\n" for chain, length in enumerate(LENGTHS)))
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "scan_shift.py"), str(netlist), "--chains", str(chains),
         "--work", str(tmp_path / "work"), "--cut-stage"], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan shift" in result.stdout and ": PASS" in result.stdout
    assert "expected chain 0 (clk): input seen after 2 clocks, length 3" in result.stdout
    assert "chain0.flop[0]_reg cut out: caught" in result.stdout
