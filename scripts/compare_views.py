#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
DESIGN = "sinu_tsp"
WRAPPER = "sinu_tsp_chip"
CORNERS = ["slow", "fast"]

# port groups: name, direction, ports
GROUPS = [
    ("ADC", "in", "adc_data*"),
    ("link", "in", "link_ready"),
    ("link", "out", "link_valid link_data*"),
    ("APB", "in", "apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*"),
    ("APB", "out", "apb_prdata* apb_pready apb_pslverr"),
    ("scan", "in", "scan_in*"),
    ("scan", "out", "scan_out*"),
    ("rst_n", "in", "rst_n"),
    ("presetn", "in", "presetn"),
]
CLOCKS = ["clk", "pclk"]
TIMINGS = ["derated", "nominal"]

# The model's constraints are scalars written at the edges that the SDC's drivers give at its inputs,
# while the block is timed with the drivers themselves, so the two never agree exactly. A wrong corner, a lost arc or another corner's
# clock-to-output, each several hundred picoseconds, still fails the tolerance. A model slack better than
# the block's by more than the optimism limit fails on its own, because the chip would then be told more
# than the block allows.
TOLERANCE_PS = 60.0
OPTIMISM_PS = 10.0

# The hand-off model carries the block's derates in its checks, so without derates it is pessimistic
# by design and is held to the optimism limit alone. The model as OpenSTA wrote it, before that step,
# is held to both limits without derates.
COMPARISONS = [
    ("derated", "model", ("optimism", "tolerance")),
    ("nominal", "model", ("optimism",)),
    ("nominal", "nominal model", ("optimism", "tolerance")),
]

BLOCK_TCL = """\
source flow/settings.tcl
set corner $::env(COMPARE_CORNER)
set work $::env(COMPARE_WORK)
read_liberty $stdcell_lib($corner)
foreach lib $macro_libs($corner) {
  read_liberty $lib
}
read_db $::env(COMPARE_ODB)
read_spef $::env(COMPARE_SPEF)
set ::clock_tree_built 1
if {$::env(COMPARE_EDGES) ne ""} {
  set ::timing_model_view 1
}
source constraints/func.sdc
if {$::env(COMPARE_EDGES) ne ""} {
  source $::env(COMPARE_EDGES)
}

# The wrapper takes the constraints as this session placed them, because the reference pins of the
# port budgets are chosen again at every corner.
write_sdc -no_timestamp $work/block.sdc
set file [open $work/block.sdc r]
set names {}
foreach {match name} [regexp -all -inline {reference_pin \\[get_pins \\{([^\\}]*)\\}} [read $file]] {
  dict set names $name 1
}
close $file

# clock arrivals
proc report_arrivals {file timing names} {
  foreach clock {CLOCKS} {
    puts $file "$timing mean $clock [mean_clock_arrival $clock]"
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_min_rise]
      if {$arrival ne ""} {
        lappend early $arrival
        lappend late [get_property $pin arrival_max_rise]
      }
    }
    puts $file "$timing tree $clock [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]"
  }
  foreach name [dict keys $names] {
    set vertex [lindex [[get_pins $name] vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\\S+ \\S+ \\S+ (\\S+) \\^ \\(clock prop\\)} [$path tag] -> clock]} continue
        puts $file "$timing reference $clock $name $side [sta::time_sta_ui [$path arrival]]"
      }
      $paths finish
    }
  }
}

# The block is timed once as the sign-off does and once without derates. The chip's own derates act on
# the model's clock-to-output arcs alone, while its checks already carry the block's derates.
set file [open $work/arrivals.txt w]
report_arrivals $file derated $names
source $work/groups_derated.tcl
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_arrivals $file nominal $names
source $work/groups_nominal.tcl
close $file
"""

