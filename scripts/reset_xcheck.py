#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/reset_xcheck_tb.v"
TOP = "reset_xcheck_tb"
MINIMUM_CLK_EDGES = 300

LINES = {
    "released": re.compile(r"XCHECK released time=\d+"),
    "unknown": re.compile(r"XCHECK unknown (\w+)=(\S+) time=(\d+) clock=(\w+)"),
    "apb": re.compile(r"XCHECK apb (read|write) address=[0-9a-f]{3} data=[0-9a-fxz]{8} error=[01xz] time=\d+", re.I),
    "apb_timeout": re.compile(r"XCHECK apb_timeout address=[0-9a-f]{3} time=(\d+)", re.I),
    "edges": re.compile(r"XCHECK edges clk=(\d+) pclk=(\d+) unknown=(\d+)"),
    "done": re.compile(r"XCHECK done"),
    "timeout": re.compile(r"XCHECK timeout time=(\d+)"),
    "finish": re.compile(r"\S+:\d+: \$finish called at \d+ \(\w+\)"),
}

# a tsp_reset_sync that never drives its output, to see the check fail
UNDRIVEN_RESET_SYNC = """module tsp_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);
endmodule
"""


def kit_models(rtl_files, folder):
    """Files that model the kit cells and macros which the RTL instantiates."""
    library = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    text = "\n".join(path.read_text() for path in rtl_files)
    cells = sorted(set(re.findall(r"^\s*(sg13g2_\w+)\s+(?:#\s*\(|\w+\s*\()", text, re.M)))
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\w+\s*\(", text, re.M)))

    # The kit's cell file as a whole has specify paths that Icarus refuses, so only the cells in use are taken.
    models = []
    if cells:
        cell_file = (library / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
        extract = []
        for cell in cells:
            found = re.search(rf"^module {cell}\b.*?^endmodule", cell_file, re.M | re.S)
            if not found:
                sys.exit(f"reset_xcheck: FAIL, cell {cell} not in the kit's Verilog models")
            extract.append(found[0])
        (folder / "kit_cells.v").write_text("`timescale 1ns/10ps\n" + "\n\n".join(extract) + "\n")
        models += [library / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", folder / "kit_cells.v"]
    if macros:
        models.append(library / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        models += [library / "sg13g2_sram" / "verilog" / f"{macro}.v" for macro in macros]
    return models


def compile_bench(args, folder):
    design = json.loads((ROOT / args.design).read_text())
    rtl_files = [ROOT / name for name in design["files"]]
    if args.inject:
        (folder / "tsp_reset_sync.sv").write_text(UNDRIVEN_RESET_SYNC)
        rtl_files = [folder / "tsp_reset_sync.sv" if path.name == "tsp_reset_sync.sv" else path for path in rtl_files]
    program = folder / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", TOP, "-o", str(program),
               *map(str, kit_models(rtl_files, folder)), *map(str, rtl_files), str(ROOT / BENCH)]
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"reset_xcheck: FAIL, Icarus did not finish compiling in {args.timeout} s")
    log = done.stdout + done.stderr
    (folder / "compile.log").write_text(log)

    # Icarus says "sorry" for constructs that it takes only in part
    for line in log.splitlines():
        if re.search(r"sorry|error", line, re.I) and "cannot be synthesized" not in line:
            print(f"reset_xcheck: icarus: {line.replace(str(ROOT) + '/', '')}")
    if done.returncode:
        sys.exit(f"reset_xcheck: FAIL, Icarus did not compile the design (exit {done.returncode})")
    return program


def run_bench(args, program, folder):
    try:
        done = subprocess.run(["vvp", "-n", str(program)], cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"reset_xcheck: FAIL, no verdict after {args.timeout} s")
    (folder / "simulation.log").write_text(done.stdout + done.stderr)
    return done.returncode, (done.stdout + done.stderr).splitlines()


def judge(returncode, lines):
    problems = []
    seen = {kind: [] for kind in LINES}
    strange = []
    for number, line in enumerate(lines, 1):
        kind = next((kind for kind, pattern in LINES.items() if pattern.fullmatch(line.strip())), None)
        if kind is None:
            strange.append(f"line {number} not understood: {line.strip()[:120]}")
        else:
            seen[kind].append(LINES[kind].fullmatch(line.strip()))

    problems += strange[:10]
    if len(strange) > 10:
        problems.append(f"{len(strange) - 10} more lines not understood")

    for match in seen["unknown"][:20]:
        problems.append(f"{match[1]} is {match[2]} at {match[3]} ps on a rising edge of {match[4]}")
    if len(seen["unknown"]) > 20:
        problems.append(f"{len(seen['unknown']) - 20} more unknown values")
    if seen["apb_timeout"]:
        problems.append(f"{len(seen['apb_timeout'])} APB transfers got no answer, the first by {seen['apb_timeout'][0][1]} ps")
    if seen["timeout"]:
        problems.append("the bench's watchdog ended the simulation")
    if returncode:
        problems.append(f"vvp exited with {returncode}")
    for kind in ("released", "edges", "done", "finish"):
        if len(seen[kind]) != 1:
            problems.append(f"expected one '{kind}' line, found {len(seen[kind])}")
    if not seen["apb"]:
        problems.append("no APB transfer completed")

    clk_edges = pclk_edges = 0
    if len(seen["edges"]) == 1:
        clk_edges, pclk_edges, counted = (int(value) for value in seen["edges"][0].groups())
        if counted != len(seen["unknown"]):
            problems.append(f"the bench counted {counted} unknown values but printed {len(seen['unknown'])}")
        if clk_edges < MINIMUM_CLK_EDGES or pclk_edges == 0:
            problems.append(f"only {clk_edges} clk and {pclk_edges} pclk edges were checked")
    return problems, clk_edges, pclk_edges, len(seen["apb"])


def main():
    parser = argparse.ArgumentParser(
        description="Four-state simulation of sinu_tsp in Icarus Verilog. Both resets are asserted and released, "
                    "then each alone during register traffic, and no control output (link_valid, apb_pready, "
                    "apb_pslverr, scan_out) may be unknown at a rising edge of clk or pclk. link_data counts only "
                    "while link_valid is high, and apb_prdata only in the last cycle of a read.")
    parser.add_argument("--design", default="design.json", help="source list, relative to the repository root")
    parser.add_argument("--build", default="build/reset_xcheck", help="work folder, relative to the repository root")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the compile and for the run")
    parser.add_argument("--inject", action="store_true",
                        help="replace tsp_reset_sync by a copy that never drives its output; the check must then fail")
    args = parser.parse_args()

    folder = ROOT / args.build / ("inject" if args.inject else "")
    folder.mkdir(parents=True, exist_ok=True)
    program = compile_bench(args, folder)
    returncode, lines = run_bench(args, program, folder)
    problems, clk_edges, pclk_edges, transfers = judge(returncode, lines)

    print(f"reset_xcheck: {clk_edges} clk and {pclk_edges} pclk edges checked, {transfers} APB transfers"
          + (", with the undriven tsp_reset_sync" if args.inject else ""))
    for problem in problems:
        print(f"reset_xcheck: {problem}")
    print(f"reset_xcheck: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
