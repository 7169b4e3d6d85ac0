#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tb" / "scan_shift_tb.sv"
BENCH_PORTS = {"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in", "scan_out"}
CHAIN_COUNT = 8
CHECKED_BITS = 128

PDK_ROOT = os.environ.get("PDK_ROOT", "")
FLOW_HOME = os.environ.get("FLOW_HOME", "")
STDCELL_LIBERTY = Path(FLOW_HOME, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_VERILOG = Path(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
MODELS = [
    ROOT / "tb" / "models" / "sg13g2_slgcp_1.v",
    SRAM_VERILOG / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    SRAM_VERILOG / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    SRAM_VERILOG / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
]

SAMPLE_LINE = re.compile(r"SHIFT (\d+) ([01xz]{8}) ([01xz]{8})")
DONE_LINE = "SHIFT DONE"
FINISH_LINE = re.compile(r"- \S+:\d+: Verilog \$finish")


class NetlistError(Exception):
    pass


# liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+!\'*^&|]+|[(){}:;,]', text)


def liberty_groups(tokens):
    """Nested (kind, arguments, attributes, children) tuples of a Liberty file."""
    stack = [("root", [], {}, [])]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            group = stack.pop()
            stack[-1][3].append(group)
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1][2][token] = tokens[position + 2].strip('"')
            position += 4 if tokens[position + 3] == ";" else 3
            continue
        if following == "(":
            close = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            if tokens[close + 1] == "{":
                stack.append((token, arguments, {}, []))
                position = close + 2
            else:
                position = close + 2 if tokens[close + 1] == ";" else close + 1
            continue
        position += 1
    return stack[0]


def liberty_cells(path):
    root = liberty_groups(liberty_tokens(Path(path).read_text()))
    library = root[3][0]
    return {cell[1][0]: cell for cell in library[3] if cell[0] == "cell"}


def is_scan_flop(cell):
    return any(group[0] == "pin" and group[1] == ["SCD"] for group in cell[3])


def verilog_expression(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            take()
            value = f"({inner})"
        elif token == "!":
            value = f"~{primary()}"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    return disjunction()


def cell_model(cell):
    name = cell[1][0]
    pins = [group for group in cell[3] if group[0] == "pin"]
    flops = [group for group in cell[3] if group[0] == "ff"]
    others = [group[0] for group in cell[3] if group[0] in ("latch", "statetable")]
    if others:
        raise NetlistError(f"{name} needs a model of its own, since it has a {others[0]}")
    lines = [f"module {name} ({', '.join(pin[1][0] for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin[2].get('direction', 'input')} {pin[1][0]};")
    for flop in flops:
        state, inverse = flop[1]
        attributes = flop[2]
        if "preset" in attributes:
            raise NetlistError(f"{name} has a preset, which the generated models leave out")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire clock = {verilog_expression(attributes['clocked_on'])};")
        if "clear" in attributes:
            lines.append(f"  wire clear = {verilog_expression(attributes['clear'])};")
            lines.append("  always @(posedge clock or posedge clear)")
            lines.append(f"    if (clear) {state} <= 1'b0;")
            lines.append(f"    else {state} <= {verilog_expression(attributes['next_state'])};")
        else:
            lines.append("  always @(posedge clock)")
            lines.append(f"    {state} <= {verilog_expression(attributes['next_state'])};")
    for pin in pins:
        if "function" in pin[2]:
            lines.append(f"  assign {pin[1][0]} = {verilog_expression(pin[2]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# netlist

def plain_name(name):
    return name.lstrip("\\").strip()


def netlist_instances(text):
    body = re.search(r"\);\s*(.*)endmodule", text, flags=re.S).group(1)
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", flags=re.M | re.S)
    for match in pattern.finditer(body):
        if match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3)))
        yield match.group(1), match.group(2), {pin: net.strip() for pin, net in pins.items()}


def netlist_ports(text):
    pattern = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", flags=re.M)
    return [(match.group(1), match.group(2), plain_name(match.group(3))) for match in pattern.finditer(text)]


def top_name(text):
    return re.search(r"^\s*module\s+(\\\S+|\w+)", text, flags=re.M).group(1)


def wrapper(text):
    """A module with the bench's ports around the netlist, with every other input held low."""
    connections = []
    for direction, width, name in netlist_ports(text):
        base = re.sub(r"\[\d+\]$", "", name)
        if base in BENCH_PORTS:
            target = name
        elif direction == "input":
            target = "'0" if width else "1'b0"
        else:
            target = ""
        port = f"\\{name} " if "[" in name else name
        connections.append(f"    .{port}({target})")
    return (
        "module scan_shift_dut (\n"
        "  input clk, input pclk, input rst_n, input presetn, input scan_en, input test_mode,\n"
        f"  input [{CHAIN_COUNT - 1}:0] scan_in, output [{CHAIN_COUNT - 1}:0] scan_out\n);\n"
        f"  {top_name(text)} netlist (\n" + ",\n".join(connections) + "\n  );\nendmodule\n"
    )


def cut_stage(text, scan_cells):
    """Copy of the netlist in which one flop is taken out of its chain, so that chain is one shorter."""
    instances = list(netlist_instances(text))
    drivers = {pins["Q"]: name for master, name, pins in instances if master in scan_cells}
    scan_data = {name: pins["SCD"] for master, name, pins in instances if master in scan_cells}
    for master, name, pins in instances:
        if master in scan_cells and pins["SCD"] in drivers:
            bypassed = drivers[pins["SCD"]]
            start = text.index(f"{master} {name} ")
            end = text.index(");", start)
            statement = re.sub(r"\.SCD\([^)]*\)", lambda _: f".SCD({scan_data[bypassed]} )", text[start:end])
            return text[:start] + statement + text[end:], plain_name(bypassed)
    raise NetlistError("no flop takes its scan data straight from another flop")