MODEL_TCL = """\
source flow/settings.tcl
set corner $::env(COMPARE_CORNER)
set work $::env(COMPARE_WORK)
read_lef $tech_lef
read_lef $stdcell_lef
read_lef $::env(COMPARE_LEF)
read_liberty $stdcell_lib($corner)
read_liberty $::env(COMPARE_MODEL)
read_verilog $work/wrapper.v
link_design {WRAPPER}
source $work/wrapper_$::env(COMPARE_TIMING).sdc
source $work/groups_$::env(COMPARE_TIMING).tcl
"""


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"kind": "root", "args": [], "attrs": {}, "children": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2].strip('"')
            stack[-1]["attrs"][token] = value
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if following == "(":
            close = tokens.index(")", index)
            args = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = {"kind": token, "args": args, "attrs": {}, "children": []}
                stack[-1]["children"].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1]["attrs"][token] = args
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        index += 1
    return root


def numbers(values):
    return [float(item) for item in ",".join(values).split(",") if item.strip()]


def model_pins(path):
    cell = None
    for group in liberty_groups(Path(path).read_text())["children"]:
        cell = next(child for child in group["children"] if child["kind"] == "cell")
    pins = {}

    def visit(group, bus_direction=None):
        for child in group["children"]:
            if child["kind"] == "bus":
                visit(child, child["attrs"].get("direction"))
            elif child["kind"] == "pin":
                pins[child["args"][0]] = {
                    "direction": child["attrs"].get("direction", bus_direction),
                    "timing": [arc for arc in child["children"] if arc["kind"] == "timing"],
                }

    visit(cell)
    return pins


def arc_value(arc, load):
    worst = None
    for table in arc["children"]:
        if table["kind"] not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            continue
        values = numbers(table["attrs"]["values"])
        if "index_1" in table["attrs"]:
            index = numbers(table["attrs"]["index_1"])
            value = interpolate(index, values, load)
        else:
            value = values[0]
        worst = value if worst is None else max(worst, value)
    return worst


def interpolate(index, values, point):
    if point <= index[0]:
        low = 0
    elif point >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position, item in enumerate(index) if item <= point)
        low = min(low, len(index) - 2)
    share = (point - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def port_matches(port, patterns):
    base = port.split("[")[0]
    for pattern in patterns.split():
        if pattern.endswith("*") and port.startswith(pattern[:-1]):
            return True
        if pattern in (port, base):
            return True
    return False


def sdc_statements(path):
    statements = []
    current = ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        statements.append(current + line)
        current = ""
    return statements


REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\] ")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) ([-0-9.]+) (.*)$")


def reference_pins(statements):
    return sorted({match.group(1) for line in statements for match in REFERENCE.finditer(line)})


def wrapper_sdc(statements, arrivals, model_edges, derated):
    lines = []
    for line in statements:
        delay = DELAY.match(line)
        if delay:
            command, value, rest = delay.groups()
            reference = REFERENCE.search(rest)
            if reference:
                side = "max" if " -max " in rest else "min"
                shift = arrivals[reference.group(1)][side]
                shift = shift if command == "set_input_delay" else -shift
                value = f"{float(value) + shift:.4f}"
                rest = REFERENCE.sub("", rest)
            lines.append(f"{command} {value} {rest}")
            continue
        if "get_cells" in line or "get_pins" in line:
            continue
        if line.startswith("current_design") or (line.startswith("set_timing_derate") and not derated):
            continue
        if model_edges and (line.startswith("set_driving_cell") or line.startswith("set_input_transition")):
            continue
        lines.append(line)
    return "\n".join(lines) + "\n"


def wrapper_verilog(ports):
    buses = {}
    for name, info in ports.items():
        base, _, bit = name.partition("[")
        width = int(bit.rstrip("]")) + 1 if bit else 0
        direction = "input" if info["direction"] == "input" else "output"
        known = buses.get(base, (direction, 0))
        buses[base] = (direction, max(known[1], width))
    declarations = []
    connections = []
    for base, (direction, width) in buses.items():
        size = f" [{width - 1}:0]" if width else ""
        declarations.append(f"  {direction}{size} {base}")
        connections.append(f"    .{base}({base})")
    return (f"module {WRAPPER} (\n" + ",\n".join(declarations) + "\n);\n"
            f"  {DESIGN} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


# report_checks prints four significant digits, 10 ps on the APB's 10 ns slacks, which is the optimism
# limit itself, so each worst slack is written at full precision from its path end.
SLACK_PROC = """proc write_slacks {file path_ends} {
  set out [open $file w]
  set checks [lmap path_end $path_ends {format {{"slack": %.9e}} [$path_end slack]}]
  puts $out "{\\"checks\\": \\[[join $checks {, }]\\]}"
  close $out
}
"""


def groups_tcl(work, timing):
    lines = [SLACK_PROC]
    for name, direction, ports in GROUPS:
        option = "-from" if direction == "in" else "-to"
        for side in ("max", "min"):
            report = f"{work}/{name}_{direction}_{side}_{timing}.json"
            lines.append(f"write_slacks {report} [find_timing_paths {option} [get_ports {{{ports}}}] "
                         f"-path_delay {side}]")
    return "\n".join(lines) + "\n"


def run_session(tool, script, work, environment, threads):
    work.mkdir(parents=True, exist_ok=True)
    tcl = work / "session.tcl"
    tcl.write_text(script)
    log = work / "session.log"
    command = [tool, "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(tcl)]
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=REPOSITORY, env={**os.environ, **environment},
                                stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^(\[ERROR|Error)", text, re.M):
        tail = "\n".join(text.splitlines()[-5:])
        sys.exit(f"openroad session in {work} failed (exit {result.returncode}):\n{tail}")


def worst_slack(path):
    checks = json.loads(Path(path).read_text())["checks"]
    if not checks:
        return None
    return min(check["slack"] for check in checks) * 1e9


def model_figures(pins, loads, direction, ports):
    setup = hold = output = None
    for name, info in pins.items():
        if not port_matches(name, ports):
            continue
        for arc in info["timing"]:
            kind = arc["attrs"].get("timing_type")
            value = arc_value(arc, loads.get(name, 0.0))
            if kind == "setup_rising":
                setup = value if setup is None else max(setup, value)
            elif kind == "hold_rising":
                hold = value if hold is None else max(hold, value)
            elif kind == "rising_edge":
                output = value if output is None else max(output, value)
    return setup, hold, output


def clock_tree(pins, clock):
    found = {}
    for arc in pins[clock]["timing"]:
        kind = arc["attrs"].get("timing_type", "")
        if kind.endswith("clock_tree_path"):
            table = next(child for child in arc["children"] if child["kind"] == "cell_rise")
            found[kind.split("_")[0]] = numbers(table["attrs"]["values"])[0]
    return found


def tree_failures(label, block, model, tolerance_ps):
    failures = []
    for side, register in (("min", "earliest"), ("max", "latest")):
        if side not in model:
            failures.append(f"{label} tree {side}: no {side}_clock_tree_path arc in the model")
        elif abs(model[side] - block[side]) * 1000 > tolerance_ps:
            failures.append(f"{label} tree {side}: block's {register} register {block[side]:.3f} ns, "
                            f"model {model[side]:.3f} ns, both without derates")
    return failures


def slack_failures(label, slacks, tolerance_ps, optimism_ps):
    failures = []
    for timing, kind, rules in COMPARISONS:
        condition = "both with derates" if timing == "derated" else "both without derates"
        for side in ("max", "min"):
            block, model = slacks[side, timing, kind]
            if block is None and model is None:
                continue
            if block is None or model is None:
                failures.append(f"{label} {side}: a path on one side only, {kind}, {condition}")
                continue
            gap_ps = (model - block) * 1000
            figures = f"{label} {side}: block {block:.3f} ns, {kind} {model:.3f} ns, {condition}"
            if "optimism" in rules and gap_ps > optimism_ps:
                failures.append(f"{figures}, optimistic")
            elif "tolerance" in rules and abs(gap_ps) > tolerance_ps:
                failures.append(figures)
    return failures


def text(value, digits=3):
    return "--" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--odb", default="build/flow/10_final.odb")
    parser.add_argument("--work", default="build/compare_views")
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB",
                        help="a model other than the corner's own view")
    parser.add_argument("--nominal-model", action="append", default=[], metavar="CORNER=LIB",
                        help="a model without derates other than the one that make views leaves")
    parser.add_argument("--model-edges", action="store_true",
                        help="time the block without the SDC's driving cells, at the input edges that the "
                             "model was written at (the views' CORNER_edges.tcl)")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--optimism-ps", type=float, default=OPTIMISM_PS)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--table", help="write the comparison table here as well")
    arguments = parser.parse_args()

    views = Path(arguments.views)
    work = Path(arguments.work).resolve()
    models = {(corner, "model"): views / f"{DESIGN}_{corner}.lib" for corner in CORNERS}
    models.update({(corner, "nominal model"): views / f"{DESIGN}_{corner}_nominal.lib" for corner in CORNERS})
    for kind, items in (("model", arguments.model), ("nominal model", arguments.nominal_model)):
        for item in items:
            corner, _, path = item.partition("=")
            models[corner, kind] = Path(path)

    rows = []
    clock_rows = []
    failures = []
    for corner in CORNERS:
        needed = [Path(arguments.odb), views / f"{DESIGN}_{corner}.spef", views / f"{DESIGN}.lef",
                  models[corner, "model"], models[corner, "nominal model"]]
        if arguments.model_edges:
            needed.append(views / f"{DESIGN}_{corner}_edges.tcl")
        for path in needed:
            if not path.exists():
                sys.exit(f"missing {path}")
        block_work = work / corner / "block"
        model_works = {"model": work / corner / "model", "nominal model": work / corner / "nominal_model"}
        for folder in (block_work, *model_works.values()):
            folder.mkdir(parents=True, exist_ok=True)
            for report in folder.glob("*.json"):
                report.unlink()
            for timing in TIMINGS:
                (folder / f"groups_{timing}.tcl").write_text(groups_tcl(folder, timing))

        run_session("openroad", BLOCK_TCL.replace("{CLOCKS}", "{" + " ".join(CLOCKS) + "}"), block_work, {
            "COMPARE_CORNER": corner, "COMPARE_WORK": str(block_work),
            "COMPARE_ODB": str(Path(arguments.odb).resolve()),
            "COMPARE_SPEF": str((views / f"{DESIGN}_{corner}.spef").resolve()),
            "COMPARE_EDGES": str((views / f"{DESIGN}_{corner}_edges.tcl").resolve()) if arguments.model_edges else "",
        }, arguments.threads)

        statements = sdc_statements(block_work / "block.sdc")
        references = reference_pins(statements)
        loads = {}
        for line in statements:
            match = re.match(r"set_load -pin_load ([0-9.]+) \[get_ports \{([^}]*)\}\]", line)
            if match:
                loads[match.group(2)] = float(match.group(1))
        arrivals = {timing: {} for timing in TIMINGS}
        means = {timing: {} for timing in TIMINGS}
        trees = {timing: {} for timing in TIMINGS}
        reference_clock = {}
        for line in (block_work / "arrivals.txt").read_text().splitlines():
            fields = line.split()
            if fields[1] == "mean":
                means[fields[0]][fields[2]] = float(fields[3])
            elif fields[1] == "tree":
                trees[fields[0]][fields[2]] = {"min": float(fields[3]), "max": float(fields[4])}
            else:
                timing, _, clock, pin, side, value = fields
                arrivals[timing].setdefault(pin, {})[side] = float(value)
                reference_clock[clock] = pin
        for timing in TIMINGS:
            for pin in references:
                if set(arrivals[timing].get(pin, {})) != {"min", "max"}:
                    sys.exit(f"no clock arrival at the reference pin {pin} at the {corner} corner")

        pins = model_pins(models[corner, "model"])
        for timing, kind, _ in COMPARISONS:
            model_work = model_works[kind]
            (model_work / "wrapper.v").write_text(wrapper_verilog(model_pins(models[corner, kind])))
            sdc = wrapper_sdc(statements, arrivals[timing], arguments.model_edges, timing == "derated")
            (model_work / f"wrapper_{timing}.sdc").write_text(sdc)
            run_session("openroad", MODEL_TCL.replace("{WRAPPER}", WRAPPER), model_work, {
                "COMPARE_CORNER": corner, "COMPARE_WORK": str(model_work), "COMPARE_TIMING": timing,
                "COMPARE_MODEL": str(models[corner, kind].resolve()),
                "COMPARE_LEF": str((views / f"{DESIGN}.lef").resolve()),
            }, arguments.threads)

        for name, direction, ports in GROUPS:
            figures = model_figures(pins, loads, direction, ports)
            slacks = {}
            for timing, kind, _ in COMPARISONS:
                for side in ("max", "min"):
                    report = f"{name}_{direction}_{side}_{timing}.json"
                    slacks[side, timing, kind] = (worst_slack(block_work / report),
                                                  worst_slack(model_works[kind] / report))
            failures += slack_failures(f"{corner} {name} {direction}", slacks, arguments.tolerance_ps,
                                       arguments.optimism_ps)
            rows.append((corner, name, direction, figures, slacks))

        for clock in CLOCKS:
            tree = clock_tree(pins, clock)
            # The SDC's driver on a clock pin puts its own delay into every register arrival, while the
            # model's tree arcs start at the pin, so the trees are compared at the model's edges alone.
            if arguments.model_edges:
                failures += tree_failures(f"{corner} {clock}", trees["nominal"][clock], tree, arguments.tolerance_ps)
            pin = reference_clock[clock]
            clock_rows.append((corner, clock, tree.get("min"), tree.get("max"), trees["nominal"][clock]["min"],
                               trees["nominal"][clock]["max"], means["derated"][clock],
                               arrivals["derated"][pin]["min"], arrivals["derated"][pin]["max"]))

    table = format_tables(rows, clock_rows)
    print(table)
    if arguments.table:
        Path(arguments.table).write_text(table)
    limits = (f"the model better by more than {arguments.optimism_ps:g} ps "
              f"or differing by more than {arguments.tolerance_ps:g} ps")
    if failures:
        print(f"FAIL: {len(failures)} slacks with {limits}")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print(f"PASS: no slack with {limits}")
    return 0


def rst_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


def format_tables(rows, clock_rows):
    figure_header = ["Corner", "Ports", "Setup", "Hold", "Clock to out"]
    figure_body = []
    slack_header = ["Corner", "Ports", "Setup", "Model", "Gap", "Hold", "Model", "Gap",
                    "Gap without derates"]
    slack_body = []
    for corner, name, direction, (setup, hold, output), slacks in rows:
        label = f"{name} {direction}"
        figure_body.append([corner, label, text(setup), text(hold), text(output)])
        cells = [corner, label]
        nominal_gap = None
        for side in ("max", "min"):
            block, model = slacks[side, "derated", "model"]
            gap = None if block is None or model is None else model - block
            cells += [text(block), text(model), text(gap)]
            block, model = slacks[side, "nominal", "nominal model"]
            if block is not None and model is not None:
                step = model - block
                nominal_gap = step if nominal_gap is None or abs(step) > abs(nominal_gap) else nominal_gap
        cells.append(text(nominal_gap))
        slack_body.append(cells)
    clock_header = ["Corner", "Clock", "Model min", "Model max", "Earliest", "Latest", "Mean arrival",
                    "Reference early", "Reference late"]
    clock_body = [[corner, clock, text(low), text(high), text(first), text(last), text(mean), text(early), text(late)]
                  for corner, clock, low, high, first, last, mean, early, late in clock_rows]
    return "\n\n".join(rst_table(header, body) for header, body in [
        (figure_header, figure_body), (slack_header, slack_body), (clock_header, clock_body)]) + "\n"


if __name__ == "__main__":
    sys.exit(main())