# chain plan

def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        chains[int(fields[0])] = (fields[1], int(fields[2]))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise NetlistError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    return chains


# simulation

def build(netlist, work, threads):
    text = netlist.read_text()
    cells = liberty_cells(STDCELL_LIBERTY)
    modelled = set()
    for model in MODELS:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(), flags=re.M))
    masters = {master for master, _, _ in netlist_instances(text)}
    missing = sorted(masters - modelled - set(cells))
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")
    work.mkdir(parents=True, exist_ok=True)
    (work / "cells.v").write_text("".join(cell_model(cells[name]) for name in sorted(masters - modelled)))
    (work / "dut.v").write_text(wrapper(text))
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
        "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "--top-module", "scan_shift_tb",
        "-o", "scan_shift", "--Mdir", str(work / "obj"), "-j", str(threads),
        str(work / "cells.v"), *map(str, MODELS), str(netlist), str(work / "dut.v"), str(BENCH),
    ]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        raise NetlistError(f"verilator failed, see {work / 'build.log'}")
    scan_cells = {name for name in masters - modelled if is_scan_flop(cells[name])}
    flop_count = sum(1 for master, _, _ in netlist_instances(text) if master in scan_cells)
    return work / "obj" / "scan_shift", flop_count


def check_output(lines, chains):
    """Each failure as a line of text; none when every chain shows its input after exactly its length."""
    samples = []
    failures = []
    done = False
    for line in lines:
        line = line.rstrip("\n")
        match = SAMPLE_LINE.fullmatch(line)
        if match and not done:
            if int(match.group(1)) != len(samples):
                failures.append(f"sample {match.group(1)} out of order")
            samples.append((match.group(2)[::-1], match.group(3)[::-1]))
        elif line == DONE_LINE and not done:
            done = True
        elif not (done and FINISH_LINE.fullmatch(line)):
            failures.append(f"unparsed line: {line}")
    if not done:
        failures.append("the simulation stopped before its last shift")
    for chain, (clock, length) in sorted(chains.items()):
        inputs = [sample[0][chain] for sample in samples]
        outputs = [sample[1][chain] for sample in samples]
        checked = len(samples) - length
        if checked < CHECKED_BITS:
            failures.append(f"chain {chain}: {len(samples)} shifts leave {max(checked, 0)} bits to check")
            continue
        if outputs[length:] != inputs[:checked]:
            delays = [delay for delay in range(1, len(samples) - CHECKED_BITS + 1)
                      if outputs[delay:] == inputs[:len(samples) - delay]]
            seen = f"after {delays[0]} clocks" if delays else "at no delay"
            failures.append(f"chain {chain} ({clock}): input seen {seen}, length {length}")
    return failures


def simulate(binary, chains, timeout, seed):
    cycles = max(length for _, length in chains.values()) + CHECKED_BITS
    command = [str(binary), f"+cycles={cycles}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2",
               "+verilator+quiet"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return [f"time-out after {timeout} s"]
    failures = check_output(result.stdout.splitlines() + result.stderr.splitlines(), chains)
    if result.returncode:
        failures.append(f"simulator exit code {result.returncode}")
    return failures


def run(netlist, chains, work, threads, timeout, seed):
    binary, flop_count = build(netlist, work, threads)
    planned = sum(length for _, length in chains.values())
    failures = [] if planned == flop_count else [
        f"the chains hold {planned} flops and the netlist {flop_count} scan flops"]
    return failures + simulate(binary, chains, timeout, seed)


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=Path, help="chain list (default: reports/6_chains/chains.txt beside the netlist)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan_shift")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-stage", action="store_true",
                        help="also shift through a copy with one stage cut, which must fail")
    args = parser.parse_args()

    chains = {}
    try:
        chains = read_chains(args.chains or args.netlist.parent / "reports" / "6_chains" / "chains.txt")
        failures = run(args.netlist, chains, args.work / "netlist", args.threads, args.timeout, args.seed)
    except (NetlistError, OSError) as error:
        failures = [str(error)]
    for chain, (clock, length) in sorted(chains.items()):
        print(f"chain {chain} {clock} {length}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan shift {args.netlist}: {'FAIL' if failures else 'PASS'}")
    if failures or not args.cut_stage:
        return 1 if failures else 0

    # The copy must fail on exactly one chain, which now shows its input one clock early.
    cells = liberty_cells(STDCELL_LIBERTY)
    scan_cells = {name for name, cell in cells.items() if is_scan_flop(cell)}
    broken, bypassed = cut_stage(args.netlist.read_text(), scan_cells)
    copy = args.work / "cut" / "netlist.v"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(broken)
    failures = run(copy, chains, args.work / "cut", args.threads, args.timeout, args.seed)
    for failure in failures:
        print(f"expected {failure}")
    shortened = [re.fullmatch(r"chain \d+ \(\w+\): input seen after (\d+) clocks, length (\d+)", failure)
                 for failure in failures]
    caught = len(failures) == 1 and shortened[0] and int(shortened[0][1]) == int(shortened[0][2]) - 1
    print(f"scan shift with {bypassed} cut out: {'caught' if caught else 'NOT CAUGHT'}")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
